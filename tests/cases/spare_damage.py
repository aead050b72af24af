#!/usr/bin/env python3
# Damaged copy of a DEF with spare cells, for the spare check's own test

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--remove-group", type=int, help="take out every cell of this group")
    parser.add_argument("--float", help="INSTANCE/PIN of a spare input to take off its net")
    parser.add_argument("--swap-tie", help="tie cell whose master changes to the other value")
    parser.add_argument("--move-groups", type=float, help="place every spare cell at this x and y, um")
    args = parser.parse_args()

    removed = set()
    group = f"spare_g{args.remove_group:02d}_" if args.remove_group is not None else None
    float_inst, float_pin = args.float.split("/") if args.float else (None, None)
    changes = {"removed": 0, "floated": 0, "swapped": 0, "moved": 0}
    section = None
    out = []
    units = 1000
    with open(args.def_in) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            if section == "COMPONENTS" and line.lstrip().startswith("- "):
                name = line.split()[1]
                if group and name.startswith(group):
                    removed.add(name)
                    changes["removed"] += 1
                    continue
                if args.swap_tie and name == args.swap_tie:
                    swapped = re.sub(r"TIE(HI|LO)x1", lambda m: "TIELOx1" if m.group(1) == "HI" else "TIEHIx1", line, count=1)
                    changes["swapped"] += swapped != line
                    line = swapped
                if args.move_groups is not None and name.startswith("spare_g"):
                    spot = int(args.move_groups * units)
                    line = re.sub(r"\( -?\d+ -?\d+ \)", f"( {spot} {spot} )", line, count=1)
                    changes["moved"] += 1
            if section == "NETS":
                for name in removed:
                    line = line.replace(f"( {name} ", "( REMOVED ")
                line = re.sub(r"\( REMOVED \S+ \) ?", "", line)
                if float_inst and f"( {float_inst} {float_pin} )" in line:
                    line = line.replace(f"( {float_inst} {float_pin} )", "")
                    changes["floated"] += 1
            out.append(line)
    with open(args.def_out, "w") as handle:
        handle.write("".join(out))
    print(f"spare_damage: {changes} into {args.def_out}")
    wanted = {"removed": group, "floated": float_inst, "swapped": args.swap_tie, "moved": args.move_groups}
    for key, value in wanted.items():
        if value is not None and not changes[key]:
            raise SystemExit(f"spare_damage: nothing {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
