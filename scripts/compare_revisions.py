#!/usr/bin/env python3
# Comparison of the top's revisions
import argparse
import re
import sys
import time

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
QUOTED = re.compile(r'"[^"]*"|\S+')

# Sections whose content no item needs
SKIPPED_SECTIONS = ("NETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "SCANCHAINS", "SLOTS", "STYLES", "PINPROPERTIES")
SIMPLE_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                     "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE")

PARTITION_OR_SRAM = re.compile(r"^(lpm_class|lpm_update|fakeram7_\w+)$")


class DefError(Exception):
    pass


# Orientations as OpenDB applies them to a point around its origin
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}


def transform(orient, x, y):
    if orient not in TRANSFORMS:
        raise DefError(f"unknown orientation {orient}")
    return TRANSFORMS[orient](x, y)


def place_rect(rect, orient, x, y):
    ax, ay = transform(orient, rect[0], rect[1])
    bx, by = transform(orient, rect[2], rect[3])
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def microns(value, units):
    return f"{value / units:.3f}"


def point_text(x, y, units):
    return f"({microns(x, units)} {microns(y, units)})"


def rect_text(rect, units):
    return f"{point_text(rect[0], rect[1], units)}-{point_text(rect[2], rect[3], units)}"


# Read sites and cell sizes from LEF
class Library:
    def __init__(self):
        self.sites = {}
        self.masters = {}
        self.files = 0


def read_lef(path, library):
    kind = None
    name = None
    skip_to = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            words = QUOTED.findall(line) if '"' in line else line.split()
            if not words:
                continue
            if skip_to is not None:
                if words[:2] == ["END", skip_to]:
                    skip_to = None
                continue
            if kind is None:
                if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                    kind, name = words[0], words[1]
                elif words[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY") and len(words) >= 2:
                    skip_to = words[1]
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip_to = words[0]
                continue
            if words[:2] == ["END", name]:
                kind = None
                continue
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise DefError(f"{path}:{number}: cannot read SIZE of {name}")
                table = library.masters if kind == "MACRO" else library.sites
                table.setdefault(name, (float(words[1]), float(words[3])))
    if kind is not None:
        raise DefError(f"{path}: {kind} {name} has no END")
    library.files += 1


# Read a DEF statement by statement
class Reader:
    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.buffer = []
        self.line_number = 0

    def where(self):
        return f"{self.path}:{self.line_number}"

    def fail(self, message):
        raise DefError(f"{self.where()}: {message}")

    def _fill(self):
        while not self.buffer:
            line = self.handle.readline()
            if not line:
                return False
            self.line_number += 1
            if "#" in line:
                line = re.sub(r'(^|\s)#.*$', "", line)
            words = QUOTED.findall(line) if '"' in line else line.split()
            words.reverse()
            self.buffer = words
        return True

    def token(self):
        if not self.buffer and not self._fill():
            self.fail("file ends inside a statement")
        return self.buffer.pop()

    def peek(self):
        if not self.buffer and not self._fill():
            self.fail("file ends inside a statement")
        return self.buffer[-1]

    def at_end(self):
        return not self.buffer and not self._fill()

    def statement(self):
        words = []
        while True:
            if not self.buffer and not self._fill():
                self.fail("file ends inside a statement")
            word = self.buffer.pop()
            if word == ";":
                return words
            words.append(word)

    def skip_section(self, name):
        while self.buffer:
            if self.buffer.pop() == "END" and self.buffer and self.buffer[-1] == name:
                self.buffer.pop()
                return
        for line in self.handle:
            self.line_number += 1
            words = line.split()
            if words[:2] == ["END", name]:
                self.buffer = list(reversed(words[2:]))
                return
        self.fail(f"section {name} has no END")


def section_ended(reader, name):
    if reader.peek() != "END":
        return False
    reader.token()
    if reader.token() != name:
        reader.fail(f"section {name} ends with another name")
    return True


def integer(words, index, reader):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        reader.fail(f"expected a number, found {words[index] if index < len(words) else 'end of statement'}")


def read_point(words, index, reader, previous=None):
    if index + 3 > len(words) or words[index] != "(":
        reader.fail(f"expected a point, found {' '.join(words[index:index + 4])}")
    values = []
    position = index + 1
    while position < len(words) and words[position] != ")":
        values.append(words[position])
        position += 1
    if position >= len(words) or len(values) not in (2, 3):
        reader.fail(f"cannot read point {' '.join(words[index:position + 1])}")
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None or axis > 1:
                reader.fail("'*' without a previous point")
            coordinates.append(previous[axis])
        else:
            try:
                coordinates.append(int(float(value)))
            except ValueError:
                reader.fail(f"cannot read point {' '.join(words[index:position + 1])}")
    extension = coordinates[2] if len(coordinates) == 3 else None
    return (coordinates[0], coordinates[1]), extension, position + 1


def option_end(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.vias = {}
        self.strap_count = 0
        self.straps_north = []
        self.has_specialnets = False
        self.skipped = []


def read_die(words, reader):
    points = []
    index = 0
    while index < len(words):
        point, _, index = read_point(words, index, reader)
        points.append(point)
    if len(points) < 2:
        reader.fail("DIEAREA needs two points")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(points) > 2 and sorted(set(points)) != sorted({(box[0], box[1]), (box[0], box[3]),
                                                          (box[2], box[1]), (box[2], box[3])}):
        reader.fail("DIEAREA is not a rectangle")
    return box


def read_row(words, reader):
    if len(words) < 5:
        reader.fail("short ROW statement")
    row = {"name": words[0], "site": words[1], "x": integer(words, 2, reader),
           "y": integer(words, 3, reader), "orient": words[4], "columns": 1, "lines": 1,
           "step_x": 0, "step_y": 0}
    if row["orient"] not in ORIENTATIONS:
        reader.fail(f"row {row['name']} has orientation {row['orient']}")
    if len(words) > 5 and words[5] == "DO":
        row["columns"] = integer(words, 6, reader)
        if words[7] != "BY":
            reader.fail(f"cannot read row {row['name']}")
        row["lines"] = integer(words, 8, reader)
        if len(words) > 9 and words[9] == "STEP":
            row["step_x"] = integer(words, 10, reader)
            row["step_y"] = integer(words, 11, reader)
    return row


def read_vias(design, reader, count):
    found = 0
    while True:
        if section_ended(reader, "VIAS"):
            break
        words = reader.statement()
        if not words or words[0] != "-":
            reader.fail(f"expected a via, found {' '.join(words[:3])}")
        found += 1
        name = words[1]
        rects = []
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                reader.fail(f"via {name}: unexpected {words[index]}")
            keyword = words[index + 1]
            end = option_end(words, index + 2)
            values = words[index + 2:end]
            if keyword == "RECT":
                layer = values[0]
                position = 1
                if values[1:2] == ["+"]:
                    reader.fail(f"via {name}: masked rectangles are not read")
                first, _, position = read_point(values, position, reader)
                second, _, position = read_point(values, position, reader)
                rects.append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                      max(first[0], second[0]), max(first[1], second[1]))))
            elif keyword == "POLYGON":
                layer = values[0]
                position = 1
                points = []
                while position < len(values):
                    point, _, position = read_point(values, position, reader)
                    points.append(point)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET", "PATTERN"):
                rule[keyword] = values
            elif keyword == "MASK":
                pass
            else:
                reader.fail(f"via {name}: unknown option {keyword}")
            index = end
        if rule:
            rects.extend(rule_via_rects(name, rule, reader))
        design.vias[name] = rects
    if found != count:
        reader.fail(f"VIAS announces {count} vias and holds {found}")


def rule_via_rects(name, rule, reader):
    for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if needed not in rule:
            reader.fail(f"via {name} has VIARULE without {needed}")
    try:
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        bottom, cut, top = rule["LAYERS"]
    except ValueError:
        reader.fail(f"cannot read the rule of via {name}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    half_x, half_y = width // 2, height // 2
    return [
        (bottom, (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                  origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)),
        (cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)),
        (top, (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
               origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)),
    ]


def read_components(design, reader, count):
    found = 0
    while True:
        if section_ended(reader, "COMPONENTS"):
            break
        words = reader.statement()
        if len(words) < 3 or words[0] != "-":
            reader.fail(f"expected a component, found {' '.join(words[:3])}")
        found += 1
        status, point, orient = "UNPLACED", None, None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                reader.fail(f"component {words[1]}: unexpected {words[index]}")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                point, _, index = read_point(words, index + 2, reader)
                if index >= len(words) or words[index] not in ORIENTATIONS:
                    reader.fail(f"component {words[1]} has no orientation")
                status, orient = keyword, words[index]
                index += 1
            elif keyword in ("UNPLACED", "EEQMASTER", "GENERATE", "SOURCE", "MASKSHIFT", "HALO",
                             "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"):
                index = option_end(words, index + 2)
            else:
                reader.fail(f"component {words[1]}: unknown option {keyword}")
        design.components.append((words[1], words[2], status, point, orient))
    if found != count:
        reader.fail(f"COMPONENTS announces {count} components and holds {found}")


def read_pins(design, reader, count):
    found = 0
    while True:
        if section_ended(reader, "PINS"):
            break
        words = reader.statement()
        if len(words) < 2 or words[0] != "-":
            reader.fail(f"expected a pin, found {' '.join(words[:3])}")
        found += 1
        name = words[1]
        ports = []
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                reader.fail(f"pin {name}: unexpected {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword == "PORT":
                port = {"shapes": [], "status": None, "point": None, "orient": None}
                ports.append(port)
                continue
            if keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and port is None:
                port = {"shapes": [], "status": None, "point": None, "orient": None}
                ports.append(port)
            if keyword in ("LAYER", "POLYGON"):
                layer = words[index]
                index += 1
                while index + 1 < len(words) and words[index] == "+" and \
                        words[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    point, _, index = read_point(words, index, reader)
                    points.append(point)
                if keyword == "LAYER" and len(points) != 2 or len(points) < 2:
                    reader.fail(f"pin {name}: cannot read a shape on {layer}")
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                via = words[index]
                index += 1
                if index + 1 < len(words) and words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                point, _, index = read_point(words, index, reader)
                if via not in design.vias:
                    reader.fail(f"pin {name}: via {via} is not defined before PINS")
                for layer, rect in design.vias[via]:
                    port["shapes"].append((layer, (rect[0] + point[0], rect[1] + point[1],
                                                   rect[2] + point[0], rect[3] + point[1])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, _, index = read_point(words, index, reader)
                if index >= len(words) or words[index] not in ORIENTATIONS:
                    reader.fail(f"pin {name} has no orientation")
                port["status"], port["point"], port["orient"] = keyword, point, words[index]
                index += 1
            elif keyword in ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
                             "GROUNDSENSITIVITY", "USE") or keyword.startswith("ANTENNA"):
                index = option_end(words, index)
            else:
                reader.fail(f"pin {name}: unknown option {keyword}")
        design.pins[name] = ports
    if found != count:
        reader.fail(f"PINS announces {count} pins and holds {found}")


def via_shapes(design, via, orient, point, reader, net):
    rects = design.vias.get(via)
    if rects is None:
        reader.fail(f"net {net}: via {via} is not in the DEF's VIAS section")
    return [(layer, place_rect(rect, orient, point[0], point[1])) for layer, rect in rects]


def read_wiring(design, reader, net, words, index, shapes):
    while True:
        if index + 1 >= len(words):
            reader.fail(f"net {net}: wiring ends early")
        layer = words[index]
        try:
            width = int(words[index + 1])
        except ValueError:
            reader.fail(f"net {net}: bad wire width {words[index + 1]}")
        index += 2
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "STYLE":
                reader.fail(f"net {net}: wires with a STYLE are not read")
            index += 3
        previous = None
        previous_extension = None
        while index < len(words) and words[index] not in ("+", "NEW"):
            word = words[index]
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                point, extension, index = read_point(words, index, reader, previous)
                if previous is not None:
                    shapes.append((net, layer, wire_rect(previous, point, width, previous_extension,
                                                         extension, reader, net)))
                previous, previous_extension = point, extension
                continue
            if previous is None:
                reader.fail(f"net {net}: via {word} before any point")
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orient = words[index]
                index += 1
            columns, lines, step_x, step_y = 1, 1, 0, 0
            if index < len(words) and words[index] == "DO":
                columns = integer(words, index + 1, reader)
                lines = integer(words, index + 3, reader)
                step_x = integer(words, index + 5, reader)
                step_y = integer(words, index + 6, reader)
                index += 7
            for column in range(columns):
                for line in range(lines):
                    at = (previous[0] + column * step_x, previous[1] + line * step_y)
                    for via_layer, rect in via_shapes(design, word, orient, at, reader, net):
                        shapes.append((net, via_layer, rect))
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def wire_rect(start, end, width, start_extension, end_extension, reader, net):
    # Special wires end flush with their points unless a point gives an extension.
    half = width // 2
    (low, low_extension), (high, high_extension) = sorted(
        ((start, start_extension or 0), (end, end_extension or 0)))
    if start[0] == end[0]:
        return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
    if start[1] == end[1]:
        return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
    reader.fail(f"net {net}: diagonal wire from {start} to {end}")


def read_specialnets(design, reader, count):
    found = 0
    while True:
        if section_ended(reader, "SPECIALNETS"):
            break
        words = reader.statement()
        if len(words) < 2 or words[0] != "-":
            reader.fail(f"expected a special net, found {' '.join(words[:3])}")
        found += 1
        net = words[1]
        shapes = []
        index = 2
        while index < len(words) and words[index] == "(":
            while index < len(words) and words[index] != ")":
                index += 1
            index += 1
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                reader.fail(f"net {net}: unexpected {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("COVER", "FIXED", "ROUTED"):
                index = read_wiring(design, reader, net, words, index, shapes)
            elif keyword == "SHIELD":
                index = read_wiring(design, reader, net, words, index + 1, shapes)
            elif keyword in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if index + 1 < len(words) and words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    point, _, index = read_point(words, index, reader)
                    points.append(point)
                if len(points) < 2:
                    reader.fail(f"net {net}: cannot read a {keyword} on {layer}")
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                shapes.append((net, layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                via = words[index]
                index += 1
                if index + 1 < len(words) and words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                orient = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    point, _, index = read_point(words, index, reader)
                    for layer, rect in via_shapes(design, via, orient, point, reader, net):
                        shapes.append((net, layer, rect))
            elif keyword in ("VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN",
                             "ESTCAP", "WEIGHT", "PROPERTY"):
                index = option_end(words, index)
            else:
                reader.fail(f"net {net}: unknown option {keyword}")

        # Keep only the shapes above the die, to save memory on a routed top
        design.strap_count += len(shapes)
        design.straps_north.extend(shape for shape in shapes if shape[2][3] > design.die[3])
    if found != count:
        reader.fail(f"SPECIALNETS announces {count} nets and holds {found}")


def read_def(path):
    design = Design(path)
    try:
        reader = Reader(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    ended = False
    while not reader.at_end():
        keyword = reader.token()
        if keyword == "END":
            if reader.token() != "DESIGN":
                reader.fail("END outside a section")
            ended = True
            break
        if keyword in SIMPLE_STATEMENTS:
            reader.statement()
        elif keyword == "UNITS":
            words = reader.statement()
            if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                reader.fail("cannot read UNITS")
            design.units = integer(words, 2, reader)
        elif keyword == "DIEAREA":
            design.die = read_die(reader.statement(), reader)
        elif keyword == "ROW":
            design.rows.append(read_row(reader.statement(), reader))
        elif keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
            words = reader.statement()
            count = integer(words, 0, reader)
            if keyword == "VIAS":
                read_vias(design, reader, count)
            elif keyword == "COMPONENTS":
                read_components(design, reader, count)
            elif keyword == "PINS":
                read_pins(design, reader, count)
            else:
                if design.units is None or design.die is None:
                    reader.fail("SPECIALNETS before UNITS or DIEAREA")
                design.has_specialnets = True
                read_specialnets(design, reader, count)
        elif keyword in SKIPPED_SECTIONS:
            reader.statement()
            reader.skip_section(keyword)
            design.skipped.append(keyword)
        elif keyword == "BEGINEXT":
            reader.skip_section("ENDEXT")
            design.skipped.append(keyword)
        else:
            reader.fail(f"unknown statement {keyword}")
    if not ended:
        reader.fail("no END DESIGN")
    for needed, value in (("UNITS", design.units), ("DIEAREA", design.die)):
        if value is None:
            raise DefError(f"{path}: no {needed} statement")
    if not design.rows:
        raise DefError(f"{path}: no ROW statement, so the core is unknown")
    return design


# Place pins and rows
def pin_shapes(ports):
    shapes = []
    for port in ports:
        if port["point"] is None:
            return None
        for layer, rect in port["shapes"]:
            shapes.append((layer, place_rect(rect, port["orient"], *port["point"])))
    return sorted(shapes)


def pin_box(shapes):
    return (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
            max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))


def edge_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


def placed_pins(design):
    placed = {}
    unplaced = []
    for name, ports in design.pins.items():
        shapes = pin_shapes(ports)
        if not shapes:
            unplaced.append(name)
            continue
        box = pin_box(shapes)
        placed[name] = (shapes, box, edge_of(box, design.die))
    return placed, unplaced


def core_box(design, library):
    boxes = []
    for row in design.rows:
        if row["site"] not in library.sites:
            raise DefError(f"{design.path}: site {row['site']} of row {row['name']} is in no LEF file")
        width, height = (round(value * design.units) for value in library.sites[row["site"]])
        if row["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        columns_width = (row["columns"] - 1) * row["step_x"] + width
        lines_height = (row["lines"] - 1) * row["step_y"] + height
        boxes.append((row["x"], row["y"], row["x"] + columns_width, row["y"] + lines_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def component_box(component, library, units):
    name, master, status, point, orient = component
    width, height = (round(value * units) for value in library.masters[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (point[0], point[1], point[0] + width, point[1] + height)


# Print and keep the report
class Report:
    def __init__(self, path, shown):
        self.path = path
        self.shown = shown
        self.lines = []
        self.failed = []
        self.items = 0

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    # The printed line names the first offenders, and the report lists them all below it.
    def item(self, name, offenders, summary):
        self.items += 1
        if offenders:
            self.failed.append(name)
            listed = "; ".join(offenders[:self.shown])
            more = f"; {len(offenders) - self.shown} more" if len(offenders) > self.shown else ""
            self.say(f"FAIL {name}: {summary}: {listed}{more}")
            self.lines.extend(f"    {offender}" for offender in offenders)
        else:
            self.say(f"PASS {name}: {summary}")

    def write(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def check_side_pins(report, base, short, base_pins, short_pins, units):
    offenders = []
    names = [name for name, (_, _, edge) in base_pins.items() if edge in ("west", "east", "south")]
    for name in sorted(names):
        shapes, box, _ = base_pins[name]
        if name not in short.pins:
            offenders.append(f"{name} missing")
            continue
        if name not in short_pins:
            offenders.append(f"{name} not placed")
            continue
        short_shapes, short_box, _ = short_pins[name]
        if short_shapes == shapes:
            continue
        if [layer for layer, _ in short_shapes] != [layer for layer, _ in shapes]:
            offenders.append(f"{name} on {','.join(sorted({layer for layer, _ in short_shapes}))}, "
                             f"base {','.join(sorted({layer for layer, _ in shapes}))}")
        elif (short_box[2] - short_box[0], short_box[3] - short_box[1]) == (box[2] - box[0], box[3] - box[1]):
            offenders.append(f"{name} at {point_text(short_box[0], short_box[1], units)}, "
                             f"base {point_text(box[0], box[1], units)}")
        else:
            offenders.append(f"{name} shape {rect_text(short_box, units)}, base {rect_text(box, units)}")
    extra = [name for name, (_, _, edge) in short_pins.items()
             if edge in ("west", "east", "south") and name not in base.pins]
    offenders.extend(f"{name} only in the short revision" for name in sorted(extra))
    counts = {edge: sum(1 for _, _, pin_edge in base_pins.values() if pin_edge == edge)
              for edge in ("west", "east", "south")}
    summary = (f"{len(names)} pins ({counts['west']} west, {counts['east']} east, {counts['south']} south)"
               + (f", {len(offenders)} differ" if offenders else " at the base's coordinates, layers and shapes"))
    if not names:
        offenders.append("the base has no west, east or south pin")
    report.item("side_pins", offenders, summary)


def along_edge(pins):
    return [name for name, _ in sorted(pins, key=lambda item: (item[1][1][0] + item[1][1][2], item[0]))]


def check_north_pins(report, base, short, base_pins, short_pins, units):
    offenders = []
    north = {name: pin for name, pin in base_pins.items() if pin[2] == "north"}
    top = short.die[3]
    for name in sorted(north):
        shapes, box, _ = north[name]
        if name not in short_pins:
            offenders.append(f"{name} {'not placed' if name in short.pins else 'missing'}")
            continue
        short_shapes, short_box, _ = short_pins[name]
        if [layer for layer, _ in short_shapes] != [layer for layer, _ in shapes]:
            offenders.append(f"{name} on {','.join(sorted({layer for layer, _ in short_shapes}))}, "
                             f"base {','.join(sorted({layer for layer, _ in shapes}))}")
            continue
        if [(rect[0], rect[2]) for _, rect in short_shapes] != [(rect[0], rect[2]) for _, rect in shapes]:
            offenders.append(f"{name} x {microns(short_box[0], units)} to {microns(short_box[2], units)}, "
                             f"base {microns(box[0], units)} to {microns(box[2], units)}")
            continue
        if [rect[3] - rect[1] for _, rect in short_shapes] != [rect[3] - rect[1] for _, rect in shapes]:
            offenders.append(f"{name} depth {microns(short_box[3] - short_box[1], units)}, "
                             f"base {microns(box[3] - box[1], units)}")
            continue
        if short_box[3] != top:
            offenders.append(f"{name} top at y {microns(short_box[3], units)}, north edge at {microns(top, units)}")

    # Compare the order along the edge
    base_order = along_edge(north.items())
    short_order = along_edge([(name, pin) for name, pin in short_pins.items() if pin[2] == "north"])
    if base_order != short_order:
        position = next((index for index, (first, second) in enumerate(zip(base_order, short_order))
                         if first != second), min(len(base_order), len(short_order)))
        found = short_order[position] if position < len(short_order) else "end of edge"
        expected = base_order[position] if position < len(base_order) else "end of edge"
        offenders.append(f"order differs at position {position + 1} from the west: {found}, base {expected}")
    summary = (f"{len(north)} pins" + (f", {plural(len(offenders), 'fault')}" if offenders else
               f" at the base's x, layers and order, on the north edge at y {microns(top, units)}"))
    if not north:
        offenders.append("the base has no north pin")
    report.item("north_pins", offenders, summary)


def check_placement(report, base, short, units):
    def blocks(design):
        return {component[0]: component for component in design.components
                if PARTITION_OR_SRAM.match(component[1])}

    base_blocks = blocks(base)
    short_blocks = blocks(short)
    offenders = []
    for name in sorted(base_blocks):
        _, master, status, point, orient = base_blocks[name]
        if name not in short_blocks:
            offenders.append(f"{name} ({master}) missing")
            continue
        _, short_master, short_status, short_point, short_orient = short_blocks[name]
        if short_master != master:
            offenders.append(f"{name} is {short_master}, base {master}")
        elif point is None or short_point is None:
            offenders.append(f"{name} not placed ({short_status}, base {status})")
        elif (short_point, short_orient) != (point, orient):
            offenders.append(f"{name} at {point_text(*short_point, units)} {short_orient}, "
                             f"base {point_text(*point, units)} {orient}")
    offenders.extend(f"{name} only in the short revision" for name in sorted(set(short_blocks) - set(base_blocks)))
    partitions = sum(1 for component in base_blocks.values() if component[1].startswith("lpm_"))
    summary = (f"{partitions} partitions and {len(base_blocks) - partitions} SRAMs"
               + (f", {len(offenders)} differ" if offenders else " at the base's places and orientations"))
    if not base_blocks:
        offenders.append("the base has no partition or SRAM")
    report.item("placement", offenders, summary)


def check_outline(report, base, short, base_core, short_core, die_height, units):
    offenders = []
    width = short.die[2] - short.die[0]
    height = short.die[3] - short.die[1]
    base_width = base.die[2] - base.die[0]
    wanted = round(die_height * units)
    if height != wanted:
        offenders.append(f"die height {microns(height, units)} um, wanted {microns(wanted, units)}")
    if width != base_width:
        offenders.append(f"die width {microns(width, units)} um, base {microns(base_width, units)}")
    if short.die[:2] != base.die[:2]:
        offenders.append(f"die origin {point_text(*short.die[:2], units)}, base {point_text(*base.die[:2], units)}")
    if short_core != base_core:
        offenders.append(f"core {rect_text(short_core, units)}, base {rect_text(base_core, units)}")
    area = (short_core[2] - short_core[0]) * (short_core[3] - short_core[1]) / units / units
    summary = (f"die {microns(width, units)} x {microns(height, units)} um "
               f"(base {microns(base_width, units)} x {microns(base.die[3] - base.die[1], units)}), "
               f"core {rect_text(short_core, units)}, {area:.1f} um2")
    report.item("outline", offenders, summary)


def check_north_strip(report, short, short_pins, library, require_straps, base_has_straps, units):
    top = short.die[3]
    offenders = []

    # Check placed components
    placed = 0
    unplaced = 0
    unknown = {}
    for component in short.components:
        if component[3] is None:
            unplaced += 1
            continue
        if component[1] not in library.masters:
            unknown[component[1]] = unknown.get(component[1], 0) + 1
            continue
        placed += 1
        box = component_box(component, library, units)
        if box[3] > top:
            offenders.append(f"component {component[0]} ({component[1]}) up to y {microns(box[3], units)}")
    for master, count in sorted(unknown.items()):
        offenders.append(f"master {master} of {plural(count, 'component')} has no size in the LEF files")

    # Check pin shapes
    pin_count = 0
    for name, (shapes, _, _) in sorted(short_pins.items()):
        for layer, rect in shapes:
            pin_count += 1
            if rect[3] > top:
                offenders.append(f"pin {name} on {layer} up to y {microns(rect[3], units)}")

    # Check strap shapes
    for net, layer, rect in short.straps_north:
        offenders.append(f"{net} {layer} shape {rect_text(rect, units)}")
    if not short.has_specialnets and (require_straps or base_has_straps):
        offenders.append("the short revision has no SPECIALNETS section")
    strap_note = (plural(short.strap_count, "strap shape") if short.has_specialnets
                  else "no strap shape (no SPECIALNETS section)")
    edge = microns(top, units)
    found = f"{plural(len(offenders), 'fault')} against y {edge}" if offenders else f"nothing above y {edge}"
    summary = (f"{found} in {plural(placed, 'placed component')} "
               f"({unplaced} unplaced not checked), {plural(pin_count, 'pin shape')} and {strap_note}")
    report.item("north_strip", offenders, summary)


def main():
    parser = argparse.ArgumentParser(description="Compare the short revision of the top with its base")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("short", help="DEF of the short revision")
    parser.add_argument("--die-height", type=float, required=True, help="die height of the short revision, um")
    parser.add_argument("--lef", action="append", default=[], help="LEF with sites, cells and macros")
    parser.add_argument("--require-straps", action="store_true", help="fail when the short has no SPECIALNETS")
    parser.add_argument("--report", help="file for the printed lines, with every offender listed")
    parser.add_argument("--show", type=int, default=5, help="offenders listed per item")
    options = parser.parse_args()

    report = Report(options.report, options.show)
    try:
        library = Library()
        start = time.time()
        if not options.lef:
            raise DefError("no LEF file given, so sites and cell sizes are unknown")
        for path in options.lef:
            try:
                read_lef(path, library)
            except OSError as error:
                raise DefError(f"cannot read {path}: {error.strerror}")
        report.say(f"revision check: read {plural(library.files, 'LEF file')}, {plural(len(library.sites), 'site')}, "
                   f"{plural(len(library.masters), 'master')} ({time.time() - start:.1f} s)")

        designs = []
        for path in (options.base, options.short):
            start = time.time()
            report.say(f"revision check: reading {path}")
            design = read_def(path)
            skipped = f", skipped {' '.join(design.skipped)}" if design.skipped else ""
            report.say(f"revision check: {len(design.components)} components, {len(design.pins)} pins, "
                       f"{design.strap_count} strap shapes{skipped} ({time.time() - start:.1f} s)")
            designs.append(design)
        base, short = designs
        if base.units != short.units:
            raise DefError(f"the DEFs have {base.units} and {short.units} units per micron")
        units = base.units

        base_pins, base_unplaced = placed_pins(base)
        short_pins, short_unplaced = placed_pins(short)
        for design, unplaced in ((base, base_unplaced), (short, short_unplaced)):
            if unplaced:
                report.say(f"revision check: {len(unplaced)} pins without a placement in {design.path}: "
                           f"{' '.join(sorted(unplaced)[:options.show])}")
        inside = sorted(name for name, pin in base_pins.items() if pin[2] == "inside")
        if inside:
            report.say(f"revision check: pins away from the die edges, checked only by north_strip: "
                       f"{' '.join(inside)}")

        check_side_pins(report, base, short, base_pins, short_pins, units)
        check_north_pins(report, base, short, base_pins, short_pins, units)
        check_placement(report, base, short, units)
        check_outline(report, base, short, core_box(base, library), core_box(short, library),
                      options.die_height, units)
        check_north_strip(report, short, short_pins, library, options.require_straps,
                          base.has_specialnets, units)
    except DefError as error:
        report.say(f"revision check: ERROR {error}")
        report.write()
        return 2

    if report.failed:
        report.say(f"revision check: FAIL ({', '.join(report.failed)})")
    else:
        report.say(f"revision check: PASS ({report.items} items)")
    report.write()
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
