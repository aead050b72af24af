#!/usr/bin/env python3
# Manifest of a speed grade: the 1.3 copy's manifest with a clock at the grade's period

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest", help="manifest of the 1.3 copy")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="clock port and its period in ns")
    parser.add_argument("--sdc", help="functional constraints of the grade, for the flow's entry")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.manifest) as handle:
        manifest = json.load(handle)

    # set each named clock's period and target
    clocks = {clock["port"]: clock for clock in manifest["clocks"]}
    for item in args.period:
        port, _, value = item.partition("=")
        if port not in clocks:
            raise SystemExit(f"grade_manifest: {args.manifest} has no clock {port}")
        clocks[port]["period_ns"] = float(value)
        clocks[port]["target_ns"] = float(value)

    # name the grade's own constraints
    if args.sdc:
        manifest["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    periods = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in manifest["clocks"])
    print(f"grade: manifest {args.out}, {periods}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
