#!/usr/bin/env python3
# Scan chain tracer and shift patterns
import argparse
import glob
import os
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
        found.append((kind, value))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{item[1]}' "
                               f"near token {self.index}")
        self.index += 1
        return item

    def until(self, symbol):
        values = []
        while self.peek()[1] != symbol:
            if self.peek()[0] == "end":
                raise NetlistError(f"{self.path}: '{symbol}' missing")
            values.append(self.take()[1])
        self.take(symbol)
        return values

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection of {module.name}")
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}: expected a module, found '{self.peek()[1]}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            module.ports = [value for value in self.until(")") if value != ","]
        self.take(";")
        connections = []
        while self.peek()[1] != "endmodule":
            kind, value = self.peek()
            if value in DECLARATIONS:
                self.take()
                width = self.range() if self.peek()[1] == "[" else None
                for name in self.until(";"):
                    if name == ",":
                        continue
                    if width:
                        module.ranges[name] = width
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                connections.append(("assign", "assign", {"Y": target, "A": source}))
            elif kind == "name":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameter override on {cell} in {module.name}")
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                connections.append((cell, name, pins))
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in module {module.name}")
        self.take("endmodule")
        for cell, name, pins in connections:
            if name in module.instances:
                raise NetlistError(f"{self.path}: instance {name} appears twice in {module.name}")
            module.instances[name] = (cell, pins)
        return module


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    width = int(match.group(1) or 32)
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        value = format(int(digits), "b")
    else:
        value = "".join(digit * base if digit in "xz?" else format(int(digit, 16), f"0{base}b")
                        for digit in digits)
    value = value.rjust(width, "0")[-width:]
    return ["'" + bit for bit in value]


def read_netlists(paths, tag="scan"):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        print(f"{tag}: reading {path}")
        for name, module in Parser(tokens(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def read_cell_pins(paths):
    """Pin directions of the standard cells and macros, from their models."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            directions = {}
            body = match.group(2)
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                    r"\s*([\w\s,]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)", body):
                direction, high, low, names = declaration.groups()
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        width = (int(high), int(low)) if high is not None else None
                        directions[name] = (direction, width)
            pins[match.group(1)] = directions
    return pins


class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        for module in modules.values():
            self.index_drivers(module)

    def pin_direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        entry = self.cell_pins.get(cell, self.cell_pins.get(base))
        if entry is None:
            raise NetlistError(f"no model gives the pins of {cell}")
        if pin not in entry:
            raise NetlistError(f"{cell} has no pin {pin}")
        return entry[pin][0]

    def index_drivers(self, module):
        for bit in module.port_bits("input"):
            module.drivers[bit] = ("port", bit, 0)
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    if bit in module.drivers:
                        raise NetlistError(f"net {bit} of {module.name} has two drivers")
                    module.drivers[bit] = (name, pin, position)

    def pin_bit(self, module, instance, pin, position=0):
        bits = module.instances[instance][1].get(pin)
        if not bits:
            raise ChainError(f"{instance}.{pin} is not connected")
        return bits[position]

    def trace(self, module, bit, prefix=""):
        """Walk a scan path back from a net to an input port: flops last to first."""
        flops = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise ChainError(f"the scan path loops at {prefix}{bit}")
            seen.add(bit)
            if bit.startswith("'"):
                raise ChainError(f"the scan path ends on a constant {bit[1:]} before {prefix}"
                                 f"{flops[-1] if flops else 'the output'}")
            driver = module.drivers.get(bit)
            if driver is None:
                raise ChainError(f"net {prefix}{bit} has no driver")
            instance, pin, position = driver
            if instance == "port":
                return flops, inversions, bit
            cell = module.instances[instance][0]
            if SCAN_FLOP.match(cell):
                if pin != "QN":
                    raise ChainError(f"{prefix}{instance} drives the chain from {pin}")
                flops.append(prefix + instance)
                inversions += 1
                bit = self.pin_bit(module, instance, "SI")
            elif BUFFER.match(cell) or cell == "assign":
                bit = self.pin_bit(module, instance, "A", position)
            elif INVERTER.match(cell):
                inversions += 1
                bit = self.pin_bit(module, instance, "A")
            elif cell in self.modules:
                inner = self.modules[cell]
                inner_bit = inner.bits(pin)[position]
                inner_flops, inner_inversions, entry = self.trace(inner, inner_bit, f"{prefix}{instance}.")
                flops.extend(inner_flops)
                inversions += inner_inversions
                entry_pin, entry_position = split_bit(entry, inner)
                bit = self.pin_bit(module, instance, entry_pin, entry_position)
            else:
                raise ChainError(f"the scan path passes through {cell} {prefix}{instance}")

    def source_port(self, module, bit, where):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if bit.startswith("'"):
                raise ChainError(f"clock net {where}{bit} is tied off")
            driver = module.drivers.get(bit)
            if driver is None:
                raise ChainError(f"clock net {where}{bit} has no driver")
            source, pin, position = driver
            if source == "port":
                return bit
            cell = module.instances[source][0]
            if CLOCK_GATE.match(cell):
                bit = self.pin_bit(module, source, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
                bit = self.pin_bit(module, source, "A", position)
            else:
                raise ChainError(f"clock net {where}{bit} is driven by {cell} {source}")
        raise ChainError(f"clock net {where}{bit} is too deep")

    def scan_flops(self, module, prefix=""):
        found = {}
        for name, (cell, _) in module.instances.items():
            if SCAN_FLOP.match(cell):
                found[prefix + name] = (module, name, prefix)
            elif cell in self.modules:
                found.update(self.scan_flops(self.modules[cell], f"{prefix}{name}."))
        return found

    def hierarchical_clock(self, module, instance, prefix, top):
        """Clock port of the top module that reaches a flop anywhere in the hierarchy."""
        port = self.source_port(module, self.pin_bit(module, instance, "CLK"), prefix)
        path = prefix.rstrip(".").split(".") if prefix else []
        while path:
            parent = top
            for name in path[:-1]:
                parent = self.modules[parent.instances[name][0]]
            pin, position = split_bit(port, module)
            where = ".".join(path[:-1]) + "." if len(path) > 1 else ""
            port = self.source_port(parent, self.pin_bit(parent, path[-1], pin, position), where)
            module = parent
            path = path[:-1]
        return port


def plain(name):
    return name.replace("\\", "")


def split_bit(bit, module):
    match = re.match(r"(.+)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ranges:
        name = match.group(1)
        return name, module.bits(name).index(bit)
    return bit, 0


def write_cell_variants(model_files, used_cells, out_dir):
    """Copies of the RVT models renamed for the other threshold voltages in use."""
    suffixes = sorted({VT_SUFFIX.search(cell).group(1) for cell in used_cells if VT_SUFFIX.search(cell)}
                      - {"R"})
    written = []
    for suffix in suffixes:
        for path in model_files:
            with open(path) as handle:
                text = handle.read()
            name = os.path.basename(path)
            name = name.replace("RVT", f"{suffix}VT") if "RVT" in name else f"{suffix}VT_{name}"
            target = os.path.join(out_dir, name)
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write shift patterns")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the level, then one per partition")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-models", default="macros/*.sv")
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=PORT the chain must use")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    kit_models = sorted(glob.glob(os.path.join(options.cell_models, "asap7sc7p5t_*_RVT_*.v")))
    empty_models = os.path.join(options.cell_models, "empty.v")
    macro_models = sorted(glob.glob(options.macro_models))
    if not kit_models or not os.path.exists(empty_models):
        sys.exit(f"scan: no cell models in {options.cell_models}")

    # Read the netlists and trace every chain
    try:
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        design = Design(modules, read_cell_pins(kit_models + [empty_models] + macro_models))
        top = modules[options.top]
        scan_in = top.bits("scan_in")
        scan_out = top.bits("scan_out")
        if "scan_in" not in top.ranges or len(scan_in) != len(scan_out):
            raise NetlistError("scan_in and scan_out are missing or differ in width")
        expected_clocks = dict(item.split("=") for item in options.clock)
        all_flops = design.scan_flops(top)
        chains = []
        failures = []
        for chain in range(len(scan_out)):
            out_bit = f"scan_out[{chain}]"
            try:
                flops, inversions, entry = design.trace(top, out_bit)
                if entry != f"scan_in[{chain}]":
                    raise ChainError(f"the chain starts at {entry}")
                flops.reverse()
                clocks = set()
                for flop in flops:
                    module, name, prefix = all_flops[flop]
                    clocks.add(design.hierarchical_clock(module, name, prefix, top))
                if len(clocks) > 1:
                    raise ChainError(f"the chain mixes the clocks {', '.join(sorted(clocks))}")
                clock = clocks.pop() if clocks else "none"
                wanted = expected_clocks.get(str(chain))
                if wanted and clock != wanted:
                    raise ChainError(f"the chain runs on {clock}, not {wanted}")
                if not flops:
                    raise ChainError("the chain holds no flop")
                chains.append((chain, flops, inversions % 2, clock))
                segments = {}
                for flop in flops:
                    owner = all_flops[flop][2].rstrip(".") or top.name
                    segments[owner] = segments.get(owner, 0) + 1
                parts = ", ".join(f"{owner} {count}" for owner, count in segments.items())
                print(f"scan: chain {chain}: {len(flops)} flops on {clock} ({parts}), "
                      f"{'inverting' if inversions % 2 else 'not inverting'}")
            except ChainError as error:
                failures.append(f"chain {chain}: {error}")
                print(f"scan: chain {chain}: FAIL {plain(str(error))}")
    except NetlistError as error:
        sys.exit(f"scan: {error}")

    # Every scan flop must sit on exactly one chain
    placed = {}
    for chain, flops, _, _ in chains:
        for flop in flops:
            if flop in placed:
                failures.append(f"{plain(flop)} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
    # Spare flops of the spare groups stand outside every chain
    spares = {flop for flop in all_flops if plain(flop).split(".")[-1].startswith("spare_g")}
    for flop in sorted(spares & set(placed)):
        failures.append(f"spare flop {plain(flop)} is on chain {placed[flop]}")
    if spares:
        print(f"scan: {len(spares)} spare flops outside the chains")
    if not failures:
        missing = sorted(set(all_flops) - set(placed) - spares)
        if missing:
            failures.append(f"{len(missing)} scan flops are on no chain, first {plain(missing[0])}")
    print(f"scan: {len(all_flops)} scan flops in {options.top}, {len(placed)} on the chains")
    if failures:
        for failure in failures:
            print(f"scan: FAIL {failure}")
        sys.exit(1)

    # Draw the stimulus and the expected output, one bit a chain each cycle
    longest = max(len(flops) for _, flops, _, _ in chains)
    cycles = 2 * longest + options.margin
    draw = random.Random(options.seed)
    stimulus = [[draw.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(options.out, "stimulus.mem"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(options.out, "expected.mem"), "w") as handle:
        for cycle in range(cycles):
            row = []
            for position, (_, flops, inverting, _) in enumerate(chains):
                earlier = cycle - len(flops)
                row.append("x" if earlier < 0 else str(stimulus[earlier][position] ^ inverting))
            handle.write("".join(reversed(row)) + "\n")

    # Write the chain table for the testbench
    with open(os.path.join(options.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{"
                     + ", ".join(str(len(flops)) for _, flops, _, _ in chains) + "};\n")
        handle.write("localparam string CLOCK [CHAINS] = '{"
                     + ", ".join(f'"{clock}"' for _, _, _, clock in chains) + "};\n")
        handle.write(f'localparam string PATTERN_DIR = "{os.path.abspath(options.out)}";\n')
    with open(os.path.join(options.out, "chains.txt"), "w") as handle:
        handle.write("chain clock length inverting first_flop last_flop\n")
        for chain, flops, inverting, clock in chains:
            handle.write(f"{chain} {clock} {len(flops)} {inverting} {plain(flops[0])} {plain(flops[-1])}\n")

    # Write the harness around the level and the file list
    clock_ports = [port for port in ("core_clk", "reg_clk") if port in top.directions]
    lines = ["// Scan harness", "module scan_dut (", "  input  logic shift_clk,", "  input  logic scan_en,",
             f"  input  logic [{len(scan_in) - 1}:0] scan_in,",
             f"  output logic [{len(scan_out) - 1}:0] scan_out", ");", "",
             f"  {options.top} dut ("]
    connections = []
    for port in top.ports:
        if port in clock_ports:
            connections.append(f"    .{port}(shift_clk)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif top.directions[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    with open(os.path.join(options.out, "scan_dut.sv"), "w") as handle:
        handle.write("\n".join(lines))
    used_cells = {cell for module in modules.values() for cell, _ in module.instances.values()}
    variants = write_cell_variants(kit_models + [empty_models], used_cells, options.out)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        for path in kit_models + variants + [empty_models] + macro_models + options.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(options.out, "scan_dut.sv")) + "\n")
    print(f"scan: {len(chains)} chains, longest {longest}, {cycles} shift cycles, patterns in {options.out}")


if __name__ == "__main__":
    main()
