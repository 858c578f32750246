#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed netlist."""
import argparse
import bisect
import csv
import glob
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="milkfish_bank", choices=["milkfish_bank", "milkfish_tla"])
parser.add_argument("--netlist", nargs="+", required=True, help="the design's netlist and its partitions'")
parser.add_argument("--order", required=True, help="scan_chains.tsv of the same database")
parser.add_argument("--out", required=True)
parser.add_argument("--macros", nargs="*", default=["tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_32x46.v"])
parser.add_argument("--simulator", default="icarus", choices=["icarus", "verilator"])
parser.add_argument("--liberty", nargs="*", default=[], help="cell views for the Verilator models")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# Stitched order. A chain that passes a partition ends on a row for its
# scan_out port, which gives the inversion there. Without that row the
# port sees the last flop's QN.
chains = {}
port_inverted = {}
with open(args.order) as order:
    for row in csv.DictReader(order, delimiter="\t"):
        chain = int(row["chain"])
        if re.fullmatch(r"scan_out\[\d+\]", row["flop"]):
            port_inverted[chain] = int(row["si_inverted"])
        else:
            chains.setdefault(chain, []).append((row["flop"], int(row["si_inverted"])))
if not chains or sorted(chains) != list(range(len(chains))):
    sys.exit(f"SCAN SHIFT FAIL: {args.order} holds chains {sorted(chains)}")
for chain, flops in chains.items():
    port_inverted.setdefault(chain, flops[-1][1] ^ 1)

# cell models
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
cells = os.path.join(args.out, "cells.v")

# Run-time copy of the kit's RVT models under each flavour's name. The
# flops' outputs get 10 ps of delay, because with zero delay a flop behind a
# deeper clock branch takes the new value of the flop before it.
if args.simulator == "icarus":
    sources = [open(name).read() for name in sorted(glob.glob(f"{kit}/asap7sc7p5t_*.v")) + [f"{kit}/empty.v"]]
    with open(cells, "w") as model:
        for index, flavour in enumerate(["R", "L", "SL"]):
            for text in sources:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
                if index:
                    text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)
                model.write(text)

# Verilator cannot read the kit's primitives, so its cells come from the
# Liberty functions through Yosys. That leaves out the clock gates, which
# get a latch model here, and the empty tap and filler cells.
else:
    if not args.liberty:
        sys.exit("SCAN SHIFT FAIL: Verilator needs the cells' Liberty views")
    script = "".join(f"read_liberty -ignore_miss_func {name}\n" for name in args.liberty)
    script += f"write_verilog -noattr {cells}\n"
    build = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                           env=dict(os.environ, TMPDIR="/tmp"))
    if build.returncode:
        sys.exit(f"SCAN SHIFT FAIL: Yosys cannot read the Liberty views\n{build.stderr[-2000:]}")
    defined = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))
    gates = set()
    for name in args.liberty:
        text = open(name).read()
        heads = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
        for match in re.finditer(r"clock_gating_integrated_cell\s*:", text):
            gates.add(heads[bisect.bisect(heads, (match.start(), "")) - 1][1])
    empty = re.findall(r"^module (\w+)_R;", open(f"{kit}/empty.v").read(), re.M)
    with open(cells, "a") as model:
        for gate in sorted(gates - defined):
            model.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                        "  logic enable;\n"
                        "  always_latch if (!CLK) enable = ENA | SE;\n"
                        "  assign GCLK = CLK & enable;\n"
                        "endmodule\n")
        for base in empty:
            for flavour in ["R", "L", "SL"]:
                if f"{base}_{flavour}" not in defined:
                    model.write(f"module {base}_{flavour};\nendmodule\n")

# 0011 repeated, then a walking one
margin = 16
longest = max(len(flops) for flops in chains.values())
stream = ("0011" * longest)[:longest + margin] + "1" + "0" * (longest + margin)
pattern = os.path.join(args.out, "pattern.mem")
with open(pattern, "w") as memory:
    memory.write("\n".join(stream) + "\n")

sources = ["scripts/scan_shift.sv"] + args.netlist + [cells] + args.macros
start = time.time()

# Icarus skips the models' conditional edge delays, which are zero anyway
if args.simulator == "icarus":
    binary = os.path.join(args.out, "scan_shift.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                            f"-Pscan_shift_tb.DESIGN=\"{args.design}\""] + sources, capture_output=True, text=True)
    print("".join(line for line in (build.stdout + build.stderr).splitlines(True) if "ifnone" not in line), end="")
    command = ["vvp", "-n", binary]

# The C++ is compiled without optimization. That saves minutes of building
# and costs about a second of run time.
else:
    objects = os.path.join(args.out, "verilator")
    shutil.rmtree(objects, ignore_errors=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "scan_shift_tb", f"-GDESIGN=\"{args.design}\"", "-j", str(args.jobs),
                            "--Mdir", objects, "-o", "scan_shift",
                            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
                           capture_output=True, text=True)
    print("".join(line for line in (build.stdout + build.stderr).splitlines(True) if line.startswith("%")), end="")
    command = [os.path.join(objects, "scan_shift")]
if build.returncode:
    sys.exit(f"SCAN SHIFT FAIL: {args.simulator} cannot build the netlist\n{build.stderr[-2000:]}")
built = time.time()
run = subprocess.run(command + [f"+pattern={os.path.abspath(pattern)}", f"+cycles={len(stream)}"],
                     capture_output=True, text=True)
print(f"scan_shift: {args.simulator}, build {built - start:.0f} s, run {time.time() - built:.0f} s")
ports = re.search(r"^chains (\d+)$", run.stdout, re.M)
seen = {int(chain): bits for chain, bits in re.findall(r"^chain (\d+) ([01xz]+)$", run.stdout, re.M)}
if run.returncode or not ports or sorted(seen) != list(range(int(ports.group(1)))) \
        or any(len(bits) != len(stream) for bits in seen.values()):
    sys.exit(f"SCAN SHIFT FAIL: the simulation did not finish\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
if sorted(seen) != sorted(chains):
    sys.exit(f"SCAN SHIFT FAIL: {args.design} has {len(seen)} chains at its ports, the order {len(chains)}")

failed = 0
for chain, flops in sorted(chains.items()):
    length = len(flops)
    inverted = port_inverted[chain]
    output = seen[chain]
    expected = [str(int(bit) ^ inverted) for bit in stream]
    wrong = [t for t in range(length, len(stream)) if output[t] != expected[t - length]]
    measured = [delay for delay in range(1, len(stream) - margin)
                if any(all(output[t] == str(int(stream[t - delay]) ^ flip) for t in range(delay, len(stream)))
                       for flip in (0, 1))]
    measured = measured[0] if len(measured) == 1 else "none"
    partitions = sorted({flop.split("/")[0] for flop, _ in flops if "/" in flop})
    own = sum("/" not in flop for flop, _ in flops)
    stitched = f"{length} flops stitched ({own} own, {length - own} in {', '.join(partitions)})" if partitions \
        else f"{length} flops stitched"
    verdict = "PASS" if not wrong else "FAIL"
    failed += bool(wrong)
    print(f"scan_shift: chain {chain}: {stitched}, measured length {measured}, "
          f"output {'inverted' if inverted else 'true'}, {len(wrong)} wrong bits {verdict}")
    if wrong:
        first = wrong[0]
        print(f"scan_shift: chain {chain}: first wrong bit at cycle {first}, "
              f"scan_out {output[first]}, expected {expected[first - length]}")

print("SCAN SHIFT", "FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
