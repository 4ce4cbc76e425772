#!/usr/bin/env python3
"""Spare cell clusters of a final DEF against its spare map: cells, contents, ties and reach of every register."""

import argparse
import csv
import math
import os
import re
import sys

REACH = 150.0
FANOUT = 8
HEADER = ["instance", "cell", "cluster", "kind", "x_um", "y_um", "orient", "ties", "use"]
KINDS = ("grid", "channel", "moved")
PLAN = {
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_dllrq_1": 1,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_buf_4": 1,
    "sg13g2_buf_8": 1,
    "sg13g2_antennanp": 1,
}
TOLERANCE = 0.0015


class Unreadable(Exception):
    pass


def read_liberty(path):
    """Pins of every cell: direction, clock flag, function and the inactive level of clear and preset pins."""
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^;"]*?)"?\s*;')
    cells = {}
    stack = []
    with open(path) as library:
        for number, line in enumerate(library, 1):
            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = {"pins": {}, "inactive": {}}
            elif "{" in line:
                raise Unreadable(f"{path}:{number}: unreadable group")
            else:
                match = attribute.match(line)
                cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
                if match and cell:
                    key, value = match.groups()
                    pin = stack[-1][1] if stack[-1][0] == "pin" else None
                    if pin and key in ("direction", "clock", "function"):
                        cells[cell]["pins"].setdefault(pin, {})[key] = value.strip()
                    elif stack[-1][0] in ("ff", "latch") and key in ("clear", "preset"):
                        for negated, name, postfix in re.findall(r"(!?)\s*(\w+)\s*('?)", value):
                            cells[cell]["inactive"][name] = 1 if (negated or postfix) else 0
            for _ in range(line.count("}")):
                if not stack:
                    raise Unreadable(f"{path}:{number}: unbalanced braces")
                stack.pop()
    if stack or not cells:
        raise Unreadable(f"{path}: no complete cell library")
    for cell in cells.values():
        pins = cell["pins"]
        cell["inputs"] = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
        cell["clock"] = any(pin.get("clock") == "true" for pin in pins.values() if pin.get("direction") == "input")
        outputs = [pin.get("function") for pin in pins.values() if pin.get("direction") == "output"]
        cell["tie"] = None
        if not cell["inputs"] and len(outputs) == 1 and outputs[0] in ("0", "1"):
            cell["tie"] = int(outputs[0])
    return cells


def read_lef(path):
    sizes = {}
    macro = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) > 1:
                macro = fields[1]
            elif macro and fields[:1] == ["SIZE"]:
                if len(fields) < 4 or fields[2] != "BY":
                    raise Unreadable(f"{path}: unreadable SIZE of {macro}")
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return sizes


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} says {match.group(1)}, {len(statements)} listed")
    return statements


def read_def(path):
    """Units, the components (cell, status, x, y, orient) and the connections of every net."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")

    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    components = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"{path}: unreadable component '{statement[:80]}'")
        place = placement.search(statement)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+ (PLACED|FIXED|COVER)\b", statement):
            raise Unreadable(f"{path}: unreadable placement of {fields[1]}")
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        components[fields[1]] = (fields[2], status, x, y, orient)

    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    for statement in section(text, "NETS", path):
        fields = statement.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            raise Unreadable(f"{path}: unreadable net '{statement[:80]}'")
        head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0]
        nets[fields[1]] = pin.findall(head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else "")
    return int(units.group(1)), components, nets


def read_map(path):
    rows = {}
    with open(path, newline="") as handle:
        first = handle.readline()
        if not first.startswith("# Generated by"):
            raise Unreadable(f"{path}:1: no '# Generated by' line")
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Unreadable(f"{path}:2: header is not {','.join(HEADER)}")
        for number, fields in enumerate(reader, 3):
            if not fields:
                continue
            if len(fields) != len(HEADER):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            row = dict(zip(HEADER, fields))
            try:
                row["cluster"] = int(row["cluster"])
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
                row["ties"] = dict(tie.split("=", 1) for tie in row["ties"].split())
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable cluster, centre or ties")
            if row["kind"] not in KINDS or not row["use"] or not row["instance"].startswith("spare_"):
                raise Unreadable(f"{path}:{number}: unreadable kind, use or instance")
            if row["instance"] in rows:
                raise Unreadable(f"{path}:{number}: {row['instance']} listed twice")
            rows[row["instance"]] = row
    if not rows:
        raise Unreadable(f"{path}: no spare listed")
    return rows


def centre(component, sizes, units):
    cell, _, x, y, orient = component
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def cluster_centres(rows):
    members = {}
    for row in rows.values():
        members.setdefault(row["cluster"], []).append(row)
    centres = {}
    for cluster, cells in members.items():
        centres[cluster] = (sum(row["x_um"] for row in cells) / len(cells),
                            sum(row["y_um"] for row in cells) / len(cells),
                            cells[0]["kind"])
    return members, centres


def registers(components, library, sizes, units):
    """Placed standard cells with a clock pin, spares left out, as name -> centre."""
    found = {}
    for name, component in components.items():
        cell = library.get(component[0])
        if not cell or not cell["clock"] or name.startswith("spare_") or component[1] == "UNPLACED":
            continue
        if component[0] not in sizes:
            raise Unreadable(f"no LEF size of {component[0]} ({name})")
        found[name] = centre(component, sizes, units)
    return found


def nearest(point, centres, skip=()):
    best = (math.inf, None)
    for cluster, (x, y, _) in centres.items():
        if cluster in skip:
            continue
        best = min(best, (math.hypot(point[0] - x, point[1] - y), cluster))
    return best


def shown(items, count=5):
    return "; ".join(items[:count]) + (f"; and {len(items) - count} more" if len(items) > count else "")


def plain(name):
    return name.replace("\\", "")


def default_path(relative):
    home = os.environ.get("FLOW_HOME")
    return os.path.join(home, "platforms/ihp-sg13g2", relative) if home else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the stepping")
    parser.add_argument("spare_map", help="spare map of eco/spares/spares.tcl or of a later ECO")
    parser.add_argument("--lef", default=default_path("lef/sg13g2_stdcell.lef"))
    parser.add_argument("--liberty", default=default_path("lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()

    try:
        if not args.lef or not args.liberty:
            raise Unreadable("no standard cell LEF or Liberty (set FLOW_HOME or give --lef and --liberty)")
        library = read_liberty(args.liberty)
        sizes = read_lef(args.lef)
        units, components, nets = read_def(args.def_file)
        rows = read_map(args.spare_map)
        found = registers(components, library, sizes, units)
        for row in rows.values():
            if row["cell"] not in library or row["cell"] not in sizes:
                raise Unreadable(f"{args.spare_map}: {row['instance']} is a {row['cell']}, not in the LEF and Liberty")
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL spare-map: {error}")
        return 1
    failed = []

    # Spares of the DEF against the map
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    problems = []
    for name in sorted(spares):
        row = rows.get(name)
        if not row:
            problems.append(f"{name} is not in the map")
            continue
        if spares[name][0] != row["cell"]:
            problems.append(f"{name} is a {spares[name][0]} in the DEF, a {row['cell']} in the map")
            continue
        x, y = centre(spares[name], sizes, units)
        if abs(x - row["x_um"]) > TOLERANCE or abs(y - row["y_um"]) > TOLERANCE:
            problems.append(f"{name} at ({x:.3f}, {y:.3f}) um in the DEF, ({row['x_um']:.3f}, {row['y_um']:.3f}) in the map")
    problems += [f"{name} is not in the DEF" for name in sorted(set(rows) - set(spares))]
    if problems:
        print(f"FAIL spares: {len(problems)} differences between the DEF and the map: {shown(problems)}")
        failed.append("spares")
    else:
        print(f"PASS spares: {len(spares)} spare_* components, each in the map with its cell and centre, "
              "and nothing listed that the DEF lacks")

    # Cluster contents
    members, centres = cluster_centres(rows)
    kinds = {kind: sum(1 for value in centres.values() if value[2] == kind) for kind in KINDS}
    problems = []
    for cluster in sorted(members):
        counts = {}
        for row in members[cluster]:
            counts[row["cell"]] = counts.get(row["cell"], 0) + 1
        wrong = [f"{counts.get(cell, 0)} {cell}" for cell, count in PLAN.items() if counts.get(cell, 0) != count]
        wrong += [f"{count} {cell}" for cell, count in counts.items() if cell not in PLAN and library[cell]["tie"] is None]
        if not any(library[cell]["tie"] is not None for cell in counts):
            wrong.append("no tie cell")
        if len({row["kind"] for row in members[cluster]}) > 1:
            wrong.append("more than one kind")
        if wrong:
            problems.append(f"cluster {cluster}: {', '.join(wrong)}")
    by_kind = ", ".join(f"{kind} {count}" for kind, count in kinds.items())
    contents = ", ".join(f"{count} {cell[7:]}" for cell, count in PLAN.items())
    if problems:
        print(f"FAIL clusters: {len(problems)} of {len(members)} clusters differ from the contents ({contents}): {shown(problems)}")
        failed.append("clusters")
    else:
        print(f"PASS clusters: {len(members)} clusters ({by_kind}), each with {contents} and tie cells")

    # Inputs of free spares on ties
    connection = {}
    for net, pins in nets.items():
        for pin in pins:
            connection[pin] = net
    tie_net = {}
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst in components and library.get(components[inst][0], {}).get("tie") is not None]
        if drivers:
            tie_net[net] = drivers[0]
    free = [row for row in rows.values() if row["use"] == "free"]
    free_logic = [row for row in free if library[row["cell"]]["tie"] is None]
    problems = []
    inputs = 0
    for row in sorted(free, key=lambda row: row["instance"]):
        name = row["instance"]
        if name not in spares:
            continue
        cell = library[row["cell"]]
        for pin in cell["inputs"]:
            inputs += 1
            level = cell["inactive"].get(pin, 0)
            net = connection.get((name, pin))
            tie = tie_net.get(net)
            if net is None:
                problems.append(f"{name}/{pin} unconnected")
            elif tie is None:
                problems.append(f"{name}/{pin} on {plain(net)}, which no tie cell drives")
            elif library[components[tie][0]]["tie"] != level:
                problems.append(f"{name}/{pin} on {tie}, a {components[tie][0]}, must be tied {'high' if level else 'low'}")
            elif row["ties"].get(pin) != tie:
                problems.append(f"{name}/{pin} on {tie}, the map says {row['ties'].get(pin, 'nothing')}")
    high = sorted({pin for row in free for pin in library[row["cell"]]["inactive"]
                   if library[row["cell"]]["inactive"][pin]})
    if free_logic and not inputs:
        print("FAIL ties: no free spare of the map is in the DEF")
        failed.append("ties")
    elif problems:
        print(f"FAIL ties: {len(problems)} inputs of free spares off their tie: {shown(problems)}")
        failed.append("ties")
    else:
        print(f"PASS ties: {inputs} inputs of {len(free_logic)} free spares on tie cells as the map lists them "
              f"({'/'.join(high) or 'no pin'} high, every other input low)")

    # Loads of the tie nets that reach spares
    loads = {}
    for net, tie in tie_net.items():
        pins = nets[net]
        if tie.startswith("spare_") or any(inst.startswith("spare_") for inst, _ in pins):
            loads[net] = sum(1 for inst, _ in pins if inst != tie)
    over = [f"{plain(net)} {count}" for net, count in sorted(loads.items()) if count > FANOUT]
    span = f"{min(loads.values())} to {max(loads.values())} loads" if loads else "no net"
    if not loads:
        print("FAIL tie-loads: no tie net reaches a spare")
        failed.append("tie-loads")
    elif over:
        print(f"FAIL tie-loads: {len(over)} of {len(loads)} tie nets of the spares carry more than {FANOUT} loads: {shown(over)}")
        failed.append("tie-loads")
    else:
        print(f"PASS tie-loads: {len(loads)} tie nets of the spares, {span} ({FANOUT} at most)")

    # Reach of every register
    distances = sorted(((nearest(point, centres), name) for name, point in found.items()), reverse=True)
    beyond = [f"{plain(name)} {distance:.1f} um" for (distance, _), name in distances if distance > REACH]
    if distances:
        (distance, cluster), name = distances[0]
        farthest = (f"farthest {plain(name)} at {distance:.1f} um from cluster {cluster} "
                    f"({centres[cluster][2]}, centre {centres[cluster][0]:.1f}, {centres[cluster][1]:.1f} um)")
    if not found:
        print(f"FAIL coverage: no register with a clock pin in {args.def_file}")
        failed.append("coverage")
    elif beyond:
        print(f"FAIL coverage: {len(beyond)} of {len(found)} registers more than {REACH:.0f} um from every cluster "
              f"centre: {shown(beyond)}; {farthest}")
        failed.append("coverage")
    else:
        print(f"PASS coverage: {len(found)} registers, each within {REACH:.0f} um of a cluster centre; {farthest}")

    used = len(rows) - len(free)
    print(f"spares: {len(rows)} cells in {len(members)} clusters ({by_kind}), {len(free)} free, {used} used")
    if failed:
        print(f"spare-map: {args.def_file} fails on {', '.join(failed)}")
        return 1
    print(f"spare-map: {args.def_file} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
