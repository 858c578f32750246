#!/usr/bin/env python3
"""Netlist copy with the SI pin of the middle flop of one chain tied low."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("order")
parser.add_argument("cut")
parser.add_argument("--chain", default="0")
args = parser.parse_args()

# Flops inside a partition are named with the instance before a slash and
# sit in the partition's own netlist, so only the design's own are taken.
flops = [row["flop"].replace("\\", "") for row in csv.DictReader(open(args.order), delimiter="\t")
         if row["chain"] == args.chain and "/" not in row["flop"] and not row["flop"].startswith("scan_out[")]
if not flops:
    sys.exit(f"scan_cut: chain {args.chain} has no flops of its own in {args.order}")
victim = flops[len(flops) // 2]
name = re.escape(victim if re.fullmatch(r"\w+", victim) else f"\\{victim} ")

text = open(args.netlist).read()
instance = re.search(rf"SDFHx1_\w+ {name}\s*\(.*?\);", text, re.S)
if not instance:
    sys.exit(f"scan_cut: {victim} is not in {args.netlist}")
cut_instance = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", instance.group(0))
open(args.cut, "w").write(text[:instance.start()] + cut_instance + text[instance.end():])
print(f"scan_cut: SI of {victim}, position {len(flops) // 2} of chain {args.chain}, tied low")
