#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The floorplan's outline, starting utilization and aspect come from the
# command line. The utilization is held to a point, as utilization.py holds it.
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE      = 0.01
CHAINS                = 8
REG_CLK_CHAIN         = 7

# Edge of each interface, by port prefix; west ports also by third, north first
PIN_SIDES = [
    ("redirect_", "west", 0), ("tlb_fill_", "west", 0), ("fill_", "west", 1),
    ("snoop_", "west", 2), ("window_", "east", None), ("invalidate_", "east", None),
    ("csr_", "north", None), ("reg_clk", "north", None), ("reg_rst_n", "north", None),
    ("clk", "south", None), ("rst_n", "south", None), ("scan_", "south", None),
    ("test_mode", "south", None),
]

# DEF orientations: MY is FN
BANK_WEST, BANK_EAST, OTHER = "FN", "N", "N"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size (um) and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def def_statements(path, section):
    """The statements of one DEF section, each as one string."""
    inside, text = False, []
    for line in open(path):
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            break
        if inside:
            text.append(line)
    return [statement.strip() for statement in " ".join(text).split(";") if statement.strip()]


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("ROW "):
            words = line.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "status": placed.group(1) if placed else "UNPLACED",
        }
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        port = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][words[1]] = {
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "layers": layers,
            "special": "+ SPECIAL" in statement,
            "direction": port.group(1) if port else "",
        }
    for statement in def_statements(path, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    for statement in def_statements(path, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            numbers = [int(word) for word in re.findall(r"-?\d+", statement)]
            design["blockages"].append(numbers[:4])
    return design


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+|override\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def netlist_area(path, masters):
    """Cell and macro area of a netlist, from the LEF sizes of its cells."""
    area = 0.0
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
        if match and match.group(1) in masters:
            width, height = masters[match.group(1)]["size"]
            area += width * height
    return area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(report, design, masters, netlist, targets):
    dbu = design["dbu"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + round(0.27 * dbu)
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    die = tuple(value / dbu for value in design["die"])
    core = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(die, targets.die)),
                 "die (%.3f %.3f %.3f %.3f) um, floorplan (%.3f %.3f %.3f %.3f)" % (die + targets.die))
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(core, targets.core)),
                 "core rows (%.3f %.3f %.3f %.3f) um, floorplan (%.3f %.3f %.3f %.3f)" % (core + targets.core))
    utilization = netlist_area(netlist, masters) / (width * height)
    report.check(abs(utilization - targets.utilization / 100) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {100 * utilization:.2f}% "
                 f"(target {targets.utilization:g} +/- {100 * UTILIZATION_TOLERANCE:g} %)")
    report.check(abs(height / width - targets.aspect) <= ASPECT_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, height/width {height / width:.3f} (target {targets.aspect:g})")
    return (x0, y0, x1, y1)


def footprint(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_bank_columns(report, macros, tags, index):
    """Two columns of 256x64 banks with the page versions in fetch control."""
    report.check(len(macros) == 20, f"{len(macros)} macros")
    banks = {index(name, r"g_bank\[(\d+)\]"): component for name, component in macros.items()
             if component["master"] == "fakeram_256x64"}
    versions = [component for component in macros.values() if component["master"] == "fakeregfile_128x64"]

    west = [banks[b] for b in range(4)]
    east = [banks[b] for b in range(4, 8)]
    report.check(all(bank["orient"] == BANK_WEST for bank in west), "banks 0 to 3 mirrored (MY), pins east")
    report.check(all(bank["orient"] == BANK_EAST for bank in east), "banks 4 to 7 unmirrored (R0), pins west")
    report.check(len({bank["at"][0] for bank in west}) == 1 and len({bank["at"][0] for bank in east}) == 1
                 and west[0]["at"][0] < east[0]["at"][0], "banks in a west and an east column")
    report.check(all(macro["orient"] == OTHER for macro in tags + versions), "tag and page-version macros unmirrored")
    report.check(len({tag["at"][0] for tag in tags}) == 1 and tags[0]["at"][0] < west[0]["at"][0],
                 "tags in one column west of the banks")
    report.check(min(tag["at"][1] for tag in tags) > max(version["at"][1] for version in versions)
                 and max(version["at"][0] for version in versions) < west[0]["at"][0],
                 "page versions south of the tags, west of the banks")


def check_file_banks(report, design, masters, macros, files, tags, core, index):
    """Four sub-columns of register files, A to D, and the tag column in fetch control."""
    report.check(len(macros) == 28, f"{len(macros)} macros")
    report.check(sorted(files) == [(bank, half) for bank in range(8) for half in range(2)],
                 f"{len(files)} bank register files, two halves of each of banks 0 to 7")
    versions = {(index(name, r"g_copy\[(\d+)\]"), index(name, r"g_half\[(\d+)\]")): component
                for name, component in macros.items()
                if component["master"] == "fakeregfile_128x64" and "u_page_versions" in name}
    column = {"A": [files[(bank, 0)] for bank in range(4)] + [versions.get((1, 0))],
              "B": [files[(bank, 1)] for bank in range(4)] + [versions.get((1, 1))],
              "C": [files[(bank, 0)] for bank in range(4, 8)] + [versions.get((0, 0))],
              "D": [files[(bank, 1)] for bank in range(4, 8)] + [versions.get((0, 1))]}
    report.check(all(None not in members for members in column.values()),
                 "page-version copy 1 in sub-columns A and B, copy 0 in C and D")
    if not all(None not in members for members in column.values()):
        return
    orientation = {"A": BANK_WEST, "B": BANK_EAST, "C": BANK_WEST, "D": BANK_EAST}
    report.check(all(member["orient"] == orientation[name] for name, members in column.items() for member in members),
                 "sub-columns A and C mirrored (MY), B and D unmirrored (R0)")
    x = {name: {member["at"][0] for member in members} for name, members in column.items()}
    report.check(all(len(places) == 1 for places in x.values())
                 and min(x["A"]) < min(x["B"]) < min(x["C"]) < min(x["D"]),
                 "register files in four sub-columns A to D, west to east")
    report.check(all(files[(bank, 0)]["at"][1] == files[(bank, 1)]["at"][1] for bank in range(8)),
                 "each bank's two halves at one height")
    report.check(all(tag["orient"] == OTHER for tag in tags) and len({tag["at"][0] for tag in tags}) == 1
                 and tags[0]["at"][0] < min(x["A"]), "tags unmirrored in one column west of the bank block")
    # The column (63.12 um) is a little taller than a third of the core, so
    # it is held to the middle third by its mid-height
    third = (core[3] - core[1]) / 3
    dbu = design["dbu"]
    low = min(tag["at"][1] for tag in tags)
    high = max(tag["at"][1] for tag in tags) + round(masters["fakeram7_64x28"]["size"][1] * dbu)
    report.check(core[1] + third <= (low + high) / 2 <= core[1] + 2 * third,
                 f"tag column from {low / dbu:.2f} to {high / dbu:.2f} um, its middle in the middle third of the core")


def check_macros(report, design, masters, core, halo):
    dbu = design["dbu"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"].startswith(("fakeram", "fakeregfile"))}

    def index(name, pattern):
        numbers = [int(number) for number in re.search(pattern, name.replace("\\", "")).groups()]
        return numbers[0] * 4 + numbers[-1] if len(numbers) > 1 else numbers[0]

    tags = [component for component in macros.values() if component["master"] == "fakeram7_64x28"]
    files = {(index(name, r"g_bank\[(\d+)\]"), index(name, r"g_half\[(\d+)\]")): component
             for name, component in macros.items()
             if component["master"] == "fakeregfile_128x64" and "g_bank" in name}
    if files:
        check_file_banks(report, design, masters, macros, files, tags, core, index)
    else:
        check_bank_columns(report, macros, tags, index)

    boxes = [footprint(macro, masters, dbu) for macro in macros.values()]
    report.check(all(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
                     for box in boxes), "macros inside the core")
    report.check(not any(overlaps(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:]),
                 "no macros overlap")
    report.check(all(macro["status"] == "FIXED" for macro in macros.values()), "macros fixed")
    site = round(0.054 * dbu)
    report.check(all((macro["at"][0] - core[0]) % site == 0 for macro in macros.values()),
                 "macros on the site grid in x")

    # Keep-outs: a blockage round each macro, and no cell inside it
    pad = round(halo * dbu)
    keep_outs = [(max(box[0] - pad, core[0]), max(box[1] - pad, core[1]),
                  min(box[2] + pad, core[2]), min(box[3] + pad, core[3])) for box in boxes]
    blocked = [tuple(blockage) for blockage in design["blockages"]]
    report.check(all(any(b[0] <= k[0] and b[1] <= k[1] and b[2] >= k[2] and b[3] >= k[3] for b in blocked)
                     for k in keep_outs), f"placement blockage of {halo} um round every macro")
    intruders = []
    for name, component in design["components"].items():
        if component["at"] is None or name in macros or component["master"] not in masters:
            continue
        box = footprint(component, masters, dbu)
        if any(overlaps(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    report.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{', such as ' + intruders[0] if intruders else ''})")


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        rule = next(((side, third) for prefix, side, third in PIN_SIDES if name.startswith(prefix)), None)
        if rule is None or pin["at"] is None:
            wrong.append(name)
            continue
        x, y = pin["at"]
        near = round(0.2 * dbu)
        edges = {"west": x - die[0] < near, "east": die[2] - x < near,
                 "south": y - die[1] < near, "north": die[3] - y < near}
        side, third = rule
        ok = edges[side]
        if ok and third is not None:
            ok = min(2, math.floor(3 * (die[3] - y) / height)) == third
        if not ok:
            wrong.append(name)
    report.check(not wrong, f"pins on their interface's edge and third ({len(wrong)} wrong"
                 f"{', such as ' + wrong[0] if wrong else ''})")


def check_scan(report, design, masters, unscanned):
    components = design["components"]
    direction = lambda inst, pin: masters.get(components[inst]["master"], {"pins": {}})["pins"].get(pin, "")
    driver, loads = {}, defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
            elif direction(inst, pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clean(name):
        return name.replace("\\", "")

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items()
             if component["master"].startswith("DFF") and not any(clean(name).startswith(prefix + ".") for prefix in unscanned)]
    report.check(not plain, f"every flop outside the reset synchronizers has a scan twin ({len(plain)} without)")

    def onward(net):
        """Scan inputs and scan-out ports that a net reaches through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]) and pin == "A":
                    out = net_of.get((inst, "Y"))
                    if out:
                        waiting.append(out)
        return found

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source[1] if source else None
            cell = source[0]
            net = net_of.get((cell, "CLK")) or net_of.get((cell, "A"))
        return None

    on_chain, chains, mixed = set(), 0, []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, ended = 0, False
        while net is not None and length <= len(flops):
            targets = onward(net)
            ports = [pin for inst, pin in targets if inst == "PIN"]
            nexts = [inst for inst, pin in targets if inst != "PIN"]
            if ports and not nexts:
                ended = ports == [f"scan_out[{chain}]"]
                break
            if len(nexts) != 1:
                break
            flop = nexts[0]
            on_chain.add(flop)
            length += 1
            root = clock_root(flop)
            if root != ("reg_clk" if chain == REG_CLK_CHAIN else "clk"):
                mixed.append(flop)
            net = net_of.get((flop, "QN"))
        chains += ended
        print(f"      chain {chain}: {length} flops{'' if ended else ', does not reach its scan_out'}")
    report.check(chains == CHAINS, f"{chains} of {CHAINS} chains run from scan_in to scan_out")
    report.check(not (flops - on_chain), f"every scan flop on a chain ({len(flops - on_chain)} off)")
    report.check(not mixed, f"chains 0 to 6 on clk, chain 7 on reg_clk ({len(mixed)} on the wrong clock)")


def check_layers(report, design, config, pdn):
    report.check(config.get("MAX_ROUTING_LAYER") == "M7", f"signals up to M7 (MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')})")
    straps = set(re.findall(r"add_pdn_stripe -grid core -layer (M\d)", open(pdn).read()))
    report.check({"M8", "M9"} <= straps, f"core straps on {', '.join(sorted(straps))}")
    signal_layers = {layer for pin in design["pins"].values() if not pin["special"] for layer in pin["layers"]}
    report.check(all(int(layer[1:]) <= 7 for layer in signal_layers), f"signal pins on {', '.join(sorted(signal_layers))}")
    supply_layers = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    report.check(supply_layers == {"M9"}, f"supply pins on {', '.join(sorted(supply_layers))}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def box(text):
    numbers = tuple(float(word) for word in text.split())
    if len(numbers) != 4:
        raise argparse.ArgumentTypeError(f"'{text}' is not four numbers x0 y0 x1 y1")
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--die", type=box, required=True, help='die of the floorplan, "x0 y0 x1 y1" in um')
    parser.add_argument("--core", type=box, required=True, help='core of the floorplan, "x0 y0 x1 y1" in um')
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization of the floorplan, in %%")
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--pdn", required=True, help="flow/pdn.tcl")
    parser.add_argument("--unscanned", required=True, help="reset synchronizer instances, one a line")
    parser.add_argument("--platform", required=True, help="the platform folder of the kit")
    arguments = parser.parse_args()

    masters = read_lef(sorted(glob.glob(arguments.platform + "/lef/*.lef")))
    design = read_def(arguments.def_path)
    config = read_config(arguments.config)
    unscanned = [line.strip() for line in open(arguments.unscanned) if line.strip()]

    report = Report()
    core = check_outline(report, design, masters, arguments.netlist, arguments)
    check_macros(report, design, masters, core, float(config["MACRO_HALO_UM"]))
    check_pins(report, design)
    check_scan(report, design, masters, unscanned)
    check_layers(report, design, config, arguments.pdn)

    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
