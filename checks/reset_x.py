#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Four-state reset check of the control outputs
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

import cell_models

TESTBENCH_TOP = "reset_x_tb"
TIME_LIMIT_S = 1200


def simulate(label, files, simulator, work):
    """Unknown samples, samples and the names seen unknown, or None for a run that did not finish."""
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    listing = os.path.abspath(os.path.join(folder, "files.f"))
    with open(listing, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))

    # The command comes from the make include, with the top and file list to fill in
    command = [word.replace("{top}", TESTBENCH_TOP).replace("{files}", listing) for word in shlex.split(simulator)]
    try:
        run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=TIME_LIMIT_S)
        output = run.stdout + run.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        run, output = None, str(error)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)

    done = re.search(r"^RESET_X done: (\d+) samples, (\d+) unknown", output, re.M)
    names = re.findall(r"^RESET_X unknown (\S+) at (\d+) ps", output, re.M)
    for name, time_ps in names:
        print(f"{label:8s} {name:20s} unknown from {int(time_ps) / 1000:.1f} ns")
    if run is None or run.returncode != 0 or not done:
        print(f"{label:8s} did not finish (see {folder}/run.log)")
        return None, 0, []
    return int(done.group(2)), int(done.group(1)), [name for name, _ in names]


def main():
    parser = argparse.ArgumentParser(description="Control outputs after reset from an unknown start")
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {top} and {files}")
    parser.add_argument("--testbench", required=True, help="the reset testbench")
    parser.add_argument("--models", nargs="+", required=True, help="models of the macros and the clock gate")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of the netlist's cells")
    parser.add_argument("--work", required=True, help="build folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    views = []
    if arguments.rtl:
        views.append(("rtl", arguments.rtl + arguments.models))
    if arguments.netlist:
        used, _ = cell_models.netlist_masters(arguments.netlist)
        cells, missing = cell_models.build(used - cell_models.modules_in(arguments.models), arguments.libs,
                                           os.path.join(arguments.work, "cells"))
        if missing:
            print(f"CHECK reset_x FAIL no model for {len(missing)} cells, such as {sorted(missing)[0]}")
            return 1
        views.append(("netlist", [arguments.netlist, cells] + arguments.models))
    if not views:
        print("CHECK reset_x FAIL neither RTL nor a netlist was given")
        return 1

    results, failed = [], False
    for label, files in views:
        unknown, samples, names = simulate(label, files + [arguments.testbench], arguments.simulator,
                                           arguments.work)
        if unknown is None:
            results.append(f"{label} did not finish")
            failed = True
            continue
        failed |= unknown > 0
        results.append(f"{label} {unknown} of {samples} samples unknown"
                       + (f" ({', '.join(names)})" if names else ""))

    print(f"CHECK reset_x {'FAIL' if failed else 'PASS'} {'; '.join(results)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
