#!/usr/bin/env python3
# ============================================================================
# scan_hold_summary.py
# Scan link hold figures by clock class
# ============================================================================

import csv
import statistics
import sys

CLASSES = [
    ("leaf", "Both flops on one clock leaf"),
    ("gate", "One clock gate, different leaves"),
    ("gates", "Different clock gates"),
    ("port", "Scan input port to first flop"),
]


def number(text):
    return float(text) if text not in ("", None) else None


def summary(rows, margin):
    skews = [number(row["skew_ps"]) for row in rows if row["skew_ps"]]
    bare = [number(row["slack_bare_ps"]) for row in rows]
    return {
        "links": len(rows),
        "miss": sum(1 for slack in bare if slack < 0),
        "margin": sum(1 for slack in bare if slack < margin),
        "skew_mean": statistics.mean(skews) if skews else None,
        "skew_max": max(skews) if skews else None,
        "cells": sum(int(row["tail_cells"]) for row in rows),
        "with_cells": sum(1 for row in rows if int(row["tail_cells"])),
    }


def line(name, figures):
    skew_mean = "-" if figures["skew_mean"] is None else f"{figures['skew_mean']:.1f}"
    skew_max = "-" if figures["skew_max"] is None else f"{figures['skew_max']:.1f}"
    return (f"{name:<36} {figures['links']:>6} {figures['miss']:>6} {figures['margin']:>7} "
            f"{skew_mean:>7} {skew_max:>7} {figures['with_cells']:>6} {figures['cells']:>6}")


def main():
    table, margin = sys.argv[1], float(sys.argv[2])
    rows = list(csv.DictReader(open(table)))
    if not rows:
        sys.exit(f"{table}: no links")
    for row in rows:
        if row["slack_bare_ps"] in ("", None) or row["hold_ps"] in ("", None):
            sys.exit(f"{table}: link to {row['capture']} has no hold figures")

    print(f"{'Class':<36} {'Links':>6} {'Miss':>6} {'<' + format(margin, 'g') + ' ps':>7} "
          f"{'Skew':>7} {'max':>7} {'Padded':>6} {'Cells':>6}")
    for key, name in CLASSES:
        print(line(name, summary([row for row in rows if row["clock_class"] == key], margin)))
    print(line("Joint of a chain's halves", summary([row for row in rows if row["joint"] == "1" and row["clock_class"] != "port"], margin)))
    print(line("Link over 20 um", summary([row for row in rows if row["long"] == "1" and row["clock_class"] != "port"], margin)))
    print(line("All links", summary(rows, margin)))

    # At zero skew a link needs a delay only where its own data delay falls
    # short of the hold time and uncertainty
    flops = [row for row in rows if row["clock_class"] != "port"]
    zero = [number(row["data_ps"]) - number(row["hold_ps"]) - number(row["uncertainty_ps"]) for row in flops]
    print(f"Zero skew: {sum(1 for slack in zero if slack < 0)} of {len(flops)} flop-to-flop links miss hold, "
          f"{sum(1 for slack in zero if slack < margin)} fall under {margin:g} ps; "
          f"least slack {min(zero):.1f} ps, median {statistics.median(zero):.1f} ps")
    data = [number(row["data_ps"]) for row in flops]
    hold = [number(row["hold_ps"]) for row in flops]
    print(f"Data delay (clock to QN and wire) {min(data):.1f} to {max(data):.1f} ps, median {statistics.median(data):.1f}; "
          f"hold time {min(hold):.1f} to {max(hold):.1f} ps, median {statistics.median(hold):.1f}")


if __name__ == "__main__":
    main()
