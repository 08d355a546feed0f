#!/usr/bin/env python3
# ============================================================================
# hold_probe_summary.py
# Figures of the replayed hold repair on global routes (make hold-probe)
# ============================================================================
#
# Usage: hold_probe_summary.py pad MARGIN AFTER_CSV
#            the end pins under MARGIN ps in a probe's table after repair
#        hold_probe_summary.py table MARGIN DIR VARIANT...
#            a line for each variant: passes, buffers, ends under the margin
#            and the worst slack after the repair
#        hold_probe_summary.py served MARGIN REACH BEFORE_CSV BUFFERS_CTS BUFFERS_FINAL
#            the ends before the repair on global routes by slack, with
#            those that the routed database's buffers of that repair serve
#
# The passes are read from the hold repair's table in DIR/VARIANT.log, the
# buffers from its 'Hold probe:' line, the ends from DIR/VARIANT.after.csv.

import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_padding_summary  # noqa: E402

COLUMNS = ["end", "class", "start", "slack_ps", "corner"]


def read_ends(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            sys.exit(f"{path}, line {number}: not {len(COLUMNS)} fields")
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"{path}, line {number}: slack '{row['slack_ps']}' is no number")
    if not rows:
        sys.exit(f"{path}: no ends")
    return rows


def read_log(path):
    """Passes of the last hold repair table, and the probe's counts."""
    text = open(path).read()
    calls = [match.start() for match in re.finditer(r"^repair_timing .*-hold\b.*$", text, re.MULTILINE)]
    if not calls:
        sys.exit(f"{path}: no hold repair")
    start = calls[-1]
    passes = [int(match) for match in re.findall(r"^\s+(\d+) \|", text[start:], re.MULTILINE)]
    if not passes or not re.search(r"^\s+final \|", text[start:], re.MULTILINE):
        sys.exit(f"{path}: the hold repair's table has no passes or no final row")
    probe = re.search(r"^Hold probe: (\d+) ends given a delay cell, (\d+) hold buffers added$",
                      text, re.MULTILINE)
    if not probe:
        sys.exit(f"{path}: no 'Hold probe:' line")
    return max(passes), int(probe.group(1)), int(probe.group(2)), "RSZ-0064" in text[start:]


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("pad", "table", "served"):
        sys.exit("usage: hold_probe_summary.py pad MARGIN AFTER_CSV | table MARGIN DIR VARIANT... | "
                 "served MARGIN REACH BEFORE_CSV BUFFERS_CTS BUFFERS_FINAL")
    margin = float(sys.argv[2])
    if sys.argv[1] == "served":
        if len(sys.argv) != 7:
            sys.exit("usage: hold_probe_summary.py served MARGIN REACH BEFORE_CSV BUFFERS_CTS BUFFERS_FINAL")
        summary = hold_padding_summary
        reach = float(sys.argv[3])
        ends = summary.read_table(sys.argv[4], summary.END_COLUMNS)
        after_tree = {row["buffer"] for row in summary.read_table(sys.argv[5], summary.BUFFER_COLUMNS)}
        served = set()
        for row in summary.read_table(sys.argv[6], summary.BUFFER_COLUMNS):
            if row["buffer"] not in after_tree and row["served"]:
                served.update(row["served"].split(";"))
        edges, names = summary.bands(margin, reach)
        summary.end_table("Data and macro ends before the hold repair on global routes, and those that the "
                          "routed database's buffers of that repair serve:",
                          [row for row in ends if row["class"] in ("input", "data", "macro")],
                          edges, names, served)
        return
    if sys.argv[1] == "pad":
        for row in sorted(read_ends(sys.argv[3]), key=lambda row: row["slack"]):
            if row["slack"] < margin:
                print(row["end"])
        return

    directory, variants = sys.argv[3], sys.argv[4:]
    print(f"{'Variant':<12}{'Padded':>8}{'Passes':>8}{'Buffers':>9}{'< ' + format(margin, 'g') + ' ps':>9}"
          f"{'Worst':>9}  Repair's warning")
    for variant in variants:
        passes, padded, buffers, unmet = read_log(f"{directory}/{variant}.log")
        ends = read_ends(f"{directory}/{variant}.after.csv")
        under = sum(1 for row in ends if row["slack"] < margin)
        worst = min(row["slack"] for row in ends)
        print(f"{variant:<12}{padded:>8}{passes:>8}{buffers:>9}{under:>9}{worst:>9.2f}  "
              f"{'RSZ-0064, not all ends within the margin' if unmet else '-'}")


if __name__ == "__main__":
    main()
