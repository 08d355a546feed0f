#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

import cell_models

VERILATOR = "verilator"
TOP = "restharrow_ifu"
HALF_PERIOD_NS = 5
MARGIN = 128
SEED = 7
TIME_LIMIT_S = 600


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)")


def net_names(expression):
    """Bit nets of a connection, most significant first, with constants as they are."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+(?:\s*\[\d+\])?", expression[1:-1])
        return [part.replace(" ", "") for part in parts]
    return [expression.replace(" ", "")] if expression else []


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = open(path).read()
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {TOP} in {path}")
    body = text[header.end():text.index("endmodule", header.end())]
    ports, instances = [], []
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            ports.append((direction, name, (int(high), int(low)) if high else None))
            continue
        instance = re.match(rf"(\w+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("wire", "assign"):
            pins = {pin: net_names(net) for pin, net in PIN.findall(instance.group(3))}
            instances.append((instance.group(1), instance.group(2).strip(), pins, statement))
    return ports, instances


def trace_chains(ports, instances):
    """Follow each chain from scan_in through buffers, inverters and scan flops."""
    loads = defaultdict(list)
    for master, name, pins, _ in instances:
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((master, name, pin, pins))
    bits = next(bits for _, port, bits in ports if port == "scan_in")
    width = bits[0] - bits[1] + 1 if bits else 1
    flops = {name for master, name, _, _ in instances if master.startswith("SDF")}

    def onward(net):
        """Scan inputs and scan-out ports that a net reaches, each with its inversions."""
        found, waiting, seen = [], [(net, 0)], set()
        while waiting:
            net, inversions = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((None, net, inversions))
            # Buffers and inverters go by the kit's names, CKINVDC included
            for master, name, pin, pins in loads[net]:
                if name in flops and pin == "SI":
                    found.append((name, pins.get("QN", [None])[0], inversions))
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and pins.get("Y"):
                    waiting.append((pins["Y"][0], inversions + ("INV" in master)))
        return found

    chains = []
    for chain in range(width):
        members, visited, inversions, net, fault = [], set(), 0, f"scan_in[{chain}]", None
        while fault is None:
            targets = onward(net)
            ends = [target for target in targets if target[0] is None]
            steps = [target for target in targets if target[0] is not None]
            if ends and not steps:
                if ends[0][1] != f"scan_out[{chain}]" or len(ends) > 1:
                    fault = f"reaches {', '.join(end[1] for end in ends)}"
                inversions += ends[0][2]
                break
            if len(steps) != 1 or ends:
                fault = (f"splits after {len(members)} flops" if targets
                         else f"stops after {len(members)} flops")
                break
            name, net, step_inversions = steps[0]
            if name in visited:
                fault = f"loops back to {name}"
                break
            members.append(name)
            visited.add(name)
            inversions += step_inversions + 1
        chains.append({"flops": members, "length": len(members), "inverted": inversions % 2 == 1,
                       "fault": fault})
    return chains, flops


# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Chains 0 to 6 share the clk flops, chain 7 takes the reg_clk flops
CLK_CHAINS = 7
BALANCE = 0.05


def clock_ports(ports, instances):
    """The clock port behind each flop's CLK pin, through buffers, inverters and clock gates."""
    drivers = {}
    for master, name, pins, _ in instances:
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin][0]] = (master, pins)
    names = {name for _, name, _ in ports}
    found = {}
    for master, name, pins, _ in instances:
        if not master.startswith("SDF"):
            continue
        net = pins["CLK"][0]
        for _ in range(64):
            if net in names or net not in drivers:
                break
            cell, cell_pins = drivers[net]
            source = "CLK" if cell.startswith("ICG") else "A"
            if not re.match(r"(BUF|HB|INV|CKINV|ICG)", cell) or not cell_pins.get(source):
                break
            net = cell_pins[source][0]
        found[name] = net
    return found


def stitch_faults(chains, clocks):
    """Balance of chains 0 to 6, the clock of chain 7, and the last flop of every chain."""
    faults = []
    lengths = [chain["length"] for chain in chains[:CLK_CHAINS]]
    mean = sum(lengths) / len(lengths)
    over = max(lengths) / mean - 1
    summary = f"chains 0 to 6 hold {min(lengths)} to {max(lengths)} flops, longest {100 * over:.1f} % over their mean"
    if over > BALANCE:
        faults.append(f"longest of chains 0 to 6 is {100 * over:.1f} % over their mean (limit {100 * BALANCE:g} %)")
    if len(chains) > CLK_CHAINS:
        registers = sorted(name for name, port in clocks.items() if port == "reg_clk")
        chain7 = chains[CLK_CHAINS]["flops"]
        summary += f"; chain 7 holds {len(chain7)} flops, {len(registers)} on reg_clk"
        if sorted(chain7) != registers:
            faults.append(f"chain 7 holds {len(chain7)} flops and reg_clk clocks {len(registers)}, "
                          f"{len(set(chain7) ^ set(registers))} differ")
    for index, chain in enumerate(chains):
        if chain["flops"] and "first_stage" in chain["flops"][-1]:
            faults.append(f"chain {index} ends on the synchronizer stage {chain['flops'][-1]}")
    return summary, faults


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, ports, width, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, name, bits in ports:
        vector = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        else:
            value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "reg_rst_n") else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
    lines += [
        "",
        f"  {TOP} dut (.*);",
        "",
        "  // Both clocks at the shift period, in phase",
        f"  always #{HALF_PERIOD_NS} clk = ~clk;",
        f"  always #{HALF_PERIOD_NS} reg_clk = ~reg_clk;",
        "",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  integer trace;",
        "",
        "  // Drive before each rising edge, sample after it",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        '    trace = $fopen("scan_out.hex", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      @(posedge clk);",
        "      #1;",
        '      $fwrite(trace, "%h\\n", scan_out);',
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_netlist_copy(path, source):
    """The netlist without fill, decap and tap instances, which have no connections."""
    text = re.sub(r"^[ \t]*\w+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", "", open(source).read(), flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def delivered(pattern, observed, bit):
    """Delays and polarities at which a chain repeats its input for MARGIN cycles or more."""
    sent = [(word >> bit) & 1 for word in pattern]
    seen = [(word >> bit) & 1 for word in observed]
    matches = []
    for delay in range(len(seen) - MARGIN + 1):
        for inverted in (False, True):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, len(seen))):
                matches.append((delay + 1, inverted))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True, help="netlist written from the layout database")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--models", nargs="+", required=True, help="models of the macros and the clock gate")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Chains as the database stitched them
    try:
        ports, instances = read_netlist(arguments.netlist)
        chains, flops = trace_chains(ports, instances)
    except (OSError, ValueError, StopIteration) as error:
        print(f"CHECK scan_shift FAIL could not read the netlist ({error})")
        return 1
    on_chains = sum(chain["length"] for chain in chains)
    stitch, stitch_problems = stitch_faults(chains, clock_ports(ports, instances))

    # Cell models
    models = cell_models.modules_in(arguments.models)
    used = {master for master, _, pins, _ in instances if pins}
    cells, missing = cell_models.build(used - models, arguments.libs, os.path.join(arguments.work, "cells"))
    if missing:
        print(f"CHECK scan_shift FAIL no model for {len(missing)} cells, such as {sorted(missing)[0]}")
        return 1

    # The flops start at random values, so only the bits behind each chain's
    # own length are compared
    longest = max(chain["length"] for chain in chains)
    cycles = longest + MARGIN
    generator = random.Random(SEED)
    pattern = [generator.getrandbits(len(chains)) for _ in range(cycles)]
    with open(os.path.join(arguments.work, "pattern.hex"), "w") as handle:
        handle.write("".join(f"{word:x}\n" for word in pattern))
    write_testbench(os.path.join(arguments.work, "scan_shift_tb.sv"), ports, len(chains), cycles)
    write_netlist_copy(os.path.join(arguments.work, "netlist.v"), arguments.netlist)

    # Build and run
    command = [VERILATOR, "--binary", "--timing", "-j", str(arguments.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift",
               "scan_shift_tb.sv", os.path.abspath(cells)] + \
              [os.path.abspath(model) for model in arguments.models] + ["netlist.v"]
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=arguments.work, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"CHECK scan_shift FAIL the simulation did not build (see {arguments.work}/build.log)")
        return 1
    trace_path = os.path.join(arguments.work, "scan_out.hex")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    with open(os.path.join(arguments.work, "run.log"), "w") as log:
        try:
            status = subprocess.run([os.path.join("obj", "scan_shift"), f"+verilator+seed+{SEED}",
                                     "+verilator+rand+reset+2"], cwd=arguments.work,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            status = None
    observed = [int(line, 16) for line in open(trace_path)] if os.path.exists(trace_path) else []
    if status != 0 or len(observed) != cycles:
        print(f"CHECK scan_shift FAIL the simulation did not finish (see {arguments.work}/run.log)")
        return 1

    # Each chain against its own length and inversion
    broken = 0
    print(f"{'chain':>5}  {'flops':>5}  {'expected':>24}  delivered")
    for index, chain in enumerate(chains):
        expected = "inverted" if chain["inverted"] else "true"
        matches = delivered(pattern, observed, index)
        seen = ", ".join(f"after {delay} ({'inverted' if inverted else 'true'})" for delay, inverted in matches)
        passed = chain["fault"] is None and matches == [(chain["length"], chain["inverted"])]
        broken += not passed
        if chain["fault"]:
            expected = chain["fault"]
        print(f"{index:5d}  {chain['length']:5d}  {expected:>24}  {seen or 'pattern not seen'}"
              f"{'' if passed else '  FAIL'}")
    off_chains = len(flops) - on_chains
    if off_chains:
        print(f"{off_chains} of {len(flops)} scan flops are on no chain")
    print(f"Stitch: {stitch}")
    for problem in stitch_problems:
        print(f"Stitch: {problem}")
    failures = broken + (off_chains != 0) + len(stitch_problems)

    print(f"CHECK scan_shift {'FAIL' if failures else 'PASS'} {len(chains) - broken} of {len(chains)} chains "
          f"deliver the pattern ({on_chains} flops, longest {longest}, {cycles} cycles)"
          f"{'' if not stitch_problems else '; ' + '; '.join(stitch_problems)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
