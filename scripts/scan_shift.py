#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the partition's netlist."""
import argparse
import csv
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--order", required=True, help="scan_chains.tsv of the same database")
parser.add_argument("--out", required=True)
parser.add_argument("--macros", nargs="*", default=["tb/macros/fakeram_256x64.v"])
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# stitched order
chains = {}
with open(args.order) as order:
    for row in csv.DictReader(order, delimiter="\t"):
        chains.setdefault(int(row["chain"]), []).append(int(row["si_inverted"]))
if sorted(chains) != [0, 1]:
    sys.exit(f"scan_shift: {args.order} holds chains {sorted(chains)}, not 0 and 1")

# Run-time copy of the kit's RVT models under each flavour's name. The
# flops' outputs get 10 ps of delay, because with zero delay a flop behind a
# deeper clock branch takes the new value of the flop before it.
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
sources = [open(name).read() for name in sorted(glob.glob(f"{kit}/asap7sc7p5t_*.v")) + [f"{kit}/empty.v"]]
cells = os.path.join(args.out, "cells.v")
with open(cells, "w") as model:
    for index, flavour in enumerate(["R", "L", "SL"]):
        for text in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
            if index:
                text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)
            model.write(text)

# 0011 repeated, then a walking one
margin = 16
longest = max(len(flops) for flops in chains.values())
stream = ("0011" * longest)[:longest + margin] + "1" + "0" * (longest + margin)
pattern = os.path.join(args.out, "pattern.mem")
with open(pattern, "w") as memory:
    memory.write("\n".join(stream) + "\n")

binary = os.path.join(args.out, "scan_shift.vvp")
# Icarus skips the models' conditional edge delays, which are zero anyway
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "scripts/scan_shift.sv",
                        args.netlist, cells] + args.macros, capture_output=True, text=True)
print("".join(line for line in (build.stdout + build.stderr).splitlines(True) if "ifnone" not in line), end="")
if build.returncode:
    sys.exit("SCAN SHIFT FAIL: Icarus cannot build the netlist")
run = subprocess.run(["vvp", "-n", binary, f"+pattern={pattern}", f"+cycles={len(stream)}"],
                     capture_output=True, text=True)
seen = dict(re.findall(r"^chain (\d) ([01xz]+)$", run.stdout, re.M))
if run.returncode or len(seen) != 2:
    sys.exit(f"scan_shift: the simulation did not finish\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

# Every stage inverts on QN, so the parity at the port is the last SI's
# parity plus one.
failed = 0
for chain, parities in sorted(chains.items()):
    length = len(parities)
    inverted = parities[-1] ^ 1
    output = seen[str(chain)]
    expected = [str(int(bit) ^ inverted) for bit in stream]
    wrong = [t for t in range(length, len(stream)) if output[t] != expected[t - length]]
    measured = [delay for delay in range(1, len(stream) - margin)
                if any(all(output[t] == str(int(stream[t - delay]) ^ flip) for t in range(delay, len(stream)))
                       for flip in (0, 1))]
    measured = measured[0] if len(measured) == 1 else "none"
    verdict = "PASS" if not wrong else "FAIL"
    failed += bool(wrong)
    print(f"scan_shift: chain {chain}: {length} flops stitched, measured length {measured}, "
          f"output {'inverted' if inverted else 'true'}, {len(wrong)} wrong bits {verdict}")
    if wrong:
        first = wrong[0]
        print(f"scan_shift: chain {chain}: first wrong bit at cycle {first}, "
              f"scan_out {output[first]}, expected {expected[first - length]}")

print("SCAN SHIFT", "FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
