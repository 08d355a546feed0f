#!/usr/bin/env python3
# ============================================================================
# hold_padding_summary.py
# Where the hold buffers go: ends before repair, buffers by stage and class
# ============================================================================
#
# Usage: hold_padding_summary.py MARGIN REACH ENDS_TREE BUFFERS_CTS BUFFERS_FINAL
#
# ENDS_TREE is the table of ends under REACH ps on the tree before hold repair, BUFFERS_CTS
# and BUFFERS_FINAL the hold buffers of the tree stage's and the routed
# database (flow/hold_padding.tcl). A buffer is counted once, as the layout
# report counts it: at a macro input, at a scan input, on a path from an
# input port, or between registers. A buffer of the routed database that the
# tree stage's lacks was put in by the repair on global routes.

import csv
import statistics
import sys

END_COLUMNS = ["end", "class", "start", "slack_ps", "corner"]
BUFFER_COLUMNS = ["buffer", "master", "scan_ends", "data_ends", "macro_ends", "output_ends",
                  "from_port", "slack_ps", "served"]
END_CLASSES = [("input", "Data ends behind input ports"), ("data", "Data ends between registers"),
               ("macro", "Macro inputs"), ("scan", "Scan inputs"), ("output", "Output ports")]
BUFFER_CLASSES = [("macro", "at macro inputs"), ("scan", "at scan inputs"),
                  ("input", "behind input ports"), ("register", "between registers")]


def read_table(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            sys.exit(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            sys.exit(f"{path}, line {number}: not {len(columns)} fields")
        try:
            float(row["slack_ps"])
        except ValueError:
            sys.exit(f"{path}, line {number}: slack '{row['slack_ps']}' is no number")
    return rows


def buffer_class(row):
    if int(row["macro_ends"]):
        return "macro"
    if int(row["scan_ends"]):
        return "scan"
    if int(row["from_port"]):
        return "input"
    return "register"


def bands(margin, reach):
    edges = [0.0, margin, margin + 5, margin + 10, margin + 20, reach]
    names = ["< 0"] + [f"< {edge:g}" for edge in edges[1:]]
    return edges, names


def band_of(slack, edges):
    for index, edge in enumerate(edges):
        if slack < edge:
            return index
    return None


def end_table(title, ends, edges, names, padded=None):
    print(title)
    print(f"{'Class':<30}" + "".join(f"{name:>9}" for name in names))
    for key, name in END_CLASSES:
        if not any(row["class"] == key for row in ends):
            continue
        counts = [0] * len(edges)
        served = [0] * len(edges)
        for row in ends:
            if row["class"] != key:
                continue
            band = band_of(float(row["slack_ps"]), edges)
            if band is None:
                continue
            counts[band] += 1
            if padded is not None and row["end"] in padded:
                served[band] += 1
        if padded is None:
            print(f"{name:<30}" + "".join(f"{count:>9}" for count in counts))
        else:
            print(f"{name:<30}" + "".join(f"{f'{s}/{c}':>9}" for s, c in zip(served, counts)))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: hold_padding_summary.py MARGIN REACH ENDS_TREE BUFFERS_CTS BUFFERS_FINAL")
    margin, reach = float(sys.argv[1]), float(sys.argv[2])
    ends = read_table(sys.argv[3], END_COLUMNS)
    tree_stage = read_table(sys.argv[4], BUFFER_COLUMNS)
    final = read_table(sys.argv[5], BUFFER_COLUMNS)
    if not ends or not final:
        sys.exit("no ends or no hold buffers to count")
    if max(float(row["slack_ps"]) for row in ends) >= reach:
        sys.exit(f"{sys.argv[3]}: an end at or over the reach of {reach:g} ps")
    edges, names = bands(margin, reach)

    end_table("Hold ends on the tree before repair, by worst slack (ps):", ends, edges, names)

    after_tree = {row["buffer"] for row in tree_stage}
    missing = after_tree - {row["buffer"] for row in final}
    print()
    print(f"Hold buffers of the routed database by the stage that put them in "
          f"({len(missing)} of the tree stage's are gone):")
    print(f"{'Class':<30}{'Tree':>9}{'Global':>9}{'All':>9}{'Slack':>9}")
    for key, name in BUFFER_CLASSES:
        rows = [row for row in final if buffer_class(row) == key]
        tree = sum(1 for row in rows if row["buffer"] in after_tree)
        slack = statistics.median(float(row["slack_ps"]) for row in rows) if rows else float("nan")
        print(f"{name:<30}{tree:>9}{len(rows) - tree:>9}{len(rows):>9}{slack:>9.1f}")
    tree = sum(1 for row in final if row["buffer"] in after_tree)
    print(f"{'all':<30}{tree:>9}{len(final) - tree:>9}{len(final):>9}")
    print("(Slack: median over the buffers of the worst hold slack through each, routed and extracted.)")

    padded = set()
    for row in final:
        if row["served"]:
            padded.update(row["served"].split(";"))
    print()
    end_table("Data and macro ends that hold buffers serve, of the ends in each band on the tree:",
              [row for row in ends if row["class"] in ("input", "data", "macro")], edges, names, padded)


if __name__ == "__main__":
    main()
