#!/usr/bin/env python3
"""Four-state reset check of one level in Icarus."""
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="milkfish_tla or milkfish_bank")
parser.add_argument("--rtl", default=".", help="root of the RTL copy to simulate")
parser.add_argument("--out", required=True)
parser.add_argument("--elaboration", choices=["icarus", "yosys"], default="icarus")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

design = json.load(open(f"designs/{args.design}.json"))
sources = [os.path.join(args.rtl, name) for name in design["files"]]
# A macro is simulated from its model under tb/macros, or, for the hardened
# partition, from its own RTL among the sources. One with neither fails.
macros = []
for name in design["macros"]:
    model = f"tb/macros/{name}.v"
    if os.path.exists(model):
        macros.append(model)
    elif not any(re.search(rf"^\s*module\s+{name}\b", open(path).read(), re.M) for path in sources):
        print(f"XSTATE FAIL {args.design}: macro {name} has no model and no RTL")
        sys.exit(1)
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

# Run-time copy of the kit's clock gate model, with its latch primitive,
# under the LVT name that the wrapper instantiates
sequential = open(f"{kit}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v").read()
primitives = open(f"{kit}/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v").read()
gate = re.search(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule", sequential, re.S | re.M).group(0)
latch = re.search(r"^primitive altos_latch\b.*?^endprimitive", primitives, re.S | re.M).group(0)
cells = os.path.join(args.out, "cells.v")
with open(cells, "w") as model:
    model.write("`timescale 1ns/1ps\n" + latch + "\n" + gate.replace("_ASAP7_75t_R", "_ASAP7_75t_L") + "\n")

# Icarus 13 cannot elaborate parts of this RTL. With yosys elaboration it
# simulates the RTL as read_slang builds it, where a multiplexer with an
# unknown select gives unknown bits that differ between its inputs.
if args.elaboration == "yosys":
    elaborated = os.path.join(args.out, f"{args.design}_elaborated.v")
    script = (f"read_verilog -lib {' '.join(macros)}; "
              f"read_liberty -lib {kit}/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; "
              f"read_slang --top {args.design} {' '.join(sources)}; "
              f"hierarchy -top {args.design}; bwmuxmap; demuxmap; write_verilog -noattr {elaborated}")
    log = os.path.join(args.out, "yosys.log")
    if subprocess.run(["yosys", "-q", "-l", log, "-p", script], env=dict(os.environ, TMPDIR="/tmp")).returncode:
        sys.exit(f"XSTATE FAIL {args.design}: Yosys cannot elaborate the RTL, see {log}")
    sources = [name for name in sources if name.endswith("milkfish_pkg.sv")] + [elaborated]

binary = os.path.join(args.out, f"{args.design}.vvp")
bench = "xstate_top_tb" if args.design == "milkfish_tla" else "xstate_bank_tb"
build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", bench] + sources + macros +
                       [cells, "scripts/xstate_check.sv"], capture_output=True, text=True)

# Icarus repeats an error for every instance, so each place is shown once
if build.returncode:
    places = {}
    for line in (build.stdout + build.stderr).splitlines():
        found = re.match(r"(\S+?):(\d+): (?:error|sorry): (.*)", line)
        if found and "constant selects in always_" not in line:
            places.setdefault(f"{os.path.relpath(found[1])}:{found[2]}", found[3])
    for place, message in places.items():
        print(f"xstate: {place}: {message}")
    sys.exit(f"XSTATE FAIL {args.design}: Icarus cannot build the RTL, {len(places)} places")

run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
print("\n".join(line for line in run.stdout.splitlines() if "$finish called" not in line))
if run.returncode or f"XSTATE PASS {args.design}" not in run.stdout:
    if run.stderr.strip():
        print(run.stderr.rstrip())
    sys.exit(1)
