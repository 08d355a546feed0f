#!/usr/bin/env python3
# ============================================================================
# throughput_depth.py
# Workload throughput at trace buffer depths 3, 4 and 6
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 100
PERIOD_NS = 1.2987

BENCH_FILES = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x28.sv",
               "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv",
               "tb/ifu_tb_pkg.sv", "tb/restharrow_ifu_tb.sv"]


def design_sources(rtl_directory):
    """RTL files and top module, from design.json when the project has one."""
    path = os.path.join(ROOT, "design.json")
    top = "restharrow_ifu"
    files = None
    bench = {"top": "restharrow_ifu_tb", "files": BENCH_FILES, "inc": ["tb"]}
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        top = design.get("top") or top
        files = [f for f in design.get("files") or [] if f.startswith("rtl/")]
        if design.get("bench"):
            bench = dict(design["bench"])
            models = [f for f in BENCH_FILES if f.startswith("tb/models/") and f not in bench["files"]]
            bench["files"] = models + list(bench["files"])
    if not files:
        files = sorted("rtl/" + name for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
    if rtl_directory != "rtl":
        files = [os.path.join(rtl_directory, os.path.basename(f)) for f in files]
        extra = sorted(os.path.join(rtl_directory, name) for name in os.listdir(os.path.join(ROOT, rtl_directory))
                       if name.endswith(".sv") and os.path.join(rtl_directory, name) not in files)
        files += extra
    return top, files, bench


def copy_with_depth(top, files, depth, work):
    """Copy the RTL with the top's TRACE_DEPTH default set; rtl/ is never edited."""
    rtl_copy = os.path.join(work, "rtl")
    os.makedirs(rtl_copy, exist_ok=True)
    copied = []
    changed = False
    for name in files:
        target = os.path.join(rtl_copy, os.path.basename(name))
        shutil.copyfile(os.path.join(ROOT, name), target)
        with open(target) as handle:
            text = handle.read()
        if re.search(rf"\bmodule\s+{top}\b", text):
            text, count = re.subn(r"(parameter\s+(?:int\s+)?TRACE_DEPTH\s*=\s*)\d+", rf"\g<1>{depth}", text, count=1)
            if count != 1:
                raise SystemExit(f"no TRACE_DEPTH default in {name}")
            changed = True
            with open(target, "w") as handle:
                handle.write(text)
        copied.append(target)
    if not changed:
        raise SystemExit(f"module {top} not found in the RTL files")
    return copied


def build_and_run(depth, rtl_files, bench, work):
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", bench["top"], "-Mdir", objects]
    command += ["-I" + os.path.join(ROOT, d) for d in bench.get("inc") or []]
    command += rtl_files + [os.path.join(ROOT, f) for f in bench["files"]]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None, None, f"build failed, see {work}/build.log"
    binary = os.path.join(objects, "V" + bench["top"])
    run = subprocess.run([binary, "+test=workload", f"+period_ns={PERIOD_NS}"], cwd=ROOT,
                         capture_output=True, text=True, timeout=600)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    figure = re.search(r"^FIGURE window_throughput_pct (\d+)", run.stdout, re.M)
    reported = re.search(r"^INFO trace depth (\d+)", run.stdout, re.M)
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    verdict = lines[-1] if lines else "no output"
    return (int(figure.group(1)) if figure else None,
            int(reported.group(1)) if reported else None, verdict)


def main():
    parser = argparse.ArgumentParser(description="Workload throughput at several trace buffer depths")
    parser.add_argument("--depths", type=int, nargs="+", default=[3, 4, 6])
    parser.add_argument("--rtl", default="rtl", help="folder of RTL to measure, relative to the project")
    parser.add_argument("--work", default="build/checks/throughput_depth")
    arguments = parser.parse_args()

    top, files, bench = design_sources(arguments.rtl)
    failures = 0
    rows = []
    for depth in arguments.depths:
        work = os.path.join(ROOT, arguments.work, f"depth_{depth}")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        rtl_files = copy_with_depth(top, files, depth, work)
        figure, reported, verdict = build_and_run(depth, rtl_files, bench, work)
        good = figure is not None and figure >= LIMIT and reported == depth
        failures += 0 if good else 1
        rows.append((depth, reported, figure, "pass" if good else "FAIL", verdict))

    print(f"{'depth':>5}  {'IDENT depth':>11}  {'windows/100 cycles':>18}  result  bench")
    for depth, reported, figure, result, verdict in rows:
        print(f"{depth:>5}  {str(reported):>11}  {str(figure):>18}  {result:<6}  {verdict}")
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
