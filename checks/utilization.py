#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Starting and placed utilization against the floorplan target
# ============================================================================

import argparse
import bisect
import re
import sys

from layout_files import core_box, is_macro, physical_only, read_def, read_lef

TOLERANCE_PCT = 1.0
BANK_MASTER   = "fakeram_256x64"
FILE_MASTER   = "fakeregfile_128x64"
REGIONS       = ("west port band", "fetch control", "west bank column", "bank channel",
                 "east bank column", "decode", "east port band")

# Register-file banks: four sub-columns A to D with a channel between A and
# B and one between C and D
FILE_REGIONS  = ("west port band", "fetch control", "sub-column A", "west channel", "sub-columns B, C",
                 "east channel", "sub-column D", "decode", "east port band")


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


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def footprint(place, size, dbu):
    """Box of a placed master in database units."""
    x, y, orientation = place
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def clip(box, bounds):
    clipped = (max(box[0], bounds[0]), max(box[1], bounds[1]), min(box[2], bounds[2]), min(box[3], bounds[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def union_area(boxes):
    """Exact area covered by boxes that may overlap, slab by slab in x."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def region_edges(design, masters, core, widths, halo):
    """Names of the regions west to east, and x of their edges in database units."""
    dbu = design["dbu"]
    pad = round(halo * dbu)
    banks = {}
    files = {}
    for name, master in design["components"]:
        if name not in design["places"]:
            continue
        plain = name.replace("\\", "")
        match = re.search(r"g_bank\[(\d+)\]", plain)
        half = re.search(r"g_bank\[(\d+)\]\.u_bank\.g_half\[(\d+)\]", plain)
        if master == BANK_MASTER and match:
            banks[int(match.group(1))] = footprint(design["places"][name], masters[master]["size"], dbu)
        elif master == FILE_MASTER and half:
            files[(int(half.group(1)), int(half.group(2)))] = footprint(design["places"][name],
                                                                       masters[master]["size"], dbu)
    core_width = (core[2] - core[0]) / dbu

    if files:
        if sorted(files) != [(bank, half) for bank in range(8) for half in range(2)]:
            raise ValueError(f"bank register files {sorted(files)} found, not 0 to 7 in two halves")
        if len(widths) != 6:
            raise ValueError(f"{len(widths)} region widths given for register-file banks, not 6")
        west_band, fetch, west_channel, east_channel, decode, east_band = widths
        file_width = masters[FILE_MASTER]["size"][0]
        fixed = 4 * file_width + 7 * halo + west_channel + east_channel
        scale = (core_width - fixed) / (west_band + fetch + decode + east_band)
        column = {name: [files[(bank, half_of)] for bank in banks_of]
                  for name, banks_of, half_of in (("A", range(4), 0), ("B", range(4), 1),
                                                  ("C", range(4, 8), 0), ("D", range(4, 8), 1))}
        names = FILE_REGIONS
        edges = [core[0],
                 core[0] + round(west_band * scale * dbu),
                 max(min(box[0] for box in column["A"]) - pad, core[0]),
                 max(box[2] for box in column["A"]) + pad,
                 min(box[0] for box in column["B"]) - pad,
                 max(box[2] for box in column["C"]) + pad,
                 min(box[0] for box in column["D"]) - pad,
                 min(max(box[2] for box in column["D"]) + pad, core[2]),
                 core[2] - round(east_band * scale * dbu),
                 core[2]]
    else:
        if sorted(banks) != list(range(8)):
            raise ValueError(f"banks {sorted(banks)} of {BANK_MASTER} found, not 0 to 7")
        if len(widths) != 7:
            raise ValueError(f"{len(widths)} region widths given for bank columns, not 7")
        west_band, fetch, west_column, channel, east_column, decode, east_band = widths
        scale = (core_width - (west_column + channel + east_column)) / (west_band + fetch + decode + east_band)
        west = [banks[bank] for bank in range(4)]
        east = [banks[bank] for bank in range(4, 8)]
        names = REGIONS
        edges = [core[0],
                 core[0] + round(west_band * scale * dbu),
                 max(min(box[0] for box in west) - pad, core[0]),
                 min(max(box[2] for box in west) + pad, core[2]),
                 max(min(box[0] for box in east) - pad, core[0]),
                 min(max(box[2] for box in east) + pad, core[2]),
                 core[2] - round(east_band * scale * dbu),
                 core[2]]
    if edges != sorted(edges):
        raise ValueError("regions out of order, edges at " + " ".join(f"{edge / dbu:.3f}" for edge in edges))
    return names, edges


def region_density(design, masters, core, edges, halo):
    """Free area and cell area of each region, in um2."""
    dbu = design["dbu"]
    pad = round(halo * dbu)
    keep_outs = []
    cells = [0.0] * (len(edges) - 1)
    for name, master in design["components"]:
        place = design["places"].get(name)
        if place is None:
            continue
        size = masters[master]["size"]
        if is_macro(master, masters):
            box = footprint(place, size, dbu)
            keep_out = clip((box[0] - pad, box[1] - pad, box[2] + pad, box[3] + pad), core)
            if keep_out:
                keep_outs.append(keep_out)
        elif not physical_only(master, masters):
            box = footprint(place, size, dbu)
            centre = (box[0] + box[2]) / 2
            region = min(max(bisect.bisect_right(edges, centre) - 1, 0), len(cells) - 1)
            cells[region] += size[0] * size[1]

    free = []
    for left, right in zip(edges, edges[1:]):
        bounds = (left, core[1], right, core[3])
        blocked = union_area([box for box in (clip(keep_out, bounds) for keep_out in keep_outs) if box])
        free.append(((right - left) * (core[3] - core[1]) - blocked) / dbu / dbu)
    return free, cells


def print_regions(stage, design, names, edges, free, cells):
    dbu = design["dbu"]
    print()
    print(f"{stage} cell density by region (standard cells without taps, fill and decap, each in the region "
          f"of its centre)")
    print(f"  {'region':<18} {'x from':>8} {'x to':>8} {'free um2':>10} {'cell um2':>10} {'density':>9}")
    rows = [(names[index], edges[index], edges[index + 1], free[index], cells[index])
            for index in range(len(names))]
    rows.append(("core", edges[0], edges[-1], sum(free), sum(cells)))
    for name, left, right, free_area, cell_area in rows:
        density = f"{100.0 * cell_area / free_area:7.2f} %" if free_area > 0 else "      - "
        print(f"  {name:<18} {left / dbu:8.3f} {right / dbu:8.3f} {free_area:10.1f} {cell_area:10.1f} {density:>9}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def widths_of(text):
    widths = [float(word) for word in text.split()]
    if len(widths) not in (6, 7):
        raise argparse.ArgumentTypeError(f"'{text}' is not 6 or 7 widths")
    return widths


def main():
    parser = argparse.ArgumentParser(description="Starting, final and placed utilization")
    parser.add_argument("--def", dest="def_path", required=True, help="final (routed) DEF of the database")
    parser.add_argument("--place-def", required=True, help="DEF of the placement stage, reported beside")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the floorplan")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--target", type=float, required=True, help="starting utilization of the floorplan, in %%")
    parser.add_argument("--region-widths", type=widths_of, required=True,
                        help="planned region widths in um, west to east, as the floorplan takes them")
    parser.add_argument("--halo", type=float, default=2.16, help="macro keep-out in um (default 2.16)")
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

    # Region densities, reported only
    for stage, layout in (("final", design), ("placed", placement)):
        dbu = layout["dbu"]
        core = tuple(round(value * dbu) for value in core_box(layout, sites))
        try:
            names, edges = region_edges(layout, masters, core, arguments.region_widths, arguments.halo)
        except ValueError as error:
            print(f"CHECK utilization FAIL {stage}: no regions ({error})")
            return 1
        free, cells = region_density(layout, masters, core, edges, arguments.halo)
        print_regions(stage, layout, names, edges, free, cells)

    passed = abs(start_pct - arguments.target) <= TOLERANCE_PCT
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} starting {start_pct:.2f} %, final {final_pct:.2f} % "
          f"(placed {placed_pct:.2f} %) (target {arguments.target:g} +/- {TOLERANCE_PCT:g} points at the start)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
