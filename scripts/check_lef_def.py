#!/usr/bin/env python3
# LEF abstract against the final DEF

import argparse
import re
import sys

METAL = re.compile(r"^M\d+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


# LEF reading

class LefStream:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for token in line.split("#", 1)[0].split():
                    self.tokens.append((number, token))
        self.index = 0

    def done(self):
        return self.index >= len(self.tokens)

    def fail(self, message):
        number = self.tokens[min(self.index, len(self.tokens)) - 1][0] if self.tokens else 0
        raise ParseError(f"{self.path}:{number}: {message}")

    def next(self):
        if self.done():
            self.fail("unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1][1]

    def peek(self):
        return None if self.done() else self.tokens[self.index][1]

    def expect(self, word):
        found = self.next()
        if found != word:
            self.fail(f"expected {word}, found {found}")

    def statement(self):
        fields = []
        while True:
            word = self.next()
            if word == ";":
                return fields
            if word.endswith(";"):
                fields.append(word[:-1])
                return fields
            fields.append(word)

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"not a number: {text}")


def read_lef_shapes(stream, shapes):
    layer = None
    while True:
        word = stream.next()
        if word == "END":
            return
        fields = stream.statement()
        if word == "LAYER":
            if not fields:
                stream.fail("LAYER without a name")
            layer = fields[0]
        elif word == "RECT":
            if fields[:1] == ["MASK"]:
                fields = fields[2:]
            if layer is None or len(fields) != 4:
                stream.fail("RECT needs a layer and four coordinates")
            shapes.setdefault(layer, []).append(tuple(stream.number(value) for value in fields))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            stream.fail(f"{word} shapes are not read by this check")


def read_lef_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    while True:
        word = stream.next()
        if word == "END":
            stream.expect(name)
            return pin
        if word == "PORT":
            read_lef_shapes(stream, pin["shapes"])
        elif word == "DIRECTION":
            pin["direction"] = " ".join(stream.statement())
        elif word == "USE":
            pin["use"] = stream.statement()[0]
        elif word in ("SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or word.startswith("ANTENNA"):
            stream.statement()
        else:
            stream.fail(f"unknown pin statement {word}")


def read_lef_macro(stream, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
    while True:
        word = stream.next()
        if word == "END":
            stream.expect(name)
            return macro
        if word == "PIN":
            pin_name = stream.next()
            macro["pins"][pin_name] = read_lef_pin(stream, pin_name)
        elif word == "OBS":
            read_lef_shapes(stream, macro["obs"])
        elif word == "SIZE":
            fields = stream.statement()
            if len(fields) != 3 or fields[1] != "BY":
                stream.fail("SIZE must read W BY H")
            macro["size"] = (stream.number(fields[0]), stream.number(fields[2]))
        elif word == "ORIGIN":
            fields = stream.statement()
            if len(fields) != 2:
                stream.fail("ORIGIN must give x and y")
            macro["origin"] = (stream.number(fields[0]), stream.number(fields[1]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
            stream.statement()
        else:
            stream.fail(f"unknown macro statement {word}")


def read_lef(path):
    stream = LefStream(path)
    macros = {}
    while not stream.done():
        word = stream.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            stream.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while stream.peek() != "END":
                stream.statement()
            stream.expect("END")
            stream.expect(word)
        elif word == "MACRO":
            name = stream.next()
            macros[name] = read_lef_macro(stream, name)
        elif word == "END":
            stream.expect("LIBRARY")
            if not stream.done():
                stream.fail("text after END LIBRARY")
        else:
            stream.fail(f"unknown statement {word}")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return macros


# DEF reading

DEF_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}


def def_statements(path):
    """Statements of a DEF file as (section, first line, tokens), without the semicolon"""
    section = None
    tokens = []
    start = 0
    closing = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in line.split():
                if closing:
                    closing = False
                    if token == "DESIGN" and section is None:
                        return
                    if token != section:
                        raise ParseError(f"{path}:{number}: END {token} inside {section or 'the header'}")
                    section = None
                    continue
                if not tokens:
                    start = number
                    if token == "END":
                        closing = True
                        continue
                    if token == "PROPERTYDEFINITIONS" and section is None:
                        section = token
                        continue
                ends = token.endswith(";")
                if ends:
                    token = token[:-1]
                if token:
                    tokens.append(token)
                if not ends:
                    continue
                if section is None and len(tokens) == 2 and tokens[0] in DEF_SECTIONS:
                    section = tokens[0]
                elif tokens:
                    yield section, start, tokens
                tokens = []
    raise ParseError(f"{path}: no END DESIGN")


def point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise ParseError(f"{where}: expected ( at {tokens[index]}")
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    if len(values) not in (2, 3):
        raise ParseError(f"{where}: a point needs two coordinates")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError(f"{where}: * without a previous point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), index + 1


def orient_rect(rect, orient, location):
    x1, y1, x2, y2 = rect
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in transforms:
        raise ParseError(f"unknown orientation {orient}")
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    return (min(ax, bx) + location[0], min(ay, by) + location[1],
            max(ax, bx) + location[0], max(ay, by) + location[1])


def read_def_pin(tokens, where):
    pin = {"name": tokens[1], "net": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"{where}: unexpected {tokens[index]} in pin {pin['name']}")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "location": None, "orient": "N"}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "location": None, "orient": "N"}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = point(tokens, index, None, where)
            second, index = point(tokens, index, first, where)
            port["shapes"].append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                           max(first[0], second[0]), max(first[1], second[1]))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ParseError(f"{where}: {key} before any shape of pin {pin['name']}")
            port["location"], index = point(tokens, index, None, where)
            port["orient"] = tokens[index]
            index += 1
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"{where}: pin {pin['name']} has {key}, which this check does not read")
    pin["shapes"] = {}
    for port in pin["ports"]:
        if port["location"] is None:
            raise ParseError(f"{where}: pin {pin['name']} has a port that is not placed")
        for layer, rect in port["shapes"]:
            pin["shapes"].setdefault(layer, []).append(orient_rect(rect, port["orient"], port["location"]))
    return pin


def add_wire(shapes, layer, start, end, width):
    if start[0] != end[0] and start[1] != end[1]:
        raise ParseError(f"diagonal wire on {layer} from {start} to {end}")
    half = width // 2
    if start[0] == end[0] and start[1] == end[1]:
        return
    if start[0] == end[0]:
        rect = (start[0] - half, min(start[1], end[1]), start[0] + width - half, max(start[1], end[1]))
    else:
        rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + width - half)
    shapes.setdefault(layer, []).append(rect)


def read_routing(tokens, where, special):
    """Net name, use and the wire shapes by layer of one NETS or SPECIALNETS statement

    Special wires keep their width and flush ends. Regular wires are kept as centre lines,
    since their widths live in the technology LEF.
    """
    shapes = {}
    use = "SIGNAL"
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        while tokens[index] != ")":
            index += 1
        index += 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"{where}: unexpected {tokens[index]} in net {tokens[1]}")
        key = tokens[index + 1]
        index += 2
        if key == "USE":
            use = tokens[index]
            index += 1
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_path(tokens, index, where, special, shapes)
        elif key == "RECT" and special:
            layer = tokens[index]
            index += 1
            while tokens[index] == "MASK":
                index += 2
            first, index = point(tokens, index, None, where)
            second, index = point(tokens, index, first, where)
            shapes.setdefault(layer, []).append((min(first[0], second[0]), min(first[1], second[1]),
                                                 max(first[0], second[0]), max(first[1], second[1])))
        elif key in ("POLYGON", "VIA"):
            raise ParseError(f"{where}: net {tokens[1]} has {key} shapes, which this check does not read")
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return tokens[1], use, shapes


def read_path(tokens, index, where, special, shapes):
    layer = None
    width = 0
    previous = None
    after_via = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index
        if layer is None or token == "NEW":
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            previous = None
            after_via = False
            continue
        if token == "(":
            if after_via:
                raise ParseError(f"{where}: a wire continues after a via on {layer}, whose layer this check cannot follow")
            current, index = point(tokens, index, previous, where)
            if previous is not None:
                add_wire(shapes, layer, previous, current, width)
            elif not special:
                shapes.setdefault(layer, []).append((current[0], current[1], current[0], current[1]))
            previous = current
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                raise ParseError(f"{where}: bad RECT in a path on {layer}")
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            shapes.setdefault(layer, []).append((previous[0] + dx1, previous[1] + dy1,
                                                 previous[0] + dx2, previous[1] + dy2))
            index += 7
        elif token == "VIRTUAL":
            previous, index = point(tokens, index + 1, previous, where)
        elif token == "MASK":
            index += 2
        elif token == "DO":
            index += 7
        elif token in ORIENTS and after_via:
            index += 1
        else:
            after_via = True
            index += 1
    return index


def read_def(path, routing=True, blocks=()):
    layout = {"design": None, "dbu": None, "die": None, "pins": [], "special": {}, "layers": {}, "blocks": []}
    for section, line, tokens in def_statements(path):
        where = f"{path}:{line}"
        try:
            if section is None:
                if tokens[0] == "DESIGN":
                    layout["design"] = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    corners = []
                    index = 1
                    while index < len(tokens):
                        corner, index = point(tokens, index, None, where)
                        corners.append(corner)
                    if len(corners) != 2:
                        raise ParseError(f"{where}: DIEAREA is not a rectangle")
                    (x1, y1), (x2, y2) = corners
                    layout["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif section == "PINS" and tokens[0] == "-":
                layout["pins"].append(read_def_pin(tokens, where))
            elif section == "COMPONENTS" and tokens[0] == "-" and tokens[2] in blocks:
                index = 3
                while index < len(tokens) and tokens[index + 1:index + 2] not in (["PLACED"], ["FIXED"]):
                    index += 1
                if index >= len(tokens):
                    raise ParseError(f"{where}: block {tokens[1]} is not placed")
                location, index = point(tokens, index + 2, None, where)
                layout["blocks"].append((tokens[1], tokens[2], location, tokens[index]))
            elif routing and section in ("SPECIALNETS", "NETS") and tokens[0] == "-":
                name, use, shapes = read_routing(tokens, where, section == "SPECIALNETS")
                if section == "SPECIALNETS":
                    entry = layout["special"].setdefault(name, {"use": use, "shapes": {}})
                    for layer, rects in shapes.items():
                        entry["shapes"].setdefault(layer, []).extend(rects)
                for layer, rects in shapes.items():
                    layout["layers"].setdefault(layer, []).extend(rects)
        except (IndexError, ValueError) as error:
            raise ParseError(f"{where}: cannot read the statement ({error})")
    for key in ("design", "dbu", "die"):
        if layout[key] is None:
            raise ParseError(f"{path}: no {key.upper()}")
    x0, y0 = layout["die"][:2]
    if (x0, y0) != (0, 0):
        shift = lambda rect: (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0)
        for pin in layout["pins"]:
            pin["shapes"] = {layer: [shift(rect) for rect in rects] for layer, rects in pin["shapes"].items()}
        for entry in layout["special"].values():
            entry["shapes"] = {layer: [shift(rect) for rect in rects] for layer, rects in entry["shapes"].items()}
        layout["layers"] = {layer: [shift(rect) for rect in rects] for layer, rects in layout["layers"].items()}
        layout["blocks"] = [(name, master, (x - x0, y - y0), orient) for name, master, (x, y), orient in layout["blocks"]]
    for pin in layout["pins"]:
        for layer, rects in pin["shapes"].items():
            layout["layers"].setdefault(layer, []).extend(rects)
    return layout


# Geometry

def covered(rect, cover):
    """Whether the closed rectangle lies inside the union of the cover's closed rectangles"""
    x1, y1, x2, y2 = rect
    for c in cover:
        if c[0] <= x1 and c[1] <= y1 and c[2] >= x2 and c[3] >= y2:
            return True
    near = [c for c in cover if c[0] <= x2 and c[2] >= x1 and c[1] <= y2 and c[3] >= y1]
    if x1 == x2 or y1 == y2:
        vertical = x1 == x2
        low, high = (y1, y2) if vertical else (x1, x2)
        spans = sorted((c[1], c[3]) if vertical else (c[0], c[2]) for c in near
                       if (c[0] <= x1 <= c[2] if vertical else c[1] <= y1 <= c[3]))
        reach = low
        for start, end in spans:
            if start > reach:
                return False
            reach = max(reach, end)
            if reach >= high:
                return True
        return reach >= high
    xs = sorted({x1, x2} | {min(max(c[0], x1), x2) for c in near} | {min(max(c[2], x1), x2) for c in near})
    ys = sorted({y1, y2} | {min(max(c[1], y1), y2) for c in near} | {min(max(c[3], y1), y2) for c in near})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(c[0] <= cx <= c[2] and c[1] <= cy <= c[3] for c in near):
                return False
    return True


def to_dbu(rect, dbu, origin):
    return tuple(round((value + origin[index % 2]) * dbu) for index, value in enumerate(rect))


def microns(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def show(rect, dbu):
    return "(" + " ".join(microns(value, dbu) for value in rect) + ")"


# Checks

def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with the DEF it was written from.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--block", action="append", default=[], help="LEF of a block placed in the DEF")
    parser.add_argument("--supply-layer", default="M7", help="layer of the supply straps")
    args = parser.parse_args()

    failed = 0
    items = 0

    def report(ok, item, detail=""):
        nonlocal failed, items
        items += 1
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {item}" + (f": {detail}" if detail else ""))

    try:
        print(f"lef_check: reading {args.lef}", flush=True)
        macros = read_lef(args.lef)
        block_macros = {}
        for path in args.block:
            print(f"lef_check: reading {path}", flush=True)
            block_macros.update(read_lef(path))
        print(f"lef_check: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, blocks=set(block_macros))
    except (OSError, ParseError) as error:
        print(f"FAIL parse: {error}")
        print("lef_check: cannot read the inputs")
        return 2

    dbu = layout["dbu"]
    design = layout["design"]

    # Match the macro to the design
    report(list(macros) == [design], f"macro {design}",
           "" if list(macros) == [design] else f"the LEF holds {', '.join(macros)}")
    macro = macros.get(design) or next(iter(macros.values()))
    origin = macro["origin"]

    # Compare the outline with the die
    die = layout["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] is None:
        report(False, "size", "the LEF has no SIZE")
    else:
        size = tuple(round(value * dbu) for value in macro["size"])
        report(size == die_size, "size",
               f"LEF {microns(size[0], dbu)} x {microns(size[1], dbu)} um, "
               f"DEF die {microns(die_size[0], dbu)} x {microns(die_size[1], dbu)} um")

    # Compare every pin
    lef_pins = macro["pins"]
    for pin in layout["pins"]:
        name = pin["name"]
        if name not in lef_pins:
            report(False, f"pin {name}", "not in the LEF")
            continue
        lef_pin = lef_pins[name]
        problems = []
        if lef_pin["direction"] != pin["direction"]:
            problems.append(f"direction {lef_pin['direction']} in the LEF, {pin['direction']} in the DEF")
        if lef_pin["use"] != pin["use"]:
            problems.append(f"use {lef_pin['use']} in the LEF, {pin['use']} in the DEF")
        lef_shapes = {layer: sorted(to_dbu(rect, dbu, origin) for rect in rects)
                      for layer, rects in lef_pin["shapes"].items()}
        def_shapes = {layer: sorted(rects) for layer, rects in pin["shapes"].items()}
        if sorted(lef_shapes) != sorted(def_shapes):
            problems.append(f"layers {' '.join(sorted(lef_shapes))} in the LEF, {' '.join(sorted(def_shapes))} in the DEF")
        else:
            for layer in sorted(def_shapes):
                if lef_shapes[layer] != def_shapes[layer]:
                    lef_only = [rect for rect in lef_shapes[layer] if rect not in def_shapes[layer]]
                    def_only = [rect for rect in def_shapes[layer] if rect not in lef_shapes[layer]]
                    problems.append(f"{layer} rect {show(lef_only[0], dbu) if lef_only else 'none'} in the LEF, "
                                    f"{show(def_only[0], dbu) if def_only else 'none'} in the DEF")
        if problems:
            report(False, f"pin {name}", "; ".join(problems))
        else:
            shapes = sum(len(rects) for rects in def_shapes.values())
            report(True, f"pin {name}", f"{pin['direction']} on {' '.join(sorted(def_shapes))}"
                   + (f", {shapes} shapes" if shapes > 1 else ""))
    def_names = {pin["name"] for pin in layout["pins"]}
    for name in lef_pins:
        if name not in def_names:
            report(False, f"pin {name}", "in the LEF but not in the DEF")

    # Compare the supply pins with the straps
    supplies = {name: entry for name, entry in layout["special"].items() if entry["use"] in ("POWER", "GROUND")}
    if not supplies:
        report(False, "supply", "the DEF has no power or ground special net")
    layer = args.supply_layer
    for name, entry in sorted(supplies.items()):
        straps = set(entry["shapes"].get(layer, []))
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            report(False, f"supply {name}", "no such pin in the LEF")
            continue
        shapes = {to_dbu(rect, dbu, origin) for rect in lef_pin["shapes"].get(layer, [])}
        problems = []
        if lef_pin["use"] != entry["use"]:
            problems.append(f"use {lef_pin['use']} in the LEF, {entry['use']} in the DEF")
        if not straps:
            problems.append(f"the DEF has no {layer} straps")
        if shapes != straps:
            problems.append(f"{len(shapes)} {layer} shapes in the LEF, {len(straps)} straps in the DEF, "
                            f"{len(shapes - straps)} and {len(straps - shapes)} unmatched")
        report(not problems, f"supply {name}", "; ".join(problems) if problems
               else f"USE {entry['use']}, {len(straps)} {layer} straps")

    # Check that obstructions cover the metal of the layout and of its blocks
    cover = {}
    for source in (macro["obs"],) + tuple(pin["shapes"] for pin in lef_pins.values()):
        for name, rects in source.items():
            cover.setdefault(name, []).extend(to_dbu(rect, dbu, origin) for rect in rects)
    obstructed = {name for name, rects in macro["obs"].items() if rects}
    needed = {name: list(rects) for name, rects in layout["layers"].items() if METAL.match(name)}
    for instance, master, location, orient in layout["blocks"]:
        block = block_macros[master]
        width, height = (round(value * dbu) for value in block["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        footprint = (location[0], location[1], location[0] + width, location[1] + height)
        block_layers = set(block["obs"]) | {name for pin in block["pins"].values() for name in pin["shapes"]}
        for name in block_layers:
            if METAL.match(name):
                needed.setdefault(name, []).append(footprint)
    for name in sorted(needed, key=lambda text: int(text[1:])):
        rects = needed[name]
        if name not in obstructed:
            report(False, f"obstruction {name}", "the LEF has no obstruction on this layer")
            continue
        outside = [rect for rect in rects if not covered(rect, cover[name])]
        report(not outside, f"obstruction {name}",
               f"{len(outside)} of {len(rects)} shapes outside, first {show(outside[0], dbu)}" if outside
               else f"covers {len(rects)} shapes")

    print(f"lef_check: {items} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
