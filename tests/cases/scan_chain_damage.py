#!/usr/bin/env python3
# Damaged copy of a scan netlist
import argparse
import re

SCAN_FLOP = re.compile(r"^ (SDF[HL]x\d+_ASAP7_75t_\w+) (\S+) +\(", re.M)

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan flop damaged")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--damage", choices=["cut", "hold"], required=True,
                    help="cut: tie the flop's scan input high; hold: tie its scan enable low")
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()

# Take the middle scan flop in file order
flops = list(SCAN_FLOP.finditer(text))
if not flops:
    raise SystemExit(f"no scan flop in {options.netlist}")
flop = flops[len(flops) // 2]
end = text.index(";", flop.end())
statement = text[flop.start():end]

# Rewire one pin of it
pin, value = ("SI", "1'b1") if options.damage == "cut" else ("SE", "1'b0")
damaged, count = re.subn(r"\.%s\([^)]*\)" % pin, f".{pin}({value})", statement)
if count != 1:
    raise SystemExit(f"{flop.group(2)} has no {pin} connection")
with open(options.copy, "w") as handle:
    handle.write(text[:flop.start()] + damaged + text[end:])
print(f"scan damage: {flop.group(2)} ({flop.group(1)}) {pin} tied to {value} in {options.copy}")
