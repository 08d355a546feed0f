#!/usr/bin/env python3
# ============================================================================
# base_digest.py
# Digest of a routed DEF and the check against it
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

FORMAT = 1
TILE_UM = 20
SKETCH_CELLS = 60
NAMED_LIMIT = 20
LISTED_LIMIT = 40

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"}
GRID_STATEMENTS = {"TRACKS", "GCELLGRID"}
PARSED_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
VERBATIM_SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------

def split_quoted(line):
    """Words of a line in which a quoted string counts as one word."""
    words, word, quoted = [], "", False
    for character in line:
        if character == '"':
            quoted = not quoted
            word += character
        elif character.isspace() and not quoted:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def statements(path):
    """Line number and words of every statement, without its semicolon and without comments."""
    words, start = [], 0
    with open(path, encoding="latin-1") as lines:
        for number, line in enumerate(lines, 1):
            stripped = line.lstrip()
            if not stripped or stripped[0] == "#":
                continue
            parts = split_quoted(line) if '"' in line else line.split()
            if not words:
                start = number
                # END lines carry no semicolon
                if parts[0] == "END":
                    yield number, parts
                    continue
            for part in parts:
                if part == ";":
                    yield start, words
                    words, start = [], number
                else:
                    words.append(part)
    if words:
        raise DefError(f"line {start}: statement without its semicolon at the end of the file")


class Cursor:
    """Walk through the words of one statement."""

    def __init__(self, words, number):
        self.words = words
        self.number = number
        self.position = 0

    def error(self, text):
        near = " ".join(self.words[max(0, self.position - 3):self.position + 3])
        return DefError(f"statement at line {self.number}: {text} (near '{near}')")

    def done(self):
        return self.position >= len(self.words)

    def peek(self, ahead=0):
        position = self.position + ahead
        return self.words[position] if position < len(self.words) else None

    def take(self):
        if self.position >= len(self.words):
            raise self.error("statement ends early")
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, word):
        if self.take() != word:
            raise self.error(f"'{word}' expected")

    def integer(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise self.error(f"integer expected, found '{word}'") from None

    def orient(self):
        word = self.take()
        if word not in ORIENTS:
            raise self.error(f"orientation expected, found '{word}'")
        return word

    def point(self, previous=None):
        """( x y [extension] ), where * repeats the previous point's coordinate."""
        self.expect("(")
        values = []
        for axis in (0, 1):
            word = self.take()
            if word == "*":
                if previous is None:
                    raise self.error("'*' without a previous point")
                values.append(previous[axis])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    raise self.error(f"coordinate expected, found '{word}'") from None
        extension = None
        if self.peek() != ")":
            extension = self.integer()
        self.expect(")")
        return values[0], values[1], extension

    def rest(self, stops=("+",)):
        """Words up to the next stop word, as one string."""
        words = []
        while not self.done() and self.peek() not in stops:
            words.append(self.take())
        return " ".join(words)


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

def read_component(cursor):
    name = cursor.take()
    master = cursor.take()
    status, x, y, orient = "UNPLACED", None, None, ""
    attributes = []
    while not cursor.done():
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("PLACED", "FIXED", "COVER"):
            status = keyword
            x, y, extension = cursor.point()
            if extension is not None:
                raise cursor.error("location with a third value")
            orient = cursor.orient()
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT", "HALO", "ROUTEHALO",
                         "PROPERTY"):
            attributes.append(f"{keyword} {cursor.rest()}".rstrip())
        else:
            raise cursor.error(f"component attribute '{keyword}' is not read here")
    place = f"{status} {x} {y} {orient}" if x is not None else status
    record = " ".join([name, master, place] + sorted(attributes))
    return name, master, status, x, y, record


def component_class(master):
    """Class by master name, because the digest reads no LEF."""
    for prefix, kind in (("FILLER", "fill"), ("DECAP", "decap"), ("TAPCELL", "taps")):
        if master.startswith(prefix):
            return kind
    return "cells" if STANDARD_CELL.search(master) else "macros"


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

class Wiring:
    """Elements of a net's wiring, with their bounding box and counts."""

    def __init__(self):
        self.elements = []
        self.by_layer = defaultdict(list)
        self.counts = Counter()
        self.low = None

    def add(self, kind, layer, text, points):
        self.elements.append(text)
        self.by_layer[layer].append(text)
        self.counts[kind] += 1
        for x, y in points:
            if self.low is None:
                self.low = [x, y]
            else:
                self.low[0] = min(self.low[0], x)
                self.low[1] = min(self.low[1], y)


def point_text(point):
    x, y, extension = point
    return f"{x} {y}" if extension is None else f"{x} {y} {extension}"


def routing_points(cursor, wiring, status, layer, style, special):
    """Points, vias and rectangles of one path, up to NEW, the next + or the end."""
    previous = None
    mask = ""
    while not cursor.done() and cursor.peek() not in ("NEW", "+"):
        word = cursor.take()
        if word == "MASK":
            mask = f" MASK {cursor.take()}"
        elif word == "(":
            cursor.position -= 1
            point = cursor.point(previous)
            if previous is not None:
                ends = sorted((previous, point), key=lambda end: (end[0], end[1], end[2] or 0))
                wiring.add("wires", layer, f"{status} wire {layer}{style} {point_text(ends[0])} "
                                           f"{point_text(ends[1])}{mask}",
                           [end[:2] for end in ends])
            previous = point
            mask = ""
        elif word == "VIRTUAL":
            # No wire joins a virtual point to the one before it
            point = cursor.point(previous)
            wiring.add("virtual", layer, f"{status} virtual {layer} {point_text(point)}", [point[:2]])
            previous = point
        elif word == "RECT":
            if previous is None:
                raise cursor.error("RECT before a point")
            cursor.expect("(")
            offsets = [cursor.integer() for _ in range(4)]
            cursor.expect(")")
            x, y = previous[:2]
            corners = [(x + offsets[0], y + offsets[1]), (x + offsets[2], y + offsets[3])]
            wiring.add("rects", layer, f"{status} rect {layer} {corners[0][0]} {corners[0][1]} "
                                       f"{corners[1][0]} {corners[1][1]}{mask}", corners)
            mask = ""
        else:
            if previous is None:
                raise cursor.error(f"via '{word}' before a point")
            text = f"{status} via {word} {previous[0]} {previous[1]}"
            if cursor.peek() in ORIENTS:
                text += f" {cursor.take()}"
            if special and cursor.peek() == "DO":
                cursor.take()
                columns = cursor.integer()
                cursor.expect("BY")
                rows = cursor.integer()
                cursor.expect("STEP")
                text += f" DO {columns} BY {rows} STEP {cursor.integer()} {cursor.integer()}"
            wiring.add("vias", layer, f"{text}{style}{mask}", [previous[:2]])
            # The layer beyond a via is not known without the LEF, so later wires carry the via's name
            layer = f"{layer}/{word}"
            mask = ""
    if previous is None:
        raise cursor.error(f"path on {layer} without a point")


def read_wiring(cursor, wiring, status, special):
    """One ROUTED, FIXED, COVER or NOSHIELD wiring with its NEW paths."""
    while True:
        layer = cursor.take()
        style = ""
        if special:
            style = f" {cursor.integer()}"
            while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
                cursor.take()
                style += f" {cursor.take()} {cursor.take()}"
        else:
            while cursor.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                keyword = cursor.take()
                style += f" {keyword}" if keyword == "TAPER" else f" {keyword} {cursor.take()}"
        routing_points(cursor, wiring, status, layer, style, special)
        if cursor.peek() != "NEW":
            return
        cursor.take()


def read_connections(cursor):
    """( component pin ) and ( PIN name ) pairs at the head of a net."""
    connections = []
    while cursor.peek() in ("(", "MUSTJOIN"):
        prefix = "MUSTJOIN " if cursor.peek() == "MUSTJOIN" else ""
        if prefix:
            cursor.take()
        cursor.expect("(")
        words = [cursor.take(), cursor.take()]
        while cursor.peek() != ")":
            words.append(cursor.take())
        cursor.expect(")")
        connections.append(prefix + " ".join(words))
    return sorted(connections)


# ----------------------------------------------------------------------------
# Nets and special nets
# ----------------------------------------------------------------------------

def read_net(cursor, special):
    name = cursor.take()
    connections = read_connections(cursor)
    attributes = []
    wiring = Wiring()
    while not cursor.done():
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            read_wiring(cursor, wiring, keyword, special)
        elif special and keyword == "SHIELD":
            shielded = cursor.take()
            read_wiring(cursor, wiring, f"SHIELD {shielded}", special)
        elif special and keyword == "RECT":
            layer = cursor.take()
            first, second = cursor.point(), cursor.point()
            wiring.add("rects", layer, f"RECT {layer} {point_text(first)} {point_text(second)}",
                       [first[:2], second[:2]])
        elif special and keyword == "POLYGON":
            layer = cursor.take()
            corners = []
            while cursor.peek() == "(":
                corners.append(cursor.point(corners[-1] if corners else None))
            wiring.add("polygons", layer, f"POLYGON {layer} " + " ".join(map(point_text, corners)),
                       [corner[:2] for corner in corners])
        elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "NONDEFAULTRULE", "ESTCAP", "ORIGINAL",
                         "PROPERTY") or (special and keyword == "VOLTAGE"):
            attributes.append(f"{keyword} {cursor.rest()}".rstrip())
        else:
            raise cursor.error(f"net attribute '{keyword}' is not read here")
    head = [f"net {name}"] + [f"connect {connection}" for connection in connections] + sorted(attributes)
    return name, head, wiring


def sha256(lines):
    text = "".join(line + "\n" for line in lines)
    return hashlib.sha256(text.encode("latin-1")).hexdigest()


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def read_pin(cursor):
    name = cursor.take()
    attributes, ports, port = [], [], None
    while not cursor.done():
        cursor.expect("+")
        keyword = cursor.take()
        if keyword in ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                       "GROUNDSENSITIVITY"):
            attributes.append(f"{keyword} {cursor.rest()}".rstrip())
        elif keyword == "PORT":
            port = []
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = []
                ports.append(port)
            port.append(f"{keyword} {cursor.rest()}")
        else:
            raise cursor.error(f"pin attribute '{keyword}' is not read here")
    if not ports:
        raise cursor.error(f"pin {name} without a shape or place")
    return " ".join([name] + sorted(attributes) + ["{ " + " ".join(sorted(port)) + " }"
                                                   for port in sorted(ports)])


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.sections = defaultdict(list)
        self.components = []
        self.nets = []
        self.special = []


def read_design(path):
    design = Design()
    section, declared, names = None, 0, set()
    ended = False
    for number, words in statements(path):
        if ended:
            raise DefError(f"line {number}: statement after END DESIGN")
        keyword = words[0]
        if section is not None:
            if keyword == "END":
                if words[1:] != [section]:
                    raise DefError(f"line {number}: END {section} expected")
                found = len(names) if section in PARSED_SECTIONS else len(design.sections[section.lower()])
                if found != declared:
                    raise DefError(f"line {number}: {found} items in {section}, {declared} declared")
                section = None
                continue
            if section in VERBATIM_SECTIONS:
                design.sections[section.lower()].append(" ".join(words))
                continue
            if keyword != "-":
                raise DefError(f"line {number}: item of {section} expected, found '{keyword}'")
            cursor = Cursor(words, number)
            cursor.take()
            if section == "COMPONENTS":
                item = read_component(cursor)
                design.components.append(item)
            elif section == "PINS":
                record = read_pin(cursor)
                item = (record.split()[0],)
                design.sections["pins"].append(record)
            elif section == "NETS":
                name, head, wiring = read_net(cursor, special=False)
                item = (name, sha256(head + sorted(wiring.elements)), wiring.low, wiring.counts)
                design.nets.append(item)
            else:
                item = read_net(cursor, special=True)
                design.special.append(item)
            if item[0] in names:
                raise DefError(f"line {number}: {item[0]} appears twice in {section}")
            names.add(item[0])
        elif keyword in PARSED_SECTIONS or keyword in VERBATIM_SECTIONS:
            if len(words) != 2 or not words[1].isdigit():
                raise DefError(f"line {number}: '{keyword} count' expected")
            section, declared, names = keyword, int(words[1]), set()
        elif keyword in HEADER_STATEMENTS:
            design.sections["design"].append(" ".join(words))
            if keyword == "DESIGN" and len(words) == 2:
                design.name = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 4:
                design.units = int(words[3])
        elif keyword == "ROW":
            design.sections["rows"].append(" ".join(words))
        elif keyword in GRID_STATEMENTS:
            design.sections["tracks"].append(" ".join(words))
        elif words == ["END", "DESIGN"]:
            ended = True
        else:
            raise DefError(f"line {number}: statement '{keyword}' is not read here")
    if section is not None:
        raise DefError(f"{section} is not closed")
    if not ended:
        raise DefError("no END DESIGN, the file may be cut short")
    if design.name is None or design.units is None:
        raise DefError("no DESIGN name or UNITS DISTANCE MICRONS")
    if not any(line.startswith("DIEAREA") for line in design.sections["design"]):
        raise DefError("no DIEAREA")
    return design


# ----------------------------------------------------------------------------
# Sketch
# ----------------------------------------------------------------------------

# Each component and net is also summed into a small table, three cells each.
# The difference of two tables can be peeled cell by cell back into the
# records that differ, which names them although the digest holds no names.

def sketch_entry(record_hash, name, x, y):
    key = int(record_hash[:16], 16)
    name_id = int(hashlib.sha256(name.encode("latin-1")).hexdigest()[:16], 16)
    return key, name_id, (x or 0) & 0xFFFFFFFF, (y or 0) & 0xFFFFFFFF


def sketch_check(key, name_id, x, y):
    text = f"{key:016x} {name_id:016x} {x:08x} {y:08x}"
    return int(hashlib.sha256(text.encode()).hexdigest()[:8], 16)


def sketch_cells(key, size):
    part = size // 3
    return [index * part + (key >> (20 * index)) % part for index in range(3)]


def sketch_add(table, entry, sign):
    key, name_id, x, y = entry
    check = sketch_check(*entry)
    for index in sketch_cells(key, len(table)):
        cell = table[index]
        table[index] = [cell[0] + sign, cell[1] ^ key, cell[2] ^ name_id, cell[3] ^ x, cell[4] ^ y,
                        cell[5] ^ check]


def sketch_table(entries, size):
    table = [[0, 0, 0, 0, 0, 0] for _ in range(size)]
    for entry in entries:
        sketch_add(table, entry, 1)
    return table


def sketch_peel(difference):
    """Entries of a table difference, +1 for this DEF and -1 for the digest, and whether all came out."""
    found = []
    progress = True
    while progress:
        progress = False
        for cell in difference:
            sign = cell[0]
            if sign in (1, -1) and cell[5] == sketch_check(*cell[1:5]):
                entry = tuple(cell[1:5])
                found.append((sign, entry))
                sketch_add(difference, entry, -sign)
                progress = True
    return found, all(not any(cell) for cell in difference)


# ----------------------------------------------------------------------------
# Digest
# ----------------------------------------------------------------------------

class Digest:
    """Entries of a digest in file order, and what the sketches need to name records."""

    def __init__(self, design, tile_um, sketch_size):
        self.design = design
        self.tile = tile_um * design.units
        self.counts = {}
        self.hashes = {}
        self.sketches = {}
        self.names = {}
        self.build(sketch_size)

    def tile_key(self, x, y):
        if x is None:
            return "unplaced"
        size, units = self.tile, self.design.units
        return f"tile({x // size * size // units},{y // size * size // units})"

    def add_hash(self, section, key, lines):
        self.hashes[(section, key)] = (len(lines), sha256(sorted(lines)))

    def build(self, sketch_size):
        design = self.design
        sections = design.sections

        # Counts
        classes = Counter(component_class(master) for _, master, *_ in design.components)
        self.counts["components"] = len(design.components)
        for kind in ("cells", "macros", "taps", "decap", "fill"):
            self.counts[f"components.{kind}"] = classes[kind]
        self.counts["nets"] = len(design.nets)
        self.counts["nets.unrouted"] = sum(1 for _, _, low, _ in design.nets if low is None)
        totals = sum((counts for *_, counts in design.nets), Counter())
        for kind in ("wires", "vias", "rects"):
            self.counts[f"nets.{kind}"] = totals[kind]
        self.counts["specialnets"] = len(design.special)
        totals = sum((wiring.counts for *_, wiring in design.special), Counter())
        for kind in ("wires", "vias"):
            self.counts[f"specialnets.{kind}"] = totals[kind]
        self.counts["pins"] = len(sections["pins"])
        self.counts["rows"] = len(sections["rows"])

        # Floorplan, pins and definitions
        for section in ("design", "rows", "tracks", "vias", "nondefaultrules", "blockages",
                        "regions", "groups", "fills", "pins"):
            if section in sections:
                self.add_hash(section, "all", sections[section])

        # Special nets by net and layer
        special_lines = []
        for name, head, wiring in design.special:
            lines = head + wiring.elements
            special_lines += [f"{name} {line}" for line in lines]
            self.add_hash("specialnets", name, lines)
            for layer, elements in sorted(wiring.by_layer.items()):
                self.add_hash("specialnets", f"{name}:{layer}", elements)
        self.add_hash("specialnets", "all", special_lines)

        # Components by tile
        tiles = defaultdict(list)
        entries = []
        for name, _, _, x, y, record in design.components:
            tiles[self.tile_key(x, y)].append(record)
            entry = sketch_entry(hashlib.sha256(record.encode("latin-1")).hexdigest(), name, x, y)
            entries.append(entry)
            self.names.setdefault(("components", entry[1]), name)
        self.add_hash("components", "all", [record for *_, record in design.components])
        for key in sorted(tiles, key=tile_order):
            self.add_hash("components", key, tiles[key])
        self.sketches["components"] = sketch_table(entries, sketch_size)

        # Nets by the tile of their wiring's lower-left corner
        tiles = defaultdict(list)
        entries = []
        everything = []
        for name, net_hash, low, _ in design.nets:
            line = f"{name} {net_hash}"
            everything.append(line)
            x, y = low if low else (None, None)
            tiles[self.tile_key(x, y) if low else "unrouted"].append(line)
            entry = sketch_entry(net_hash, name, x, y)
            entries.append(entry)
            self.names.setdefault(("nets", entry[1]), name)
        self.add_hash("nets", "all", everything)
        for key in sorted(tiles, key=tile_order):
            self.add_hash("nets", key, tiles[key])
        self.sketches["nets"] = sketch_table(entries, sketch_size)

    def lines(self, label, source):
        tile_um = self.tile // self.design.units
        sketch_size = len(self.sketches["components"])
        text = [
            f"# Generated by checks/base_digest.py write from {source}, do not edit",
            "# Check a DEF against it with checks/base_digest.py check --def FILE --digest FILE",
            "#",
            "# hash lines: section, key, items, SHA-256 of the section's sorted item lines",
            "# A net's item is its name and the SHA-256 of its connections and wiring.",
            f"# tile(x,y) is the {tile_um} um square whose lower-left corner is at (x, y) um.",
            "# A component is placed in the tile of its location, a net in the tile of",
            "# the lower-left corner of its wiring's bounding box.",
            "# sketch lines: section, cell, items, sums of record, name, x, y and check",
            "",
            f"{'format':<22} {FORMAT}",
            f"{'label':<22} {label}",
            f"{'design':<22} {self.design.name}",
            f"{'units':<22} {self.design.units}",
            f"{'tile_um':<22} {tile_um}",
            f"{'sketch_cells':<22} {sketch_size}",
            "",
        ]
        for name, value in self.counts.items():
            text.append(f"count  {name:<22} {value:>9}")
        text.append("")
        previous = None
        for (section, key), (items, digest) in self.hashes.items():
            if section != previous and section in ("specialnets", "components", "nets"):
                text.append("")
            previous = section
            text.append(f"hash   {section:<15} {key:<18} {items:>7} {digest}")
        for section, table in self.sketches.items():
            text.append("")
            for index, cell in enumerate(table):
                text.append(f"sketch {section:<11} {index:>3} {cell[0]:>6} {cell[1]:016x} {cell[2]:016x} "
                            f"{cell[3]:08x} {cell[4]:08x} {cell[5]:08x}")
        return text


def tile_order(key):
    if key.startswith("tile("):
        x, y = key[5:-1].split(",")
        return (0, int(y), int(x))
    return (1, 0, 0)


def check_complete(design):
    sizes = {"rows": len(design.sections["rows"]), "components": len(design.components),
             "pins": len(design.sections["pins"]), "specialnets": len(design.special), "nets": len(design.nets)}
    empty = [section for section, size in sizes.items() if not size]
    if empty:
        raise DefError(f"empty or missing: {', '.join(empty)}")


# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------

def read_digest(path):
    settings, counts, hashes, sketches = {}, {}, {}, defaultdict(dict)
    with open(path, encoding="latin-1") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "count" and len(words) == 3:
                    counts[words[1]] = int(words[2])
                elif words[0] == "hash" and len(words) == 5:
                    hashes[(words[1], words[2])] = (int(words[3]), words[4])
                elif words[0] == "sketch" and len(words) == 9:
                    sketches[words[1]][int(words[2])] = [int(words[3])] + [int(word, 16) for word in words[4:]]
                elif words[0] in ("format", "design", "units", "tile_um", "sketch_cells", "label"):
                    settings[words[0]] = line.split(None, 1)[1].strip() if len(words) > 1 else ""
                else:
                    raise ValueError
            except ValueError:
                raise DefError(f"{path} line {number} is not a digest line") from None
    for setting in ("format", "design", "units", "tile_um", "sketch_cells"):
        if setting not in settings:
            raise DefError(f"{path} has no {setting} line")
    if settings["format"] != str(FORMAT):
        raise DefError(f"{path} is of format {settings['format']}, this script writes {FORMAT}")
    size = int(settings["sketch_cells"])
    if size < 3 or size % 3 or int(settings["tile_um"]) < 1:
        raise DefError(f"{path} has a tile or sketch size that this script cannot use")
    tables = {}
    for section, cells in sketches.items():
        if sorted(cells) != list(range(size)):
            raise DefError(f"{path}: the {section} sketch does not have {size} cells")
        tables[section] = [cells[index] for index in range(size)]
    if not hashes or not counts:
        raise DefError(f"{path} holds no hashes")
    return settings, counts, hashes, tables


def named_differences(section, digest, table, units):
    """Records of a section that differ, named from the difference of the sketches."""
    current = digest.sketches[section]
    difference = [[here[0] - there[0]] + [a ^ b for a, b in zip(here[1:], there[1:])]
                  for here, there in zip(current, table)]
    found, complete = sketch_peel(difference)
    by_name = defaultdict(dict)
    for sign, (key, name_id, x, y) in found:
        by_name[name_id]["here" if sign > 0 else "digest"] = (signed(x) / units, signed(y) / units)
    kind = section[:-1]
    at = "at" if section == "components" else "with wiring from"
    lines = []
    for name_id, places in sorted(by_name.items(), key=lambda item: digest.names.get((section, item[0]), "~")):
        name = digest.names.get((section, name_id), f"(a name not in this DEF, id {name_id:016x})")
        where = {side: f"({x:.3f}, {y:.3f}) um" for side, (x, y) in places.items()}
        if len(where) == 2 and where["here"] == where["digest"]:
            lines.append(f"  {kind} {name}: changed, {at} {where['here']}")
        elif len(where) == 2:
            lines.append(f"  {kind} {name}: {at} {where['digest']} in the digest, {where['here']} here")
        elif "here" in where:
            lines.append(f"  {kind} {name}: not in the digest, {at} {where['here']} here")
        else:
            lines.append(f"  {kind} {name}: in the digest only, {at} {where['digest']}")
    shown = lines[:NAMED_LIMIT]
    if len(lines) > NAMED_LIMIT:
        shown.append(f"  and {len(lines) - NAMED_LIMIT} more {section}")
    if not complete:
        shown.append(f"  more {section} differ than the sketch can name")
    return shown


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def write(arguments):
    try:
        design = read_design(arguments.def_path)
        check_complete(design)
    except (OSError, DefError) as error:
        print(f"base_digest: could not digest {arguments.def_path} ({error})")
        return 1
    digest = Digest(design, TILE_UM, SKETCH_CELLS)
    lines = digest.lines(arguments.label, os.path.basename(arguments.def_path))
    try:
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"base_digest: could not write {arguments.out} ({error})")
        return 1
    print(f"base_digest: wrote {arguments.out} ({len(lines)} lines) for {design.name}, "
          f"{len(design.components)} components, {len(design.nets)} nets, "
          f"{digest.counts['nets.wires']} wires, {digest.counts['nets.vias']} vias")
    return 0


def check(arguments):
    try:
        settings, counts, hashes, tables = read_digest(arguments.digest)
        design = read_design(arguments.def_path)
        check_complete(design)
        digest = Digest(design, int(settings["tile_um"]), int(settings["sketch_cells"]))
    except (OSError, ValueError, DefError) as error:
        print(f"CHECK base_digest FAIL could not read the inputs ({error})")
        return 1
    label = settings.get("label") or "the digest"

    problems = []
    if design.name != settings["design"] or str(design.units) != settings["units"]:
        problems.append(f"design {design.name} at {design.units} per um, the digest's is "
                        f"{settings['design']} at {settings['units']}")
    for name in sorted(set(counts) | set(digest.counts)):
        if counts.get(name) != digest.counts.get(name):
            problems.append(f"count {name}: {counts.get(name, 'none')} in the digest, "
                            f"{digest.counts.get(name, 'none')} here")

    differing = defaultdict(list)
    for key in list(hashes) + [key for key in digest.hashes if key not in hashes]:
        there, here = hashes.get(key), digest.hashes.get(key)
        if there == here:
            continue
        section, place = key
        if here is None:
            text = f"{section} {place}: {there[0]} items in the digest, none here"
        elif there is None:
            text = f"{section} {place}: {here[0]} items here, none in the digest"
        elif there[0] != here[0]:
            text = f"{section} {place}: {here[0]} items here, {there[0]} in the digest"
        else:
            text = f"{section} {place}: hash differs ({here[0]} items)"
        differing[section].append(text)
    for section, texts in differing.items():
        problems += texts[:LISTED_LIMIT]
        if len(texts) > LISTED_LIMIT:
            problems.append(f"{section}: and {len(texts) - LISTED_LIMIT} more")
        if section in ("components", "nets") and section in tables:
            problems += named_differences(section, digest, tables[section], design.units)

    for problem in problems:
        print(problem)
    checked = len(hashes)
    if problems:
        sections = ", ".join(sorted(differing)) or "counts"
        print(f"CHECK base_digest FAIL {design.name} differs from {label} in {sections} "
              f"({sum(len(texts) for texts in differing.values())} of {checked} hashes)")
        return 1
    print(f"CHECK base_digest PASS {design.name} matches {label} ({checked} hashes, "
          f"{len(design.components)} components, {len(design.nets)} nets, {len(design.special)} special nets)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digest of a routed DEF and the check against it")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the digest of a DEF")
    writer.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    writer.add_argument("--out", required=True, help="digest to write")
    writer.add_argument("--label", default="", help="name of the database, such as '1.2 base'")
    checker = commands.add_parser("check", help="check a DEF against a digest")
    checker.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    checker.add_argument("--digest", required=True, help="digest written from the released DEF")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
