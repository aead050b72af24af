#!/usr/bin/env python3
"""Timing models of the top against flat timing"""

import argparse
import bisect
import json
import re
import sys

PS = 1e12

# Allowed difference between a model arc and flat timing, ps
# Each class of arc adds up the terms that apply to it.
RESOLUTION_PS = 0.2
PORTS_PS = 3.8
PARTITION_VIEW_PS = 2.0
MACRO_VIEW_PS = 6.0
ARC_CLASSES = {
    "top_level": (RESOLUTION_PS, PORTS_PS, 0.0, 0.0),
    "through_partition": (RESOLUTION_PS, PORTS_PS, PARTITION_VIEW_PS, 0.0),
    "typical_macro": (RESOLUTION_PS, PORTS_PS, PARTITION_VIEW_PS, MACRO_VIEW_PS),
}
CONDITIONS = ("ideal", "driven")

PARTITION_PIN = re.compile(r"^u_(class\d|update)/")
TYPICAL_MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TO_OUTPUT_TYPES = {"rising_edge"}
UNCOMPARED_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class ParseError(Exception):
    pass


# Read a Liberty file into groups

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unreadable text at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        piece = match.group(0)
        if not (piece.isspace() or piece.startswith("/*") or piece == "\\\n"):
            found.append(piece)
    return found


def unquote(value):
    return value[1:-1] if len(value) > 1 and value[0] == value[-1] == '"' else value


def parse_args(items, position):
    args = []
    while items[position] != ")":
        if items[position] != ",":
            args.append(unquote(items[position]))
        position += 1
    return args, position + 1


def parse_group(items, position):
    kind = items[position]
    if items[position + 1] != "(":
        raise ParseError(f"group {kind} has no argument list")
    args, position = parse_args(items, position + 2)
    if items[position] != "{":
        raise ParseError(f"group {kind} has no body")
    group = Group(kind, args)
    position += 1
    while items[position] != "}":
        name, following = items[position], items[position + 1]
        if following == ":":
            if items[position + 3] != ";":
                raise ParseError(f"attribute {name} of {kind} does not end with ';'")
            group.attributes[name] = unquote(items[position + 2])
            position += 4
        elif following == "(" and items[items.index(")", position) + 1] == "{":
            child, position = parse_group(items, position)
            group.groups.append(child)
        elif following == "(":
            values, position = parse_args(items, position + 2)
            group.complex.setdefault(name, []).append(values)
            if items[position] == ";":
                position += 1
        else:
            raise ParseError(f"unexpected '{following}' after {name} in {kind}")
    return group, position + 1


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    items = tokens(text)
    try:
        library, end = parse_group(items, 0)
    except (IndexError, ValueError):
        raise ParseError(f"{path}: a group is cut off")
    if library.kind != "library" or end != len(items):
        raise ParseError(f"{path}: not one library group")
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ParseError(f"{path}: units are not ps and fF")
    return library


# Tables and their lookup

def numbers(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise ParseError(f"unreadable numbers '{text[:40]}'")


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


class Table:
    def __init__(self, group, templates):
        template = group.name()
        if template == "scalar":
            self.variables, self.indices = [], []
        elif template in templates:
            variables, indices = templates[template]
            self.variables = variables
            self.indices = [numbers(group.complex[f"index_{n + 1}"][0][0]) if f"index_{n + 1}" in group.complex
                            else indices[n] for n in range(len(variables))]
        else:
            raise ParseError(f"unknown table template {template}")
        self.values = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        columns = len(self.indices[-1]) if self.indices else 1
        if len(self.indices) > 2 or len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise ParseError(f"a table of template {template} does not match its indices")

    def lookup(self, axes):
        points = []
        for variable in self.variables:
            if variable not in axes:
                raise ParseError(f"no value for the table variable {variable}")
            points.append(axes[variable])
        if len(points) < 2:
            return interpolate(self.indices[0], self.values[0], points[0]) if points else self.values[0][0]
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


# Arcs of the model

def templates_of(library):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
        indices = [numbers(group.complex[f"index_{n}"][0][0]) for n in range(1, len(variables) + 1)]
        templates[group.name()] = (variables, indices)
    return templates


def pin_capacitance(pin, edge):
    value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
    if value is None:
        raise ParseError(f"pin {pin.name()} has no capacitance")
    return float(value)


def model_arcs(path):
    """Arcs as {(port, clock, kind, edge): (table, pin capacitance)}, ports, and arcs left out"""
    library = read_liberty(path)
    templates = templates_of(library)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != "lpm_top":
        raise ParseError(f"{path}: the library must hold the one cell lpm_top")
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        if bus.children("timing"):
            raise ParseError(f"{path}: bus {bus.name()} has arcs of its own")
        pins += bus.children("pin")
    arcs = {}
    uncompared = 0
    for pin in pins:
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in UNCOMPARED_TYPES:
                uncompared += 1
                continue
            if timing_type in CHECK_TYPES:
                kind = CHECK_TYPES[timing_type]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type in CLOCK_TO_OUTPUT_TYPES:
                kind = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise ParseError(f"{path}: {timing_type} arc at {pin.name()}, which this check does not compare")
            clock = timing.attributes.get("related_pin", "")
            for edge, table_kind in tables.items():
                groups = timing.children(table_kind)
                key = (pin.name(), clock, kind, edge)
                if len(groups) != 1 or key in arcs:
                    raise ParseError(f"{path}: no single {table_kind} table for {kind} at {pin.name()}")
                arcs[key] = (Table(groups[0], templates), pin_capacitance(pin, edge))
    check_early_arcs(path, arcs)
    return arcs, [pin.name() for pin in pins], uncompared


def check_early_arcs(path, arcs):
    """Each clocked output has an early arc, marked by an sdf_cond, and a late one that is never faster"""
    for key in [key for key in arcs if key[2] == "output_max"]:
        early = arcs.get((key[0], key[1], "output_min", key[3]))
        late = arcs[key][0]
        if early is None or len(late.indices) != 2:
            raise ParseError(f"{path}: {key[0]} has no early clock-to-output arc beside its late one")
        for row, slew in zip(late.values, late.indices[0]):
            for value, load in zip(row, late.indices[1]):
                if early[0].lookup(dict(zip(late.variables, (slew, load)))) > value + 0.01:
                    raise ParseError(f"{path}: the early and late clock-to-output arcs of {key[0]} cannot be told apart")


def global_derates(path):
    """Early and late cell delay derates that the constraints set on the whole design"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    derates = {}
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1 or "-cell_delay" not in options:
            continue
        for side in ("early", "late"):
            if f"-{side}" in options:
                if side in derates:
                    raise ParseError(f"{path}: two global {side} derates")
                derates[side] = float(values[0])
    if set(derates) != {"early", "late"}:
        raise ParseError(f"{path}: no global early and late cell delay derates")
    return derates


def model_value(arc, kind, axes, derates):
    """The arc as a timer reads it at the chip level"""
    table, capacitance = arc
    if kind in CHECK_TYPES.values():
        return table.lookup(axes)
    # Delay arcs are written without the derate, which the timer applies to the whole arc,
    # and their load counts the pin's own capacitance.
    loaded = dict(axes, total_output_net_capacitance=axes["total_output_net_capacitance"] + capacitance)
    return table.lookup(loaded) * derates["late" if kind == "output_max" else "early"]


# Arcs of flat timing

def flat_arcs(path):
    """Arcs as {condition: {(port, clock, kind, edge): measurement}}, and the macros each port meets"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ParseError(f"{path}: {error}")
    load = float(report["load_ff"])
    found = {condition: {} for condition in CONDITIONS}
    for record in report["records"]:
        if record["condition"] not in found:
            raise ParseError(f"{path}: unknown condition {record['condition']}")
        checks = record["paths"]["checks"]
        if not checks:
            continue
        if len(checks) != 1:
            raise ParseError(f"{path}: {len(checks)} paths in one report of {record['port']}")
        key, measurement = measure(record, checks[0], load)
        if key in found[record["condition"]]:
            raise ParseError(f"{path}: two reports of {' '.join(key)}")
        found[record["condition"]][key] = measurement
    reach = {port: sorted(macros) for port, macros in report["macro_reach"].items()}
    return found, reach


def measure(record, path, load):
    """An arc from one path report, with the port drivers' own delays taken out"""
    port, clock = record["port"], record["clock"]
    where = f"{port} {record['side']} {record['edge']} against {clock}"
    data = path.get("source_path") or []
    if not data or path.get("crpr", 0.0) != 0.0:
        raise ParseError(f"flat report of {where} has no data path or has reconvergence pessimism")
    if record["direction"] == "input":
        clock_path = path.get("target_clock_path") or []
        if path["type"] != "check" or data[0]["pin"] != port or not clock_path or clock_path[0]["pin"] != clock:
            raise ParseError(f"flat report of {where} is no register check from the ports")
        data_delay = path["data_arrival_time"] - data[0]["arrival"]
        latency = clock_path[-1]["arrival"] - clock_path[0]["arrival"]
        if record["side"] == "max":
            kind, value = "setup", data_delay - latency + path["margin"]
        else:
            kind, value = "hold", latency - data_delay - path["margin"]
        axes = {"related_pin_transition": clock_path[0]["slew"] * PS,
                "constrained_pin_transition": data[0]["slew"] * PS}
        point = path["endpoint"]
    else:
        clock_path = path.get("source_clock_path") or []
        if path["type"] != "output_delay" or path["endpoint"] != port or not clock_path or clock_path[0]["pin"] != clock:
            raise ParseError(f"flat report of {where} does not start at a register")
        kind = "output_max" if record["side"] == "max" else "output_min"
        value = path["data_arrival_time"] - clock_path[0]["arrival"]
        axes = {"input_net_transition": clock_path[0]["slew"] * PS, "total_output_net_capacitance": load}
        point = path["startpoint"]
    # Reports give four digits, so times of 1 ns or more would be coarser than the limits allow.
    times = [path["data_arrival_time"], data[0]["arrival"], clock_path[0]["arrival"], clock_path[-1]["arrival"]]
    if max(abs(time) for time in times) >= 1e-9:
        raise ParseError(f"flat report of {where} holds a time of 1 ns or more")
    macros = sorted({step["cell"] for step in data if TYPICAL_MACRO.match(step.get("cell", ""))})
    through = any(PARTITION_PIN.match(step.get("pin", "")) for step in data + clock_path)
    arc_class = "typical_macro" if macros else "through_partition" if through else "top_level"
    return (port, clock, kind, record["edge"]), {
        "value": value * PS, "axes": axes, "macros": macros, "class": arc_class, "point": point}


# Comparison

def port_group(port):
    return port.split("_", 1)[0] + "_*"


def limit(arc_class):
    return sum(ARC_CLASSES[arc_class])


def compare(corner, model_path, flat_path, derates):
    arcs, ports, uncompared = model_arcs(model_path)
    flat, reach = flat_arcs(flat_path)
    keys = set(flat["ideal"])
    if set(flat["driven"]) != keys:
        raise ParseError(f"{flat_path}: the two port conditions give different arcs")
    faults = []
    for key in sorted(set(arcs) - keys):
        faults.append((key, f"{key[2]} {key[3]} arc against {key[1]} is in the model only"))
    for key in sorted(keys - set(arcs)):
        faults.append((key, f"{key[2]} {key[3]} arc against {key[1]} is in flat timing only"))
    rows = []
    for key in sorted(keys & set(arcs)):
        for condition in CONDITIONS:
            measurement = flat[condition][key]
            model = model_value(arcs[key], key[2], measurement["axes"], derates)
            row = dict(measurement, corner=corner, key=key, condition=condition, model=model,
                       difference=model - measurement["value"], limit=limit(measurement["class"]),
                       reached=reach.get(key[0], []))
            rows.append(row)
            if abs(row["difference"]) > row["limit"]:
                faults.append((key, f"{key[2]} {key[3]} arc against {key[1]} differs by {row['difference']:+.2f} ps "
                                    f"({condition} ports, model {model:.2f}, flat {measurement['value']:.2f}, "
                                    f"limit {row['limit']:.1f})"))
    return rows, faults, ports, uncompared


def describe(row):
    port, clock, kind, edge = row["key"]
    return f"{row['difference']:+.2f} ps at {port} {kind} {edge} ({row['condition']} ports)"


def group_results(corner, rows, faults, ports):
    results = []
    for group in sorted({port_group(port) for port in ports}):
        members = [row for row in rows if port_group(row["key"][0]) == group]
        failed = [fault for fault in faults if port_group(fault[0][0]) == group]
        worst = max(members, key=lambda row: abs(row["difference"])) if members else None
        results.append({"corner": corner, "group": group, "arcs": len({row["key"] for row in members}),
                        "worst": worst, "faults": len(failed), "verdict": "FAIL" if failed else "PASS"})
    return results


def write_table(path, rows, results):
    corners = sorted({row["corner"] for row in rows}, reverse=True)
    header = ["arc_class", "resolution_ps", "ports_ps", "partition_view_ps", "macro_view_ps", "limit_ps"]
    header += [f"worst_{corner}_{condition}_ps" for corner in corners for condition in CONDITIONS]
    lines = [header]
    for arc_class, terms in ARC_CLASSES.items():
        line = [arc_class] + [f"{term:.1f}" for term in terms] + [f"{limit(arc_class):.1f}"]
        for corner in corners:
            for condition in CONDITIONS:
                members = [abs(row["difference"]) for row in rows if row["class"] == arc_class and
                           row["corner"] == corner and row["condition"] == condition]
                line.append(f"{max(members):.2f}" if members else "-")
        lines.append(line)
    result_lines = [["corner", "group", "arcs", "worst_ps", "worst_arc", "limit_ps", "result"]]
    for result in results:
        worst = result["worst"]
        arc = "/".join([worst["key"][0], worst["key"][2], worst["key"][3], worst["condition"]]) if worst else "-"
        result_lines.append([result["corner"], result["group"], str(result["arcs"]),
                             f"{worst['difference']:+.2f}" if worst else "-", arc,
                             f"{worst['limit']:.1f}" if worst else "-", result["verdict"]])
    with open(path, "w") as handle:
        for table in (lines, result_lines):
            widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
            for line in table:
                handle.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
            if table is lines:
                handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="revision folder, for the messages")
    parser.add_argument("--constraints", required=True, help="constraints that the models were written from")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "MODEL", "FLAT"),
                        help="a corner, its model and its flat path reports")
    parser.add_argument("--table", help="file for the table of limits and results")
    options = parser.parse_args()

    rows, faults, results = [], [], []
    try:
        derates = global_derates(options.constraints)
        for corner, model_path, flat_path in options.corner:
            print(f"model_check: {options.folder} {corner}: reading {model_path} and {flat_path}")
            corner_rows, corner_faults, ports, uncompared = compare(corner, model_path, flat_path, derates)
            print(f"model_check: {options.folder} {corner}: {len({row['key'] for row in corner_rows})} arcs "
                  f"compared at two port conditions, {uncompared} clock pin arcs not compared")
            rows += corner_rows
            faults += [(corner, key, text) for key, text in corner_faults]
            results += group_results(corner, corner_rows, corner_faults, ports)
    except (ParseError, OSError, KeyError, TypeError, IndexError, ValueError) as error:
        print(f"model_check: FAIL {options.folder}, the inputs cannot be read: {error}")
        return 2

    for corner, key, text in faults:
        print(f"model_check: fault {corner} {key[0]}: {text}")
    for result in results:
        worst = f", worst {describe(result['worst'])}, limit {result['worst']['limit']:.1f} ps" if result["worst"] else ""
        faults_text = f", {result['faults']} faults" if result["faults"] else ""
        print(f"model_check: {result['verdict']} {options.folder} {result['corner']} {result['group']}: "
              f"{result['arcs']} arcs{faults_text}{worst}")
    # Arcs whose worst path, or any other path of the port, meets a macro with a typical view only
    estimates = {}
    for row in rows:
        name = (row["corner"],) + row["key"]
        if (row["macros"] or row["reached"]) and (
                name not in estimates or abs(row["difference"]) > abs(estimates[name]["difference"])):
            estimates[name] = row
    for name, row in sorted(estimates.items()):
        where = (f"worst path on {', '.join(row['macros'])} ({row['point']})" if row["macros"]
                 else f"other paths of the port on {', '.join(row['reached'])}")
        print(f"model_check: estimate {name[0]} {name[1]} {name[3]} {name[4]}: {where}, {row['difference']:+.2f} ps")

    if options.table:
        write_table(options.table, rows, results)
    if faults:
        print(f"model_check: FAIL {options.folder}, {len(faults)} faults")
        return 1
    print(f"model_check: PASS {options.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
