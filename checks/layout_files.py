# ============================================================================
# layout_files.py
# LEF and DEF readers for the layout checks
# ============================================================================

import glob
import os
import re


def read_lef(platform):
    """Sites and macros of the kit's LEF files: size in um and class."""
    sites, masters = {}, {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        kind = name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            # A SITE line inside a macro ends in a semicolon
            if words[0] in ("SITE", "MACRO") and len(words) == 2:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name]["size"] = size
            elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
    return sites, masters


def read_def(path):
    """Units, rows, components and their places in a DEF, without nets or wiring."""
    design = {"dbu": 1000, "rows": [], "components": [], "places": {}}
    inside = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words and words[0] == "-":
                    design["components"].append((words[1], words[2]))
                    for at, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            design["places"][words[1]] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                            break
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS "):
                inside = True
    return design


def core_box(design, sites):
    """The core as the rows' bounding box, in um."""
    dbu = design["dbu"]
    rows = design["rows"]
    height = sites[rows[0]["site"]][1]
    x0 = min(row["x"] for row in rows) / dbu
    y0 = min(row["y"] for row in rows) / dbu
    x1 = max(row["x"] + row["count"] * row["step"] for row in rows) / dbu
    y1 = max(row["y"] for row in rows) / dbu + height
    return x0, y0, x1, y1


def physical_only(master, masters):
    """Fill, decap and tap cells, which carry no logic."""
    kind = masters.get(master, {}).get("class", "")
    return (kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
            or re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None)


def is_macro(master, masters):
    return masters.get(master, {}).get("class", "").startswith("BLOCK")
