#!/usr/bin/env python3
# Damaged copy of a timing model
import argparse
import re

parser = argparse.ArgumentParser(description="Write a copy of a Liberty model with one setup table moved "
                                 "and one late clock-to-output arc removed")
parser.add_argument("model")
parser.add_argument("copy")
parser.add_argument("--setup-port", required=True, help="port whose setup table for rising data is moved")
parser.add_argument("--shift", type=float, required=True, help="shift of that table, ps")
parser.add_argument("--output-port", required=True, help="port whose late clock-to-output arc is removed")
options = parser.parse_args()

with open(options.model) as handle:
    text = handle.read()


# Span of the group that opens at a position, braces included
def group_end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("unbalanced braces in the model")


def pin_span(port):
    match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(port), text)
    if not match:
        raise SystemExit(f"no pin {port} in {options.model}")
    return match.start(), group_end(match.start())


def timing_groups(start, end):
    groups = []
    for match in re.finditer(r"\btiming\(\)\s*\{", text[start:end]):
        begin = start + match.start()
        groups.append((begin, group_end(begin)))
    return groups


# Move the setup table of rising data
start, end = pin_span(options.setup_port)
setup = [group for group in timing_groups(start, end) if "timing_type : setup_rising;" in text[group[0]:group[1]]]
if len(setup) != 1:
    raise SystemExit(f"{options.setup_port} has no single setup arc")
table = re.compile(r"rise_constraint\(\w+\)\s*\{\s*values\((.*?)\);", re.S)
match = table.search(text, setup[0][0], setup[0][1])
if not match:
    raise SystemExit(f"the setup arc of {options.setup_port} has no table for rising data")
shifted = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                 lambda number: f"{float(number.group(0)) + options.shift:g}", match.group(1))
text = text[:match.start(1)] + shifted + text[match.end(1):]

# Remove the late clock-to-output arc, the one without an sdf_cond
start, end = pin_span(options.output_port)
late = [group for group in timing_groups(start, end)
        if "timing_type : rising_edge;" in text[group[0]:group[1]] and "sdf_cond" not in text[group[0]:group[1]]]
if len(late) != 1:
    raise SystemExit(f"{options.output_port} has no single late clock-to-output arc")
text = text[:late[0][0]] + text[late[0][1]:]

with open(options.copy, "w") as handle:
    handle.write(text)
print(f"models_damage: setup of {options.setup_port} moved by {options.shift:g} ps, "
      f"late clock-to-output arc of {options.output_port} removed")
