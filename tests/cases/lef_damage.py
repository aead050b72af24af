#!/usr/bin/env python3
# Damaged copy of a LEF abstract

import argparse
import re
import sys


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Copy an abstract with one pin moved and a smaller SIZE.")
    parser.add_argument("lef", help="abstract to copy")
    parser.add_argument("--out", required=True, help="damaged copy")
    parser.add_argument("--pin", required=True, help="pin whose shapes move")
    parser.add_argument("--shift", type=float, default=0.288, help="move of the pin along y, um")
    parser.add_argument("--shrink", type=float, default=0.864, help="cut from the SIZE height, um")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # Move every rectangle of the pin
    moved = 0
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif words[:2] == ["END", args.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {number(x1)} {number(y1 + args.shift)} {number(x2)} {number(y2 + args.shift)} ;"
            moved += 1

    # Shrink the outline
    shrunk = 0
    for index, line in enumerate(lines):
        found = re.match(r"^(\s*)SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if found:
            indent, width, height = found.groups()
            lines[index] = f"{indent}SIZE {width} BY {number(float(height) - args.shrink)} ;"
            shrunk += 1

    if moved == 0 or shrunk != 1:
        print(f"lef_damage: moved {moved} rectangles of {args.pin} and changed {shrunk} SIZE lines")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lef_damage: {args.pin} moved by {args.shift:g} um, SIZE {args.shrink:g} um lower, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
