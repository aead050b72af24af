#!/usr/bin/env python3
# Static IR drop of the levels added per rail
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
DROP_ITEM = re.compile(r"^drop/(\w+)$")
DROP_TEXT = re.compile(r"^\s*([0-9.]+) %")


def read_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_total: FAIL, cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise SystemExit(f"ir_total: FAIL, {path} holds no finished ir check")
    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise SystemExit(f"ir_total: FAIL, unread drop in {path}: {item.get('text')}")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise SystemExit(f"ir_total: FAIL, no drop per rail in {path}")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report of the top's sign-off run")
    parser.add_argument("--partition", action="append", required=True, help="report of a partition's run")
    parser.add_argument("--out")
    args = parser.parse_args()

    top_name, top = read_drops(args.top)
    print(f"ir_total: {top_name}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(top.items())))
    lines = [f"top {top_name} {args.top}"]
    partitions = []
    for path in args.partition:
        name, drops = read_drops(path)
        print(f"ir_total: {name}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops.items())))
        lines.append(f"partition {name} {path}")
        partitions.append((name, drops))

    # Add the worst partition's own drop to the top's on each rail
    failures = 0
    for net in sorted(top):
        worst_name, worst = None, None
        for name, drops in partitions:
            if net not in drops:
                raise SystemExit(f"ir_total: FAIL, {name} has no drop on {net}")
            if worst is None or drops[net] > worst:
                worst_name, worst = name, drops[net]
        total = top[net] + worst
        passed = total <= LIMIT_PCT
        failures += not passed
        line = (f"{'PASS' if passed else 'FAIL'} {net}: {total:.3f}% = top {top[net]:.3f}% + "
                f"{worst_name} {worst:.3f}%, limit {LIMIT_PCT}%")
        print(f"ir_total: {line}")
        lines.append(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
