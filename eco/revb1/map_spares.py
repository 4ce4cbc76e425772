#!/usr/bin/env python3
"""Maps a netlist patch onto free spare cells of the routed database."""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "revb"))
from netlist_patch import read_liberty, read_locations, read_netlist  # noqa: E402

FANOUT = 8
MICRON = 1000.0


# The patch as netlist_patch.py writes it: Tcl lists of braced items
def tcl_items(text):
    items = []
    depth = 0
    start = None
    for index, char in enumerate(text):
        if char == "\\":
            continue
        if char == "{" and (index == 0 or text[index - 1] != "\\"):
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == "}" and (index == 0 or text[index - 1] != "\\"):
            depth -= 1
            if depth == 0:
                items.append(text[start:index])
    return items


def words(text):
    found = []
    for match in re.finditer(r"\{((?:\\.|[^{}])*)\}|(\{(?:[^{}]|\{[^{}]*\})*\})|(\S+)", text):
        found.append(match.group(1) if match.group(1) is not None else (match.group(2) or match.group(3)))
    return found


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_patch(path):
    text = open(path).read()
    sections = {}
    for name, body in re.findall(r"set (patch_\w+) \{\n(.*?)\n\}", text + "\n", re.S):
        sections[name] = [item for item in tcl_items(body)]
    for name in ("patch_cells", "patch_reconnect"):
        if name not in sections:
            sys.exit(f"map_spares: no {name} in {path}")
    cells = {}
    for item in sections["patch_cells"]:
        parts = words(item)
        name, master, x, y, connections = plain(parts[0]), parts[1], float(parts[2]), float(parts[3]), parts[4]
        pin_words = words(connections[1:-1])
        pins = {pin_words[i]: plain(pin_words[i + 1]) for i in range(0, len(pin_words), 2)}
        cells[name] = {"master": master, "place": (x * MICRON, y * MICRON), "pins": pins}
    reconnect = []
    for item in sections["patch_reconnect"]:
        parts = words(item)
        reconnect.append((plain(parts[0]), parts[1], plain(parts[2])))
    dead = [plain(words(item)[0]) for item in sections.get("patch_dead", [])]
    return cells, reconnect, dead


def db(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch from netlist_patch.py")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files")
    parser.add_argument("--spare-liberty", required=True, help="Liberty of the spare logic cells")
    parser.add_argument("--map", required=True, help="spare map of the start")
    parser.add_argument("--start", required=True, help="flat netlist of the start")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start")
    parser.add_argument("--work", required=True, help="folder for the Yosys runs")
    parser.add_argument("--tcl", required=True, help="wiring for eco.tcl")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    library = read_liberty(arguments.liberty)
    stdcell = next(path for path in arguments.liberty if "stdcell" in os.path.basename(path))
    cells, reconnect, dead = read_patch(arguments.patch)
    ports, start_cells = read_netlist(arguments.start)
    locations = read_locations(arguments.def_file)
    print(f"map: {len(cells)} patch cells, {len(reconnect)} start pins reconnected, {len(dead)} start gates left without load")

    # Start netlist: loads and drivers of every net
    start_driver = {}
    start_loads = defaultdict(list)
    for name, (master, pins) in start_cells.items():
        outputs = library.get(master, {}).get("outputs", {})
        for pin, net in pins.items():
            if pin in outputs or pin.split("[")[0] in outputs:
                start_driver[net] = name
            elif not master.startswith("sg13g2_antenna"):
                start_loads[net].append((name, pin))

    # Spares
    spares = {}
    with open(arguments.map) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["use"] != "free":
                continue
            spares[row["instance"]] = (row["cell"], float(row["x_um"]) * MICRON, float(row["y_um"]) * MICRON, int(row["cluster"]))
    print(f"map: {len(spares)} free spares in the map")

    # Patch cells by kind
    flops = {n: c for n, c in cells.items() if library[c["master"]]["sequential"]}
    buffers = {n: c for n, c in cells.items() if c["master"].startswith("sg13g2_buf")}
    logic = {n: c for n, c in cells.items() if n not in flops and n not in buffers}

    # Logic as a module for Yosys
    def outputs_of(cell):
        return library[cell["master"]]["outputs"]

    logic_driven = {}
    logic_read = set()
    for name, cell in logic.items():
        for pin, net in cell["pins"].items():
            if pin in outputs_of(cell):
                logic_driven[net] = name
            else:
                logic_read.add(net)
    outside_read = set()
    for name, cell in list(flops.items()) + list(buffers.items()):
        for pin, net in cell["pins"].items():
            if pin not in outputs_of(cell):
                outside_read.add(net)
    outside_read.update(net for _, _, net in reconnect)
    module_inputs = sorted(logic_read - set(logic_driven))
    module_outputs = sorted(net for net in logic_driven if net in outside_read or net in start_loads)
    if not module_outputs and logic:
        sys.exit("map: the patch logic drives nothing")

    def write_module(path, top, instances):
        with open(path, "w") as out:
            out.write(f"// Generated by eco/revb1/map_spares.py from {arguments.patch}\n")
            names = [verilog_name(net) for net in module_inputs + module_outputs]
            out.write(f"module {top} ({', '.join(names)});\n")
            for net in module_inputs:
                out.write(f"  input {verilog_name(net)};\n")
            for net in module_outputs:
                out.write(f"  output {verilog_name(net)};\n")
            internal = sorted(set(logic_driven) - set(module_outputs))
            for net in internal:
                out.write(f"  wire {verilog_name(net)};\n")
            for name, cell in sorted(instances.items()):
                connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(cell["pins"].items()))
                out.write(f"  {cell['master']} {verilog_name(name)} ({connections});\n")
            out.write("endmodule\n")

    work = os.path.abspath(arguments.work)
    write_module(f"{work}/patch.v", "patch", logic)

    # Mapping onto the spare types, then a proof that it is the same logic
    script = f"""
read_liberty -ignore_miss_func {stdcell}
read_verilog {work}/patch.v
hierarchy -top patch
flatten
opt -purge
abc -liberty {os.path.abspath(arguments.spare_liberty)}
opt_clean -purge
rename -enumerate -pattern revb1_gate_% t:sg13g2_*
write_json {work}/mapped.json
write_verilog -noattr {work}/mapped.v
"""
    with open(f"{work}/map.ys", "w") as out:
        out.write(script)
    run = subprocess.run(["yosys", "-q", "-l", f"{work}/map.log", "-s", f"{work}/map.ys"], capture_output=True, text=True)
    if run.returncode:
        sys.exit(f"map: Yosys mapping failed, see {work}/map.log\n{run.stderr[-2000:]}")
    proof = f"""
read_liberty -ignore_miss_func {stdcell}
read_verilog {work}/patch.v
rename patch gold
read_verilog {work}/mapped.v
rename patch gate
flatten
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -enable_undef miter
"""
    with open(f"{work}/proof.ys", "w") as out:
        out.write(proof)
    run = subprocess.run(["yosys", "-q", "-l", f"{work}/proof.log", "-s", f"{work}/proof.ys"], capture_output=True, text=True)
    if run.returncode:
        sys.exit(f"map: the mapped logic differs from the patch, see {work}/proof.log")
    print(f"map: mapped logic proved equal to the patch logic by SAT ({work}/proof.log)")

    # Mapped cells and their nets; Yosys' own nets get names of the patch
    design = json.load(open(f"{work}/mapped.json"))["modules"]["patch"]
    bit_net = {}
    for name, port in design["ports"].items():
        bit_net[port["bits"][0]] = name
    for name, info in design["netnames"].items():
        if name in design["ports"] or name.startswith("$") or info.get("hide_name"):
            continue
        bit_net.setdefault(info["bits"][0], name)
    count = [0]

    def net_of(bit):
        if bit in ("0", "1"):
            sys.exit("map: the mapped logic needs a constant, which no spare gives")
        if bit not in bit_net:
            count[0] += 1
            bit_net[bit] = f"u_core/u_host/revb1_map_{count[0]}_net"
        return bit_net[bit]

    mapped = {}
    for name, cell in sorted(design["cells"].items()):
        mapped[name] = {"master": cell["type"], "pins": {pin: net_of(bits[0]) for pin, bits in cell["connections"].items()}}
    # Module outputs that abc left as plain wires from an input need a buffer
    for net in module_outputs:
        if net not in [n for c in mapped.values() for p, n in c["pins"].items() if p in ("Y", "X")]:
            sys.exit(f"map: output {net} is not driven by a mapped gate")
    kinds = defaultdict(int)
    for cell in mapped.values():
        kinds[cell["master"]] += 1
    print(f"map: {len(logic)} patch gates mapped to {len(mapped)} spare-type gates: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Where each cell wants to be: the mean of the start cells on its nets
    # and of its neighbours in the patch, refined a few times
    every = {}
    every.update({n: {"master": c["master"], "pins": c["pins"]} for n, c in flops.items()})
    every.update({n: {"master": c["master"], "pins": c["pins"]} for n, c in buffers.items()})
    every.update(mapped)
    net_cells = defaultdict(set)
    for name, cell in every.items():
        for net in cell["pins"].values():
            net_cells[net].add(name)
    reconnected = defaultdict(list)
    for name, pin, net in reconnect:
        reconnected[net].append(name)
    anchors = {}
    for name, cell in every.items():
        points = []
        for net in cell["pins"].values():
            if net in start_driver and start_driver[net] in locations:
                points.append(locations[start_driver[net]])
            points += [locations[load] for load, _ in start_loads.get(net, []) if load in locations]
            points += [locations[load] for load in reconnected.get(net, []) if load in locations]
        anchors[name] = points
    place = {n: cells[n]["place"] for n in list(flops) + list(buffers)}
    for _ in range(20):
        for name in mapped:
            points = list(anchors[name])
            for net in mapped[name]["pins"].values():
                points += [place[other] for other in net_cells[net] if other != name and other in place]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name in every if name not in place]
    if missing:
        sys.exit(f"map: no place for {missing[:5]}")

    # Spares: registers first, then buffers, then gates, each taking the
    # nearest free spare of its type
    def take(name, masters):
        x, y = place[name]
        best = None
        for spare, (cell, sx, sy, cluster) in spares.items():
            if cell not in masters:
                continue
            gap = math.hypot(sx - x, sy - y)
            if best is None or gap < best[0] or (gap == best[0] and spare < best[1]):
                best = (gap, spare)
        if best is None:
            sys.exit(f"map: no free spare {' or '.join(masters)} left for {name}")
        cell, sx, sy, cluster = spares.pop(best[1])
        return best[1], cell, best[0]

    assignment = {}
    for name in sorted(flops):
        assignment[name] = take(name, {"sg13g2_sdfrbpq_1"})
    for name in sorted(buffers):
        assignment[name] = take(name, {"sg13g2_buf_4", "sg13g2_buf_8"})
    order = sorted(mapped, key=lambda name: (place[name][0], place[name][1], name))
    for name in order:
        assignment[name] = take(name, {mapped[name]["master"]})

    # Taps: every start net that a spare now reads, with its loads after
    # the patch. No driver may pass the fanout limit.
    new_loads = defaultdict(list)
    for name, cell in every.items():
        outputs = library[cell["master"]]["outputs"]
        for pin, net in cell["pins"].items():
            if pin not in outputs:
                new_loads[net].append((assignment[name][0], pin))
    moved_loads = defaultdict(int)
    for name, pin, net in reconnect:
        old = start_cells[name][1].get(pin)
        if old:
            moved_loads[old] += 1
    over = 0
    taps = []
    for net in sorted(new_loads):
        if net not in start_driver and net not in ports:
            continue
        before = len(start_loads.get(net, []))
        after = before - moved_loads[net] + len(new_loads[net])
        driver = start_driver.get(net, net)
        taps.append((net, driver, before, after))
        if after > FANOUT:
            over += 1
    print(f"map: {len(taps)} taps on start nets")
    for net, driver, before, after in taps:
        print(f"map: tap {net} from {driver}: {before} loads before, {after} after{'  OVER THE LIMIT' if after > FANOUT else ''}")
    if over:
        sys.exit(f"map: {over} start nets would pass {FANOUT} loads")

    # Wiring
    moved_far = 0
    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/revb1/map_spares.py from {arguments.patch} and {arguments.map}\n")
        out.write("set spare_wiring {\n")
        for name in sorted(every, key=lambda n: assignment[n][0]):
            spare, cell, gap = assignment[name]
            connections = " ".join(f"{pin} {{{db(net)}}}" for pin, net in sorted(every[name]["pins"].items()))
            out.write(f"    {{{spare} {cell} {{{db(name)}}} {gap / MICRON:.1f} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set spare_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"    {{{{{db(name)}}} {pin} {{{db(net)}}}}}\n")
        out.write("}\n")
        out.write("set spare_flops {\n")
        for name in sorted(flops):
            out.write(f"    {{{assignment[name][0]} {{{db(name)}}}}}\n")
        out.write("}\n")
        out.write("set spare_dead {\n")
        for name in dead:
            out.write(f"    {{{db(name)}}}\n")
        out.write("}\n")
    for name in sorted(every, key=lambda n: assignment[n][0]):
        spare, cell, gap = assignment[name]
        moved_far = max(moved_far, gap)
        print(f"map: {name} ({every[name]['master']}) on {spare}, {gap / MICRON:.1f} um from where it wants to be")
    print(f"map: {len(every)} spares used, farthest {moved_far / MICRON:.1f} um from its place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
