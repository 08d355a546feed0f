#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Starting and placed utilization against the floorplan target
# ============================================================================

import argparse
import re
import sys

from layout_files import core_box, is_macro, physical_only, read_def, read_lef

TARGET_PCT = 46.0
TOLERANCE_PCT = 1.0


def netlist_area(path, masters):
    """Cell and macro area of the synthesized netlist."""
    area = 0.0
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
        if match and match.group(1) in masters:
            width, height = masters[match.group(1)]["size"]
            area += width * height
    return area


def placed_area(design, masters):
    """Placed cells, taps and macros of a DEF, without fill and decap, and masters without a view."""
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for _, master in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        if is_macro(master, masters):
            area["macros"] += width * height
        elif masters[master]["class"] == "CORE WELLTAP":
            area["taps"] += width * height
        elif not physical_only(master, masters):
            area["cells"] += width * height
    return area, unknown


def main():
    parser = argparse.ArgumentParser(description="Starting, final and placed utilization")
    parser.add_argument("--def", dest="def_path", required=True, help="final (routed) DEF of the database")
    parser.add_argument("--place-def", required=True, help="DEF of the placement stage, reported beside")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the floorplan")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    arguments = parser.parse_args()

    try:
        sites, masters = read_lef(arguments.platform)
        design = read_def(arguments.def_path)
        placement = read_def(arguments.place_def)
        x0, y0, x1, y1 = core_box(design, sites)
        start_area = netlist_area(arguments.netlist, masters)
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"CHECK utilization FAIL could not read the inputs ({error})")
        return 1

    core_area = (x1 - x0) * (y1 - y0)
    figures = {}
    for stage, layout in (("final", design), ("placed", placement)):
        area, unknown = placed_area(layout, masters)
        if unknown or not layout["components"]:
            print(f"CHECK utilization FAIL {stage}: {len(unknown)} masters without a LEF view, such as "
                  f"{sorted(unknown)[0] if unknown else 'none'}")
            return 1
        figures[stage] = area

    start_pct = 100.0 * start_area / core_area
    print(f"core        {x1 - x0:9.3f} x {y1 - y0:.3f} um = {core_area:10.1f} um2")
    print(f"synthesized {start_area:26.1f} um2  {start_pct:6.2f} %")
    for stage in ("final", "placed"):
        area = figures[stage]
        print(f"{stage:<11} {sum(area.values()):26.1f} um2  {100.0 * sum(area.values()) / core_area:6.2f} %"
              f"  (cells {area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f})")
    final_pct = 100.0 * sum(figures["final"].values()) / core_area
    placed_pct = 100.0 * sum(figures["placed"].values()) / core_area

    passed = abs(start_pct - TARGET_PCT) <= TOLERANCE_PCT
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} starting {start_pct:.2f} %, final {final_pct:.2f} % "
          f"(placed {placed_pct:.2f} %) (target {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f} points at the start)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
