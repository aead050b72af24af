#!/usr/bin/env python3
# Target points of the spare groups of one level

import argparse
import re
import sys

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCKS = re.compile(r"^(fakeram|fakeregfile|lpm_)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_logic(path, sizes):
    units = 1000
    centres = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                master = words[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place or SKIPPED.match(master) or BLOCKS.match(master):
                    continue
                if master not in sizes:
                    raise SystemExit(f"spare_sites: no LEF size for {master}")
                width, height = sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres.append((int(place.group(1)) / units + width / 2, int(place.group(2)) / units + height / 2))
    return centres


def read_pins(path):
    units = 1000
    pins = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if place and "USE POWER" not in statement and "USE GROUND" not in statement:
                    pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
                statement = ""
    return pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def farthest(cells, sites):
    nearest = [min(distance(cell, site) for site in sites) for cell in cells]
    index = max(range(len(cells)), key=lambda i: nearest[i])
    return index, nearest[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="released DEF of the level")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--ports", action="store_true",
                        help="count each pin as a cell, for a placed DEF whose port buffers come later")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_logic(args.def_file, read_sizes(args.lef))
    if args.ports:
        pins = read_pins(args.def_file)
        print(f"spare_sites: {len(pins)} pins counted as cells", flush=True)
        cells += pins
    if len(cells) < args.groups:
        raise SystemExit(f"spare_sites: {len(cells)} logic cells for {args.groups} groups")
    print(f"spare_sites: {len(cells)} logic cells, {args.groups} groups", flush=True)

    # add the farthest cell as a site until there are enough
    sites = [cells[0]]
    while len(sites) < args.groups:
        index, _ = farthest(cells, sites)
        sites.append(cells[index])
    _, worst = farthest(cells, sites)
    print(f"spare_sites: first sites, farthest cell {worst:.1f} um")

    # move each site to the middle of its cells' smallest diamond while the worst distance falls
    best = (worst, list(sites))
    for step in range(40):
        members = [[] for _ in sites]
        for cell in cells:
            members[min(range(len(sites)), key=lambda j: distance(cell, sites[j]))].append(cell)
        moved = []
        for site, group in zip(sites, members):
            if not group:
                moved.append(site)
                continue
            sums = [x + y for x, y in group]
            differences = [x - y for x, y in group]
            u = (min(sums) + max(sums)) / 2
            v = (min(differences) + max(differences)) / 2
            moved.append(((u + v) / 2, (u - v) / 2))
        sites = moved
        _, worst = farthest(cells, sites)
        print(f"spare_sites: step {step + 1}, farthest cell {worst:.1f} um")
        if worst < best[0] - 0.01:
            best = (worst, list(sites))
        elif step >= 5:
            break

    worst, sites = best
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/spare_sites.py from {args.def_file.split('/')[-1]}\n")
        handle.write(f"# {len(cells)} logic cells, farthest from a target {worst:.1f} um\n")
        handle.write("set spare_targets {\n")
        for x, y in sites:
            handle.write(f"  {{{x:.3f} {y:.3f}}}\n")
        handle.write("}\n")
    print(f"spare_sites: {len(sites)} targets, farthest cell {worst:.1f} um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
