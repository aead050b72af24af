#!/usr/bin/env python3
# Comparison of a metal-only change with its start

import argparse
import collections
import re
import sys

VIA_LAYER = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"metal diff: {path} has no {name} section")
        found[name] = match.group(1)
    return found


def components(text):
    cells = {}
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise SystemExit(f"metal diff: component {name} has no place")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
    return cells


def via_layer(name):
    match = VIA_LAYER.match(name)
    if not match:
        raise SystemExit(f"metal diff: via {name} names no layer pair")
    return f"V{match.group(1)}"


def shapes(routing):
    """Wires, vias and patches of one net's routing, each as (layer, shape)."""
    found = []
    for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+)\b", routing)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        point = None
        width = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = tokens[index + 1:index + 5]
                if "RECT" == tokens[index - 1]:
                    rect = tuple(int(value) for value in values[:4])
                    found.append((layer, ("rect", point, rect)))
                    index += 6
                    continue
                close = tokens.index(")", index)
                coords = tokens[index + 1:close]
                if point is None:
                    x, y = int(coords[0]), int(coords[1])
                else:
                    x = point[0] if coords[0] == "*" else int(coords[0])
                    y = point[1] if coords[1] == "*" else int(coords[1])
                    found.append((layer, ("wire", point, (x, y), width)))
                point = (x, y)
                index = close + 1
            elif token in ("RECT", "MASK", "STYLE", "SHAPE", "TAPER", "VIRTUAL"):
                index += 1 if token in ("RECT", "TAPER", "VIRTUAL") else 2
            elif token == "TAPERRULE":
                index += 2
            elif re.fullmatch(r"\d+", token) and point is None:
                width = int(token)
                index += 1
            elif token.startswith("VIA") or token.startswith("via"):
                found.append((via_layer(token.upper()), ("via", token, point)))
                index += 1
            else:
                index += 1
    return found


def nets(text, special):
    routed = {}
    for statement in re.split(r";\s*\n", text):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        routing = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
        if special:
            routing = " ".join(part for part in re.findall(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) .*?(?=\+ [A-Z]|$)", statement, re.S))
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[:statement.find("+")] if "+" in statement else statement)))
        routed[name] = (pins, collections.Counter(shapes(routing)))
    return routed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("changed", help="DEF after the metal-only change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold", default="", help="comma-separated layers that must not change")
    args = parser.parse_args()

    print(f"metal diff: {args.start} against {args.changed}")
    start, changed = sections(args.start), sections(args.changed)
    lines = []
    faults = []

    # cells: none added, removed, moved, turned, resized or released
    cells_start, cells_changed = components(start["COMPONENTS"]), components(changed["COMPONENTS"])
    for name in sorted(set(cells_start) | set(cells_changed)):
        before, after = cells_start.get(name), cells_changed.get(name)
        if before != after:
            faults.append(f"cell {name}: {before} -> {after}")
    lines.append(f"cells {len(cells_start)} {len(cells_changed)}")

    # nets whose pins or wiring changed, and the shapes of every layer
    layer_change = collections.defaultdict(lambda: [0, 0])
    rerouted = []
    for special in (False, True):
        key = "SPECIALNETS" if special else "NETS"
        before_nets, after_nets = nets(start[key], special), nets(changed[key], special)
        for name in sorted(set(before_nets) | set(after_nets)):
            pins_before, shapes_before = before_nets.get(name, ((), collections.Counter()))
            pins_after, shapes_after = after_nets.get(name, ((), collections.Counter()))
            if shapes_before == shapes_after and pins_before == pins_after:
                continue
            added, removed = shapes_after - shapes_before, shapes_before - shapes_after
            layers = sorted({layer for layer, _ in added} | {layer for layer, _ in removed})
            kind = "special" if special else "signal"
            pins_note = "pins changed" if pins_before != pins_after else "pins kept"
            rerouted.append(f"net {kind} {name}: {pins_note}, +{sum(added.values())} -{sum(removed.values())} shapes on {' '.join(layers) or 'no layer'}")
            for (layer, _), count in added.items():
                layer_change[layer][0] += count
            for (layer, _), count in removed.items():
                layer_change[layer][1] += count
    lines.append(f"nets_changed {len(rerouted)}")
    lines.extend(rerouted)
    for layer in sorted(layer_change):
        plus, minus = layer_change[layer]
        lines.append(f"layer {layer} +{plus} -{minus} shapes")
    held = [layer for layer in args.hold.split(",") if layer]
    for layer in held:
        if layer in layer_change:
            faults.append(f"held layer {layer} changed: +{layer_change[layer][0]} -{layer_change[layer][1]} shapes")
    lines.append("layers_changed " + " ".join(sorted(layer_change)))
    lines.append("layers_held " + " ".join(layer for layer in held if layer not in layer_change))
    lines.extend(f"fault {fault}" for fault in faults)
    lines.append(f"result {'fail' if faults else 'pass'}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("net "):
            print(f"metal diff: {line}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
