#!/usr/bin/env python3
# Spare cell and revision tie check of a final DEF

import argparse
import re
import sys

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCKS = re.compile(r"^(fakeram|fakeregfile|lpm_)")
GROUP = re.compile(r"^spare_g(\d+)_(\w+)$")
MIX = {
    "SDFHx1_ASAP7_75t_R": 1, "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2, "INVx1_ASAP7_75t_R": 2,
    "AOI21x1_ASAP7_75t_R": 1, "OAI21x1_ASAP7_75t_R": 1, "XOR2x1_ASAP7_75t_R": 1, "AO22x1_ASAP7_75t_R": 1,
    "BUFx4_ASAP7_75t_R": 1,
}
TIE = "TIELOx1_ASAP7_75t_R"
HALO_UM = 2.16
PAIR_UM = 2.0
REVISION_BOX_UM = 12.0


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("- "):
                continue
            words = text.split()
            if section == "components":
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[unescape(words[1])] = {
                    "master": words[2],
                    "status": place.group(1) if place else None,
                    "x": int(place.group(2)) / units if place else None,
                    "y": int(place.group(3)) / units if place else None,
                    "orient": place.group(4) if place else None,
                }
            else:
                head = text.split("+")[0]
                nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance from a logic cell to a group, um")
    parser.add_argument("--revision", help="revision byte that the tie pairs must drive, for example 0x02")
    parser.add_argument("--used", help="connection table of a change whose spares are taken out of the counts")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # spares that a change wired up, with the pins that it moved
    used = {}
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 2 or "/" not in words[0]:
                    raise SystemExit(f"spare check: unreadable line in {args.used}: {line.strip()}")
                inst, pin = words[0].rsplit("/", 1)
                if GROUP.match(inst):
                    used.setdefault(inst, {})[pin] = words[1]

    sizes, directions = read_lefs(args.lef)
    components, nets = read_def(args.def_file)
    print(f"spare check: {args.def_file}, {len(components)} components, {len(nets)} nets", flush=True)
    faults = []
    lines = []

    def centre(name):
        item = components[name]
        if item["master"] not in sizes:
            raise SystemExit(f"spare check: no LEF size for {item['master']}")
        width, height = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return item["x"] + width / 2, item["y"] + height / 2

    # connections of every pin
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    # gather the groups
    groups = {}
    for name, item in components.items():
        match = GROUP.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    lines.append(f"groups {len(groups)} (expected {args.groups})")
    if len(groups) != args.groups:
        faults.append(f"{len(groups)} spare groups, expected {args.groups}")

    centres = {}
    spare_count = 0
    used_count = 0
    for group, names in sorted(groups.items()):
        prefix = f"spare_g{group:02d}"
        tie = f"{prefix}_tie"
        counts = {}
        for name in names:
            if name != tie:
                counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
        if counts != MIX:
            faults.append(f"{prefix}: mix {sorted(counts.items())} differs from the plan's")
        if tie not in components or components[tie]["master"] != TIE:
            faults.append(f"{prefix}: no {TIE} tie cell")
            continue
        tie_net = pin_net.get((tie, "L"))
        if tie_net is None:
            faults.append(f"{prefix}: the tie cell drives no net")
        for name in names:
            item = components[name]
            if item["status"] != "FIXED":
                faults.append(f"{name}: {item['status'] or 'unplaced'}, not fixed")
            if name == tie:
                continue
            if name in used:
                used_count += 1
            else:
                spare_count += 1
            for pin, direction in directions[item["master"]].items():
                net = pin_net.get((name, pin))
                if name in used and pin in used[name]:
                    if net != used[name][pin]:
                        faults.append(f"{name}/{pin}: on {net}, where the change put it on {used[name][pin]}")
                    continue
                if direction == "INPUT":
                    if net is None:
                        faults.append(f"{name}/{pin}: input floats")
                    elif net != tie_net:
                        faults.append(f"{name}/{pin}: input on {net}, not on the group's tie net")
                elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    faults.append(f"{name}/{pin}: output drives {net}")
        if tie_net is not None:
            foreign = [inst for inst, pin in nets[tie_net] if inst != "PIN" and not inst.startswith(prefix + "_")]
            if foreign:
                faults.append(f"{prefix}: tie net also reaches {foreign[:3]}")
        xs, ys = zip(*(centre(name) for name in names))
        centres[prefix] = (sum(xs) / len(xs), sum(ys) / len(ys))
        lines.append(f"group {prefix} centre {centres[prefix][0]:.2f} {centres[prefix][1]:.2f} cells {len(names)}")
    lines.append(f"spare cells {spare_count}")
    if args.used:
        lines.append(f"used spare cells {used_count}")
        missing = sorted(set(used) - set(name for names in groups.values() for name in names))
        if missing:
            faults.append(f"the change names spares that the layout lacks: {missing[:3]}")

    # keep-out around macros and partitions
    blocks = []
    for name, item in components.items():
        if BLOCKS.match(item["master"]) and item["x"] is not None:
            width, height = sizes[item["master"]]
            if item["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, item["x"], item["y"], item["x"] + width, item["y"] + height))
    for names in groups.values():
        for name in names:
            x, y = components[name]["x"], components[name]["y"]
            width, height = sizes[components[name]["master"]]
            for block, x0, y0, x1, y1 in blocks:
                # compare in nanometres, since sums of microns in floating point can land a
                # cell that abuts the halo a fraction of a picometre inside it
                box = [round(v * 1000) for v in (x, y, x + width, y + height, x0, y0, x1, y1)]
                halo = round(HALO_UM * 1000)
                if box[0] < box[6] + halo and box[2] > box[4] - halo and box[1] < box[7] + halo and box[3] > box[5] - halo:
                    faults.append(f"{name}: inside the {HALO_UM} um halo of {block}")

    # farthest logic cell from its nearest group
    worst, worst_cell = 0.0, None
    logic = 0
    for name, item in components.items():
        if item["x"] is None or SKIPPED.match(item["master"]) or BLOCKS.match(item["master"]) or GROUP.match(name):
            continue
        logic += 1
        x, y = centre(name)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) if centres else float("inf")
        if distance > worst:
            worst, worst_cell = distance, name
    lines.append(f"logic cells {logic}")
    lines.append(f"largest distance {worst:.1f} um at {worst_cell} (limit {args.limit:.1f} um)")
    if worst > args.limit:
        faults.append(f"{worst_cell} is {worst:.1f} um from the nearest group, over the limit of {args.limit:.1f} um")

    # revision tie pairs
    if args.revision is not None:
        value = int(args.revision, 0)
        pair_centres = []
        for bit in range(8):
            pair = [f"u_apb_port.u_revision.u_bit{bit}_tie", f"u_apb_port.u_revision.u_bit{bit}_other"]
            want = "TIEHIx1_ASAP7_75t_R" if (value >> bit) & 1 else "TIELOx1_ASAP7_75t_R"
            if any(name not in components for name in pair):
                faults.append(f"revision bit {bit}: tie pair missing")
                continue
            masters = sorted(components[name]["master"] for name in pair)
            if masters != ["TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"]:
                faults.append(f"revision bit {bit}: pair of {masters}, not one TIEHI and one TIELO")
                continue
            loads = {}
            for name in pair:
                pin = "H" if components[name]["master"].startswith("TIEHI") else "L"
                net = pin_net.get((name, pin))
                loads[name] = (net, len(nets[net]) - 1 if net else 0)
            driving = [name for name in pair if loads[name][1] > 0]
            if len(driving) != 1:
                faults.append(f"revision bit {bit}: {len(driving)} cells of the pair drive a load")
                continue
            tie = driving[0]
            other = pair[1] if tie == pair[0] else pair[0]
            if components[tie]["master"] != want:
                faults.append(f"revision bit {bit}: {components[tie]['master']} drives it, expected {want} for {args.revision}")
            (tx, ty), (ox, oy) = centre(tie), centre(other)
            gap = abs(tx - ox) + abs(ty - oy)
            if gap > PAIR_UM:
                faults.append(f"revision bit {bit}: pair {gap:.2f} um apart, over {PAIR_UM} um")
            pair_centres.append((tx, ty))
            lines.append(f"revision bit {bit} {tie.rsplit('.', 1)[1]} {components[tie]['master']} {tx:.3f} {ty:.3f} other {ox:.3f} {oy:.3f} loads {loads[tie][1]}")
        if pair_centres:
            xs, ys = zip(*pair_centres)
            span = max(max(xs) - min(xs), max(ys) - min(ys))
            lines.append(f"revision pairs span {span:.2f} um")
            if span > REVISION_BOX_UM:
                faults.append(f"revision pairs spread over {span:.2f} um, over {REVISION_BOX_UM} um")

    for fault in faults:
        lines.append(f"fault {fault}")
    lines.append("spare check: " + ("FAIL" if faults else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("group "):
            print(f"spare check: {line}" if not line.startswith("spare check") else line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
