# ============================================================================
# cell_models.py
# Simulation models of a netlist's cells from Liberty
# ============================================================================

import gzip
import os
import re
import subprocess

YOSYS = "yosys"


def modules_in(paths):
    """Names of the modules that the given Verilog files define."""
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def netlist_masters(path):
    """Masters of a structural netlist's instances, with and without connections."""
    used, unconnected = set(), set()
    for match in re.finditer(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((\s*\))?", open(path).read(), re.M):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        (unconnected if match.group(2) else used).add(match.group(1))
    return used, unconnected - used


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))


def build(cells, libs, folder):
    """Models of the cells from their Liberty functions, and the cells left without one."""
    os.makedirs(folder, exist_ok=True)
    libs = [lib for lib in libs if liberty_cells(lib) & set(cells)]
    models = os.path.join(folder, "cells.v")
    script = os.path.join(folder, "cells.ys")
    with open(script, "w") as handle:
        # Cells without a function for every output, such as the clock gate, are skipped
        for lib in libs:
            handle.write(f"read_liberty -ignore_miss_func {os.path.abspath(lib)}\n")
        handle.write("select " + " ".join(f"={cell}" for cell in sorted(cells)) + "\n")
        handle.write(f"write_verilog -noattr -selected {os.path.abspath(models)}\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(folder, "cells.log"), "w") as log:
        status = subprocess.run([YOSYS, "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0 or not os.path.exists(models):
        return None, set(cells)
    return models, set(cells) - modules_in([models])
