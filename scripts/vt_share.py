#!/usr/bin/env python3
# Threshold voltage share of the standard cells
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import NetlistError, read_netlists

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Fill, tap and decap cells have no logic function and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_")


def count_module(module, known_modules):
    counts = {vt: 0 for vt in VT_NAMES}
    physical = 0
    macros = {}
    children = {}
    for cell, _ in module.instances.values():
        match = KIT_CELL.match(cell)
        if cell in known_modules:
            children[cell] = children.get(cell, 0) + 1
        elif PHYSICAL_ONLY.match(cell):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            macros[cell] = macros.get(cell, 0) + 1
    return counts, physical, macros, children


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage")
    parser.add_argument("netlists", nargs="+", help="latest netlist of each level")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    parser.add_argument("--report", help="file for the table")
    options = parser.parse_args()

    # Count each level's own cells
    for path in options.netlists:
        if not os.path.isfile(path):
            sys.exit(f"vt: netlist {path} is missing")
    try:
        modules = read_netlists(options.netlists, "vt")
    except NetlistError as error:
        sys.exit(f"vt: {error}")
    levels = {}
    for name, module in modules.items():
        levels[name] = count_module(module, modules)

    lines = [f"{'level':<12} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'SLVT %':>7}  result  not counted"]
    failed = []

    def add_row(name, counts, note):
        cells = sum(counts.values())
        percent = share(counts)
        verdict = "FAIL" if percent > options.limit else "pass"
        lines.append(f"{name:<12} {counts['R']:>7} {counts['L']:>7} {counts['SL']:>7} {cells:>7} "
                     f"{percent:>7.2f}  {verdict:<6}  {note}")
        if not cells:
            failed.append(f"{name} has no standard cells")
        elif percent > options.limit:
            failed.append(f"{name} has {percent:.2f}% SLVT cells, over {options.limit:g}%")

    for name, (counts, physical, macros, children) in levels.items():
        parts = [f"{count} {macro}" for macro, count in sorted(macros.items())]
        parts += [f"{count} {child}" for child, count in sorted(children.items())]
        parts.append(f"{physical} fill and tap")
        add_row(name, counts, ", ".join(parts))

    # Add up the hierarchy from each level that no other level instantiates
    def hierarchy(name):
        counts, _, _, children = levels[name]
        total = dict(counts)
        for child, copies in children.items():
            for vt, count in hierarchy(child).items():
                total[vt] += copies * count
        return total

    instantiated = {child for _, _, _, children in levels.values() for child in children}
    roots = [name for name in levels if name not in instantiated]
    for root in roots:
        if levels[root][3]:
            copies = ", ".join(f"{child} x{count}" for child, count in sorted(levels[root][3].items()))
            add_row("total", hierarchy(root), f"{root} with {copies}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("".join(f"{path}\n" for path in options.netlists) + text)
    if failed:
        for failure in failed:
            print(f"vt: FAIL {failure}")
        sys.exit(1)
    print(f"vt: every level and the total at or below {options.limit:g}% SLVT")


if __name__ == "__main__":
    main()
