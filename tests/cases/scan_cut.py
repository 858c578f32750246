#!/usr/bin/env python3
"""Netlist copy with the SI pin of the middle flop of chain 0 tied low."""
import csv
import re
import sys

netlist, order, cut = sys.argv[1:4]
flops = [row["flop"].replace("\\", "") for row in csv.DictReader(open(order), delimiter="\t") if row["chain"] == "0"]
victim = flops[len(flops) // 2]
name = re.escape(victim if re.fullmatch(r"\w+", victim) else f"\\{victim} ")

text = open(netlist).read()
instance = re.search(rf"SDFHx1_\w+ {name}\s*\(.*?\);", text, re.S)
if not instance:
    sys.exit(f"scan_cut: {victim} is not in {netlist}")
cut_instance = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", instance.group(0))
open(cut, "w").write(text[:instance.start()] + cut_instance + text[instance.end():])
print(f"scan_cut: SI of {victim}, position {len(flops) // 2} of chain 0, tied low")
