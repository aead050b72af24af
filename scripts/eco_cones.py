#!/usr/bin/env python3
# Netlist patch of a functional ECO

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
REGISTER_MASTER = re.compile(r"^(DFF|SDF)")
BOUNDARY_MASTER = re.compile(r"^(ICG|fakeram|fakeregfile|lpm_)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.directions = directions
        self.inputs = set()
        self.driver = {}
        self.loads = {}
        current = None
        with open(path) as handle:
            for line in handle:
                port = PORT.match(line)
                if port and current is None:
                    kind, high, low, name = port.groups()
                    if kind == "input":
                        if high is None:
                            self.inputs.add(name)
                        else:
                            for bit in range(int(low), int(high) + 1):
                                self.inputs.add(f"{name}[{bit}]")
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = plain(match.group(2))
                    self.instances[current] = {"master": match.group(1), "pins": {}}
                    continue
                if current is not None:
                    pin = PIN.match(line)
                    if pin:
                        value = pin.group(2).strip()
                        if value.startswith("{"):
                            # a bus pin, most significant bit first
                            items = [item.strip() for item in value.strip("{} ").split(",")]
                            for index, item in enumerate(items):
                                if "{" in item:
                                    raise SystemExit(f"eco_cones: cannot read {value} of {current}")
                                bit = len(items) - 1 - index
                                self.instances[current]["pins"][f"{pin.group(1)}[{bit}]"] = plain(item)
                        elif value:
                            self.instances[current]["pins"][pin.group(1)] = plain(value)
                    if line.strip().startswith(");"):
                        current = None
        for name, instance in self.instances.items():
            pins = directions.get(instance["master"])
            if pins is None:
                raise SystemExit(f"eco_cones: no LEF for {instance['master']} of {name}")
            for pin, net in instance["pins"].items():
                direction = pins.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {instance['master']} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        master = self.instances[name]["master"]
        if REGISTER_MASTER.match(master):
            return "register"
        if BOUNDARY_MASTER.match(master):
            return "boundary"
        if TIE_MASTER.match(master):
            return "tie"
        return "logic"

    def registers(self):
        return sorted(name for name in self.instances if self.kind(name) == "register")

    def source(self, net):
        """Where a net comes from: a constant, a port, or a driving pin."""
        if re.fullmatch(r"1'b[01]", net):
            return ("constant", net[-1])
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        return ("pin",) + self.driver[net]


def register_data_pins(netlist, name):
    return {pin: net for pin, net in netlist.instances[name]["pins"].items() if pin not in ("CLK", "QN", "Q")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the released RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--registers", required=True, help="new registers with their siblings, and changed registers")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--named-ties", action="store_true", help="keep the netlist names of tie cells")
    parser.add_argument("--ports", action="store_true", help="let a cone read an input port, through its buffer in the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    print(f"eco_cones: released netlist {len(old.instances)} cells, patched {len(new.instances)}", flush=True)

    # registers that the patch adds, and released registers whose function it changes
    # Synthesis of the patched RTL restructures logic well beyond the change, so the cones
    # cannot be compared gate by gate. The changed registers follow from the RTL patch, and
    # the equivalence check of sign-off proves the result.
    old_registers = set(old.registers())
    new_registers = set(new.registers())
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"eco_cones: registers gone from the patched netlist: {removed}")
    siblings = {}
    changed = []
    with open(args.registers) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "new" and len(words) == 3:
                siblings[words[1]] = words[2]
            elif words[0] == "changed" and len(words) == 2:
                changed.append(words[1])
            else:
                raise SystemExit(f"eco_cones: cannot read {line.strip()} in {args.registers}")
    added = sorted(new_registers - old_registers)
    for name in added:
        if name not in siblings:
            raise SystemExit(f"eco_cones: new register {name} has no sibling in {args.registers}")
    for name, sibling in siblings.items():
        if name not in added:
            raise SystemExit(f"eco_cones: {name} is not a new register of the patched netlist")
        if sibling not in old_registers:
            raise SystemExit(f"eco_cones: sibling {sibling} is not a released register")
    for name in changed:
        if name not in old_registers or name not in new_registers:
            raise SystemExit(f"eco_cones: changed register {name} is not in both netlists")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed")
    for name in added:
        print(f"eco_cones:   new     {name} beside {siblings[name]}")
    for name in changed:
        print(f"eco_cones:   changed {name}")

    # collect the logic of every target cone, down to registers, blocks and ports
    cells = []
    seen = set()
    pending = []
    for name in added + changed:
        pending.extend(register_data_pins(new, name).values())
    while pending:
        net = pending.pop()
        source = new.source(net)
        if source[0] != "pin":
            continue
        cell = source[1]
        if new.kind(cell) in ("register", "boundary") or cell in seen:
            continue
        seen.add(cell)
        cells.append(cell)
        for pin, input_net in new.instances[cell]["pins"].items():
            if directions[new.instances[cell]["master"]][pin] != "OUTPUT":
                pending.append(input_net)
    cells.sort(key=lambda name: (new.instances[name]["master"], name))

    # name the new cells and nets, and describe each connection
    cell_names = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(cells)}
    if args.named_ties:
        for cell in cells:
            if new.kind(cell) == "tie":
                cell_names[cell] = cell
    net_names = {}

    def reference(net):
        source = new.source(net)
        if source[0] == "constant":
            raise SystemExit(f"eco_cones: constant {net} in a cone needs a tie cell")
        if source[0] == "port" and args.ports:
            return f"port {{{net}}}"
        if source[0] == "port":
            raise SystemExit(f"eco_cones: port {net} feeds a cone directly, past its buffer")
        cell, pin = source[1], source[2]
        if cell in cell_names:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"
        if cell in added:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"
        return f"pin {{{cell}}} {pin}"

    lines = ["# Generated by scripts/eco_cones.py from the synthesized netlists of the released",
             "# and the patched RTL. Do not edit.", ""]
    lines.append("set eco_new_registers {")
    for name in added:
        master = new.instances[name]["master"]
        lines.append(f"  {{{{{name}}} {master} {{{siblings[name]}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        lines.append(f"  {{{name}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cells:
        lines.append(f"  {{{cell_names[cell]} {new.instances[cell]['master']}}}")
    lines.append("}")

    # inputs of the new cells and the data inputs of the target registers, then the outputs
    # that one of them reads; an output that none reads stays open
    inputs = []
    for cell in cells:
        instance = new.instances[cell]
        for pin, net in sorted(instance["pins"].items()):
            if directions[instance["master"]][pin] != "OUTPUT":
                inputs.append(f"  {{{cell_names[cell]} {pin} {reference(net)}}}")
    for name in added + changed:
        for pin, net in sorted(register_data_pins(new, name).items()):
            label = f"{{{name}}}"
            inputs.append(f"  {{{label} {pin} {reference(net)}}}")
    outputs = []
    for cell in cells:
        instance = new.instances[cell]
        for pin, net in sorted(instance["pins"].items()):
            if directions[instance["master"]][pin] == "OUTPUT" and net in net_names:
                outputs.append(f"  {{{cell_names[cell]} {pin} new {net_names[net]}}}")
    for name in added:
        net = new.instances[name]["pins"].get("QN")
        if net in net_names:
            label = f"{{{name}}}"
            outputs.append(f"  {{{label} QN new {net_names[net]}}}")
    lines.append("set eco_connections {")
    lines.extend(outputs + inputs)
    lines.append("}")
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco_cones: {len(cells)} logic cells, {len(added)} registers, {len(net_names)} nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    # Cones run deep through the pipeline's logic, so the recursion gets a large stack.
    import threading
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
