#!/usr/bin/env python3
"""Functional patch of the routed netlist from a synthesis of the changed RTL."""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Random words of four densities, so that wide decodes are hit too
SEGMENT = 1024
WIDTH = 5 * SEGMENT
DIRECTED = []
MASK = (1 << WIDTH) - 1
FANOUT = 8
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
# Pins that the patch leaves alone: clocks, scan and supplies. The scan
# outputs differ on purpose, since the layout's chains end on the pad muxes.
SKIPPED_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "SCD", "SCE"}
CONSTANT_CELLS = {"sg13g2_tielo": 0, "sg13g2_tiehi": MASK}


# Liberty: pin directions and the functions of combinational outputs
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        cell_depth = 0
        for line in open(path, errors="replace"):
            stripped = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if found:
                cell = {"inputs": set(), "outputs": {}, "sequential": False}
                cells[found.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                if found:
                    group = found.group(2)
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                    cell["sequential"] = True
                elif group and re.match(r"direction\s*:", stripped):
                    direction = stripped.split(":")[1].strip(" ;\"")
                    if direction == "output":
                        cell["outputs"].setdefault(group, None)
                    else:
                        cell["inputs"].add(group)
                elif group and re.match(r"function\s*:", stripped):
                    cell["outputs"][group] = stripped.split(":", 1)[1].strip(" ;\"")
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                group = None
    return cells


def compile_function(text):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    return eval("lambda v: (" + code + ")")


# Flat netlist as OpenROAD writes it
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = bare(name)
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\n)*?)\)\s*(?:,|$)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [bare(part) for part in re.findall(IDENTIFIER, value[1:-1])]
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            else:
                pins[pin] = bare(value)
        cells[bare(name)] = (master, pins)
    return ports, cells


class Design:
    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.supports = {}
        self.aliases = {}

    def output_pins(self, master):
        cell = self.library.get(master)
        return cell["outputs"] if cell else {}

    def is_register(self, name):
        cell = self.library.get(self.cells[name][0])
        return bool(cell and cell["sequential"] and "CLK" in self.cells[name][1])

    def value(self, net):
        if net in self.values:
            return self.values[net]
        # Depth first without recursion. A net met again on its own path is
        # a loop, cut with a value of its own.
        stack = [(net, False)]
        path = set()
        while stack:
            current, leaving = stack.pop()
            if current in self.values:
                continue
            if not leaving and current in path:
                self.values[current] = cut_value("loop", current)
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = cut_value("port", current)
                continue
            name, pin = source
            master, pins = self.cells[name]
            cell = self.library.get(master)
            function = cell["outputs"].get(pin) if cell else None
            if master in CONSTANT_CELLS:
                self.values[current] = CONSTANT_CELLS[master]
            elif function in ("IQ", "IQN") and "CLK" in cell["inputs"]:
                state = cut_value("register", self.aliases.get(name, name))
                self.values[current] = state if function == "IQ" else ~state & MASK
            elif cell is None or cell["sequential"] or function is None:
                self.values[current] = cut_value(name, pin)
            else:
                inputs = {p: n for p, n in pins.items() if p in cell["inputs"]}
                if not leaving:
                    path.add(current)
                    stack.append((current, True))
                    stack.extend((n, False) for n in inputs.values() if n not in self.values)
                    continue
                path.discard(current)
                self.values[current] = compiled(master, pin)({p: self.values[n] for p, n in inputs.items()}) & MASK
        return self.values[net]

    def support(self, net):
        """Registers, ports and macro pins that a net depends on."""
        if net in self.supports:
            return self.supports[net]
        stack = [(net, False)]
        path = set()
        while stack:
            current, leaving = stack.pop()
            if current in self.supports:
                continue
            if not leaving and current in path:
                self.supports[current] = frozenset([("loop", current)])
                continue
            source = self.driver.get(current)
            if source is None:
                self.supports[current] = frozenset([("port", current)])
                continue
            name, pin = source
            master, pins = self.cells[name]
            cell = self.library.get(master)
            function = cell["outputs"].get(pin) if cell else None
            if master in CONSTANT_CELLS:
                self.supports[current] = frozenset()
            elif function in ("IQ", "IQN") and "CLK" in cell["inputs"]:
                self.supports[current] = frozenset([("register", self.aliases.get(name, name))])
            elif cell is None or cell["sequential"] or function is None:
                self.supports[current] = frozenset([(name, pin)])
            else:
                inputs = [n for p, n in pins.items() if p in cell["inputs"]]
                if not leaving:
                    path.add(current)
                    stack.append((current, True))
                    stack.extend((n, False) for n in inputs if n not in self.supports)
                    continue
                path.discard(current)
                self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
        return self.supports[net]


def exhaustive(keys):
    """Values of the keys that together run through every combination."""
    size = 1 << len(keys)
    full = (1 << size) - 1
    values = {}
    for index, key in enumerate(sorted(keys)):
        run = 1 << index
        block = ((1 << run) - 1) << run
        values[key] = full // ((1 << 2 * run) - 1) * block
    return values, full


def exact(design, net, values, full, memo):
    """A net's value for given values of its support."""
    if net in memo:
        return memo[net]
    stack = [(net, False)]
    while stack:
        current, leaving = stack.pop()
        if current in memo:
            continue
        keys = design.support(current)
        source = design.driver.get(current)
        name, pin = source if source else (None, None)
        master, pins = design.cells[name] if source else (None, {})
        cell = design.library.get(master) if source else None
        function = cell["outputs"].get(pin) if cell else None
        if master in CONSTANT_CELLS:
            memo[current] = full if CONSTANT_CELLS[master] else 0
        elif source is None or cell is None or cell["sequential"] or function is None or len(keys) == 1 and \
                next(iter(keys))[0] == "loop":
            key = next(iter(keys))
            memo[current] = values[key]
            if function == "IQN":
                memo[current] = ~values[key] & full
        else:
            inputs = {p: n for p, n in pins.items() if p in cell["inputs"]}
            if not leaving:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs.values() if n not in memo)
                continue
            memo[current] = compiled(master, pin)({p: memo[n] for p, n in inputs.items()}) & full
    return memo[net]


EXACT_LIMIT = 22


def rare(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64


def proved(left, right, combine=None):
    """Whether two nets agree on every input, where their supports are small
    enough to run through. left and right are (design, net); combine, if
    given, joins right with a third (design, net) first. None if too wide."""
    items = [left, right] + ([combine[1]] if combine else [])
    keys = frozenset().union(*(design.support(net) for design, net in items))
    if len(keys) > EXACT_LIMIT:
        return None
    values, full = exhaustive(keys)
    results = [exact(design, net, values, full, {}) for design, net in items]
    if combine:
        results[1] = combine[0](results[1], results[2], full)
    return results[0] == results[1]

# SAT proofs in Yosys
# Each pair of nets becomes one output of a miter, with the registers,
# ports and macro pins that the cones start from as shared inputs.
JOIN_GATES = {
    "or": lambda a, b: f"({a} | {b})",
    "or_inverted": lambda a, b: f"({a} | ~{b})",
    "and": lambda a, b: f"({a} & {b})",
    "and_inverted": lambda a, b: f"({a} & ~{b})",
}


class Miter:
    def __init__(self):
        self.inputs = {}
        self.wires = {}
        self.lines = []
        self.outputs = []

    def key_input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"k{len(self.inputs)}"
        return self.inputs[key]

    def wire(self, design, net):
        tag = (id(design), net)
        if tag in self.wires:
            return self.wires[tag]
        name = f"w{len(self.wires)}"
        self.wires[tag] = name
        source = design.driver.get(net)
        if source is None:
            self.lines.append(f"  assign {name} = {self.key_input(('port', net))};")
            return name
        cell_name, pin = source
        master, pins = design.cells[cell_name]
        cell = design.library.get(master)
        function = cell["outputs"].get(pin) if cell else None
        if master in CONSTANT_CELLS:
            self.lines.append(f"  assign {name} = 1'b{1 if CONSTANT_CELLS[master] else 0};")
        elif function in ("IQ", "IQN") and "CLK" in cell["inputs"]:
            key = self.key_input(("register", design.aliases.get(cell_name, cell_name)))
            self.lines.append(f"  assign {name} = {'~' if function == 'IQN' else ''}{key};")
        elif cell is None or cell["sequential"] or function is None or master.startswith("sg13g2_IOPad"):
            self.lines.append(f"  assign {name} = {self.key_input((cell_name, pin))};")
        else:
            connections = [f".{pin}({name})"]
            for input_pin, input_net in sorted(pins.items()):
                if input_pin in cell["inputs"]:
                    connections.append(f".{input_pin}({self.wire(design, input_net)})")
            self.lines.append(f"  {master} c{len(self.lines)} ({', '.join(connections)});")
        return name

    def add(self, left, right, join=None, term=None, gated=()):
        expression = self.wire(*right)
        if join:
            expression = JOIN_GATES[join](expression, self.wire(*term))
        for register, cube in gated:
            literals = " & ".join(("" if value else "~") + self.wire(*literal) for literal, value in cube)
            expression = f"({expression} | ({self.wire(*register)} & {literals}))"
        self.outputs.append(f"{self.wire(*left)} ^ {expression}")

    def models(self, liberty):
        """For each output that can be 1, the inputs of one such case."""
        if not self.outputs:
            return []
        names = {name: key for key, name in self.inputs.items()}
        with tempfile.TemporaryDirectory() as work:
            self.write(os.path.join(work, "miter.v"))
            script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work}/miter.v",
                      "hierarchy -top revb_miter", "flatten", "opt_clean"]
            script += [f"sat -show-inputs -prove bad{i} 0" for i in range(len(self.outputs))]
            run = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
        found = []
        for part in run.stdout.split("Executing SAT pass")[1:]:
            if "model found: FAIL" not in part:
                found.append(None)
                continue
            found.append({names[name]: int(bit) for name, bit in re.findall(r"^\s+\\(k\d+)\s+\d+\s+\S+\s+([01])\s*$", part, re.M)
                          if name in names})
        if len(found) != len(self.outputs):
            raise SystemExit(f"patch: yosys gave {len(found)} models for {len(self.outputs)} miters")
        return found

    def write(self, path):
        ports = list(self.inputs.values()) + [f"bad{i}" for i in range(len(self.outputs))]
        with open(path, "w") as out:
            out.write(f"module revb_miter ({', '.join(ports)});\n")
            for name in self.inputs.values():
                out.write(f"  input {name};\n")
            for index, expression in enumerate(self.outputs):
                out.write(f"  output bad{index};\n  assign bad{index} = {expression};\n")
            for name in self.wires.values():
                out.write(f"  wire {name};\n")
            out.write("\n".join(self.lines) + "\nendmodule\n")

    def prove(self, liberty):
        if not self.outputs:
            return []
        with tempfile.TemporaryDirectory() as work:
            self.write(os.path.join(work, "miter.v"))
            script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work}/miter.v",
                      "hierarchy -top revb_miter", "flatten", "opt_clean"]
            script += [f"sat -prove bad{i} 0" for i in range(len(self.outputs))]
            run = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", run.stdout)
        if len(verdicts) != len(self.outputs):
            raise SystemExit(f"patch: yosys gave {len(verdicts)} verdicts for {len(self.outputs)} proofs\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return ["SUCCESS" in verdict for verdict in verdicts]


CUTS = {}
FUNCTIONS = {}
LIBRARY = {}


def cut_value(kind, name):
    key = (kind, name)
    if key not in CUTS:
        words = [random.getrandbits(SEGMENT) for _ in range(6)]
        sparse = words[2] & words[3] & words[4]
        dense = words[2] | words[3] | words[5]
        directed = random.getrandbits(SEGMENT)
        for index, vector in enumerate(DIRECTED):
            if key in vector:
                directed = directed & ~(1 << index) | vector[key] << index
        CUTS[key] = words[0] | words[1] << SEGMENT | sparse << 2 * SEGMENT | dense << 3 * SEGMENT | directed << 4 * SEGMENT
    return CUTS[key]


def compiled(master, pin):
    key = (master, pin)
    if key not in FUNCTIONS:
        FUNCTIONS[key] = compile_function(LIBRARY[master]["outputs"][pin])
    return FUNCTIONS[key]


def read_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                locations[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="flat netlist of the routed start")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start, for locations")
    parser.add_argument("--new", required=True, help="flat netlist of the changed RTL's synthesis")
    parser.add_argument("--tcl", required=True, help="patch for eco.tcl")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    LIBRARY.update(read_liberty(arguments.liberty))
    stdcell = next(path for path in arguments.liberty if "stdcell" in os.path.basename(path))
    start = Design(arguments.start, LIBRARY)
    new = Design(arguments.new, LIBRARY)
    locations = read_locations(arguments.def_file)
    micron = 1000.0

    # Registers by name
    # Registers that synthesis numbers (_2522_) change their names with any
    # other module, so those go by the name of their output net.
    start_registers = {name for name in start.cells if start.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    added = sorted(new_registers - start_registers)
    removed = sorted(name for name in start_registers - new_registers
                     if not start.cells[name][0].startswith("sg13g2_dllrq"))
    by_output = {start.cells[name][1].get("Q"): name for name in removed}
    for name in list(added):
        output = new.cells[name][1].get("Q")
        if re.search(r"/_\d+_$", name) and output in by_output and not re.search(r"/_\d+_$", output):
            new.aliases[name] = by_output[output]
            added.remove(name)
            removed.remove(by_output[output])
            print(f"patch: {name} is {by_output[output]} by its output {output}")
    print(f"patch: {len(start_registers)} registers in the start, {len(new_registers)} in the synthesis")
    print(f"patch: {len(added)} registers added, {len(removed)} removed")
    for name in added:
        print(f"patch: added register {name} ({new.cells[name][0]})")
    for name in removed:
        print(f"patch: removed register {name}")

    # Changed inputs of the cells that both netlists have: registers, clock
    # gates, macros and pads
    changed = []
    for name, (master, pins) in new.cells.items():
        name = new.aliases.get(name, name)
        if name not in start.cells:
            continue
        cell = LIBRARY.get(master)
        if cell and not cell["sequential"] and not master.startswith(("sg13g2_IOPad", "RM_")):
            continue
        start_pins = start.cells[name][1]
        for pin, net in pins.items():
            if pin in SKIPPED_PINS or pin in new.output_pins(master) or pin.split("[")[0] in new.output_pins(master):
                continue
            if pin not in start_pins:
                print(f"patch: {name}/{pin} is not connected in the start")
                continue
            if new.value(net) != start.value(start_pins[pin]) or new.support(net) != start.support(start_pins[pin]):
                changed.append((name, pin, net))
    scan_outputs = [item for item in changed if item[0].startswith("u_pad_") and "tdm_out" in item[0]]
    changed = [item for item in changed if item not in scan_outputs]
    print(f"patch: {len(changed)} register and macro inputs with a new function, "
          f"{len(scan_outputs)} scan outputs left as the chains have them")
    for name, pin, net in changed:
        print(f"patch: new function at {name}/{pin}")

    # Directed vectors
    # Random words seldom hit a full address decode, so a new read word can
    # look like the old function. Yosys gives one input on which the two
    # differ, and that input and each of its one-bit neighbours become
    # vectors of their own before every net is simulated again.
    probe = Miter()
    for name, pin, net in changed:
        probe.add((new, net), (start, start.cells[name][1][pin]))
    for (name, pin, net), model in zip(changed, probe.models(stdcell)):
        if model is None:
            continue
        DIRECTED.append(dict(model))
        for key in new.support(net) | start.support(start.cells[name][1][pin]):
            if key not in model:
                continue
            flipped = dict(model)
            flipped[key] ^= 1
            DIRECTED.append(flipped)
    DIRECTED[SEGMENT:] = []
    CUTS.clear()
    for design in (start, new):
        design.values.clear()
    print(f"patch: {len(DIRECTED)} directed vectors from {len(changed)} changed inputs")

    # Signatures of the start's nets, clock and scan nets aside
    by_value = defaultdict(list)
    clock_nets = set()
    for name, (master, pins) in start.cells.items():
        for pin, net in pins.items():
            if pin in SKIPPED_PINS and pin not in ("SCD", "SCE"):
                clock_nets.add(net)
    # Sorted, so that candidate order, and with it the patch, does not
    # follow Python's string hashing, which changes from run to run
    for net in sorted(set(start.driver) | set(start.loads)):
        if net in clock_nets:
            continue
        value = start.value(net)
        if value in (0, MASK):
            continue
        by_value[value].append(net)


    # Cone copy
    # A net of the synthesis whose function a start net already has is taken
    # from the start (its complement through a new inverter). Every other net
    # gets a copy of its driver, down to such nets. Buffers are passed through.
    cells = {}          # new cell name -> [master, {pin: net}]
    new_nets = {}       # synthesis net -> net of the patch
    taps = {}           # patch net -> start candidates
    count = [0]

    def fresh(stem):
        count[0] += 1
        prefix = stem.rsplit("/", 1)[0] + "/" if "/" in stem else ""
        return f"{prefix}revb_{count[0]}"

    def need(net):
        if net in new_nets:
            return new_nets[net]
        value = new.value(net)
        source = new.driver.get(net)
        support = new.support(net)
        same = tuple(n for n in by_value.get(value, ()) if start.support(n) == support)
        inverse = tuple(n for n in by_value.get(~value & MASK, ()) if start.support(n) == support)
        if rare(value):
            same = tuple(n for n in same if proved((new, net), (start, n)) is True)
            inverse = tuple(n for n in inverse if proved((new, net), (start, n), (lambda a, b, full: ~b & full, (start, n))) is True)
        if same:
            result = ("start", same)
        elif inverse:
            name = fresh(net)
            out = name + "_y"
            cells[name] = ["sg13g2_inv_1", {"A": ("start", inverse), "Y": out}]
            result = out
        elif source is None:
            raise SystemExit(f"patch: {net} has no driver in the synthesis and no match in the start")
        else:
            name, pin = source
            master, pins = new.cells[name]
            if master.startswith("sg13g2_buf"):
                new_nets[net] = need(pins["A"])
                return new_nets[net]
            if name in added:
                copy = name
            else:
                cell = LIBRARY.get(master)
                if cell is None or (cell["sequential"] and master not in CONSTANT_CELLS):
                    raise SystemExit(f"patch: {net} comes from {name} ({master}), which the start lacks")
                copy = fresh(name)
            out = net if net not in start.driver and net not in start.loads else fresh(net) + "_net"
            new_nets[net] = out
            cells[copy] = [SCAN_TWIN.get(master, master), {pin: out}]
            for input_pin, input_net in pins.items():
                if input_pin in new.output_pins(master) or input_pin in ("CLK",):
                    continue
                cells[copy][1][input_pin] = need(input_net)
            return out
        new_nets[net] = result
        return result

    for name in added:
        master, pins = new.cells[name]
        q_net = pins.get("Q") or pins.get("Q_N")
        need(q_net)

    # Changed inputs
    # Where the new function is the old one with a term ORed in or masked
    # out, as for a new read word, flag or interrupt source, one gate joins
    # the old net (hold cells and all) and a net of the synthesis' cone.
    # Otherwise, or where that costs more, the new cone is copied.
    def copy_cost(net, seen):
        if net in seen or net in new_nets:
            return 0
        seen.add(net)
        value = new.value(net)
        support = new.support(net)
        if any(start.support(n) == support for n in by_value.get(value, ())):
            return 0
        if any(start.support(n) == support for n in by_value.get(~value & MASK, ())):
            return 1
        source = new.driver.get(net)
        if source is None:
            return 10 ** 6
        name, pin = source
        master, pins = new.cells[name]
        if master.startswith("sg13g2_buf"):
            return copy_cost(pins["A"], seen)
        cell = LIBRARY.get(master)
        if cell is None or (cell["sequential"] and name not in added and master not in CONSTANT_CELLS):
            return 10 ** 6
        return 1 + sum(copy_cost(n, seen) for p, n in pins.items() if p in cell["inputs"] and p != "CLK")

    def cone_nets(net):
        found = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            found.append(current)
            source = new.driver.get(current)
            if source is None:
                continue
            master, pins = new.cells[source[0]]
            cell = LIBRARY.get(master)
            if cell is None or cell["sequential"]:
                continue
            for p, n in pins.items():
                if p in cell["inputs"] and n not in seen:
                    seen.add(n)
                    stack.append(n)
        return found

    # gate, old pin, term pin, term inverted
    JOINS = {
        "or": ("sg13g2_or2_1", "A", "B", "X", False),
        "or_inverted": ("sg13g2_nand2b_1", "A_N", "B", "Y", True),
        "and": ("sg13g2_and2_1", "A", "B", "X", False),
        "and_inverted": ("sg13g2_nor2b_1", "B_N", "A", "Y", True),
    }
    # Candidates pass the random vectors first and are then proved in Yosys.
    # A new read word or flag that only ORs a new register into an old
    # function under an address decode gets one a21o a register, with the
    # decode found on the directed vectors.
    new_q = {}
    for register in added:
        pins = new.cells[register][1]
        new_q[("register", register)] = pins.get("Q")
    decodes = set()
    for name, pin, net in changed:
        decodes.update(cone_nets(net))
    decodes = [d for d in sorted(decodes) if not any(key in new_q for key in new.support(d)) and new.value(d) not in (0, MASK)]

    # Decodes
    # On a directed vector where the new function is 1 and the old one 0
    # with the new register at 1, every other input whose flip turns the new
    # function to 0 is a literal of the decode. The result is proved below.
    def start_net_of(key):
        kind, name = key
        if kind == "register":
            return start.cells[name][1].get("Q")
        if kind == "port":
            return name
        return start.cells[kind][1].get(name)

    def evaluate(design, net, assignment):
        keys = design.support(net)
        return exact(design, net, {key: assignment.get(key, 0) for key in keys}, 1, {})

    def decode_cube(net, old, register, current):
        keys = sorted(new.support(net) - {register})
        for vector in DIRECTED:
            base = {key: vector.get(key, 0) for key in keys}
            base[register] = 1
            if not evaluate(new, net, base) or evaluate(start, old, base):
                continue
            # inputs that the case does not need go to 0, so that the other
            # words of a read mux read 0 while a literal is flipped
            for key in keys:
                if base[key]:
                    trial = dict(base)
                    trial[key] = 0
                    if evaluate(new, net, trial) and not evaluate(start, old, trial):
                        base = trial
            cube = []
            for key in keys:
                flipped = dict(base)
                flipped[key] = 1 - base[key]
                if evaluate(new, net, flipped):
                    continue
                if key in new_q:
                    return None
                literal = start_net_of(key)
                if literal is None:
                    return None
                cube.append((literal, base[key]))
            return tuple(cube)
        return None

    def cube_cost(cube):
        positives = sum(1 for literal, value in cube if value)
        negatives = len(cube) - positives
        groups = (positives + 3) // 4 + (negatives + 3) // 4
        return (groups if positives != 1 else groups - 1) + (groups + 2) // 3 - (1 if groups == 1 else 0)

    candidates = []
    cube_users = {}
    for name, pin, net in changed:
        old = start.cells[name][1][pin]
        old_value = start.value(old)
        new_value = new.value(net)
        new_support = new.support(net)
        full_copy = copy_cost(net, set())
        found = []
        for term in cone_nets(net):
            term_value = new.value(term)
            term_support = new.support(term)
            if not term_support <= new_support or not new_support <= start.support(old) | term_support:
                continue
            for kind, result in (("or", old_value | term_value), ("or_inverted", old_value | ~term_value & MASK),
                                 ("and", old_value & term_value), ("and_inverted", old_value & ~term_value & MASK)):
                cost = 1 + copy_cost(term, set())
                if result == new_value and cost < full_copy:
                    found.append((cost, kind, term, ()))
        registers = [key for key in new_support - start.support(old) if key in new_q]
        if registers and not found:
            gated = []
            current = old_value
            for key in sorted(registers):
                cube = decode_cube(net, old, key, current)
                if cube is None:
                    break
                gated.append((new_q[key], cube))
                current = None
            if len(gated) == len(registers):
                for register, cube in gated:
                    cube_users[cube] = cube_users.get(cube, 0) + 1
                found.append((None, "gated", None, tuple(gated)))
        candidates.append([name, pin, net, old, full_copy, found])
    # a decode's cells are shared by every bit that reads the same word
    for candidate in candidates:
        found = []
        for cost, kind, term, gated in candidate[5]:
            if kind == "gated":
                cost = sum(1 + cube_cost(cube) / cube_users[cube] for register, cube in gated)
            if cost < candidate[4]:
                found.append((cost, kind, term, gated))
        candidate[5] = sorted(found, key=lambda item: item[0])[:8]
    miter = Miter()
    for name, pin, net, old, full_copy, found in candidates:
        for cost, kind, term, gated in found:
            if kind == "gated":
                miter.add((new, net), (start, old), gated=[((new, r), [((start, l), v) for l, v in cube]) for r, cube in gated])
            else:
                miter.add((new, net), (start, old), kind, (new, term))
    verdicts = iter(miter.prove(stdcell))

    # A decode is an AND of register outputs: NORs over the literals at 0,
    # ANDs over those at 1, then ANDs over the groups. One decode serves
    # every bit that reads the same word.
    cubes = {}
    AND_CELLS = {2: ("sg13g2_and2_1", "X"), 3: ("sg13g2_and3_1", "X"), 4: ("sg13g2_and4_1", "X")}
    NOR_CELLS = {1: ("sg13g2_inv_1", "Y"), 2: ("sg13g2_nor2_1", "Y"), 3: ("sg13g2_nor3_1", "Y"), 4: ("sg13g2_nor4_1", "Y")}

    def gate_over(table, inputs, stem):
        master, output = table[len(inputs)]
        gate = fresh(stem)
        out = gate + "_net"
        pins = {pin: net for pin, net in zip("ABCD", inputs)}
        pins[output] = out
        cells[gate] = [master, pins]
        return out

    def build_cube(cube, stem):
        if cube in cubes:
            return cubes[cube]
        zeros = [("start", (literal,)) for literal, value in cube if not value]
        ones = [("start", (literal,)) for literal, value in cube if value]
        groups = [gate_over(NOR_CELLS, zeros[i:i + 4], stem) for i in range(0, len(zeros), 4)]
        for i in range(0, len(ones), 4):
            part = ones[i:i + 4]
            groups.append(part[0] if len(part) == 1 else gate_over(AND_CELLS, part, stem))
        while len(groups) > 1:
            groups = [group[0] if len(group) == 1 else gate_over(AND_CELLS, group, stem)
                      for group in (groups[i:i + 4] for i in range(0, len(groups), 4))]
        cubes[cube] = groups[0]
        return groups[0]

    reconnect = []
    for name, pin, net, old, full_copy, found in candidates:
        proven = [item for item in found if next(verdicts)]
        if not proven:
            reconnect.append([name, pin, need(net)])
            print(f"patch: {name}/{pin} takes a copy of its new cone ({full_copy} cells)")
            continue
        cost, kind, term, gated = proven[0]
        if kind == "gated":
            current = ("start", (old,))
            for register, cube in gated:
                gate = fresh(name)
                out = gate + "_net"
                cells[gate] = ["sg13g2_a21o_1", {"A1": need(register), "A2": build_cube(cube, name), "B1": current, "X": out}]
                current = out
            reconnect.append([name, pin, current])
            print(f"patch: {name}/{pin} ORs in {', '.join(r for r, cube in gated)} under a decode ({cost:.1f} cells, "
                  f"{full_copy} for a copy)")
            continue
        master, old_pin, term_pin, out_pin, inverted = JOINS[kind]
        gate = fresh(name)
        out = gate + "_net"
        term_net = need(term)
        cells[gate] = [master, {old_pin: ("start", (old,)), term_pin: term_net, out_pin: out}]
        reconnect.append([name, pin, out])
        print(f"patch: {name}/{pin} joins {term} to its old net by {master} ({cost} cells, {full_copy} for a copy)")

    # Locations: every new cell at the mean of the start cells on its nets,
    # then of its new neighbours, a few rounds
    def start_cells_on(value_or_net):
        found = []
        if isinstance(value_or_net, tuple):
            nets = [net for net in value_or_net[1] if net in start.driver]
            root = choose_root(nets)
            found.append(start.driver[root][0] if root in start.driver else None)
        return [name for name in found if name in locations]

    def choose_root(nets):
        # the net whose driver is not a buffer of the same function
        for net in nets:
            source = start.driver.get(net)
            if source and not start.cells[source[0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return net
        return nets[0]

    neighbours = defaultdict(list)
    anchors = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if isinstance(net, tuple):
                anchors[name].extend(start_cells_on(net))
    for name, pin, net in reconnect:
        if not isinstance(net, tuple):
            for other, (master, pins) in cells.items():
                if net in pins.values():
                    anchors[other].append(name)
    net_cells = defaultdict(list)
    for name, (master, pins) in cells.items():
        for net in pins.values():
            if not isinstance(net, tuple):
                net_cells[net].append(name)
    for net, names in net_cells.items():
        for one in names:
            neighbours[one].extend(other for other in names if other != one)
    place = {}
    for name in cells:
        points = [locations[anchor] for anchor in anchors[name] if anchor in locations]
        if points:
            place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(20):
        for name in cells:
            points = [locations[a] for a in anchors[name] if a in locations]
            points += [place[n] for n in neighbours[name] if n in place]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name in cells if name not in place]
    if missing:
        raise SystemExit(f"patch: no location for {missing[:5]}")

    # Start nets: the root of a buffered net while it has room, else the
    # least loaded copy nearest the new load
    load_count = {net: len(loads) for net, loads in start.loads.items()}

    def pick(candidates, where):
        nets = [net for net in candidates if net in start.driver] or list(candidates)
        root = choose_root(nets)
        if load_count.get(root, 0) < FANOUT:
            chosen = root
        else:
            def distance(net):
                x, y = locations.get(start.driver[net][0], where)
                return abs(x - where[0]) + abs(y - where[1])
            roomy = [net for net in nets if load_count.get(net, 0) < FANOUT] or nets
            chosen = min(roomy, key=distance)
        load_count[chosen] = load_count.get(chosen, 0) + 1
        return chosen

    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if isinstance(net, tuple):
                pins[pin] = pick(net[1], place[name])
    for item in reconnect:
        if isinstance(item[2], tuple):
            item[2] = pick(item[2][1], locations.get(item[0], (0, 0)))

    # Fanout
    # The kit's Liberty allows eight loads a pin, antenna diodes included.
    # New loads that would take a net past that go behind buffers of their
    # own, and on a net that is full already the nearest start loads go
    # behind them too.
    new_loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = LIBRARY[master]["outputs"]
        for pin, net in pins.items():
            if pin not in outputs:
                new_loads[net].append((name, pin))
    buffered = 0
    for net, loads in sorted(new_loads.items()):
        existing = len(start.loads.get(net, [])) if net in start.driver else 0
        if existing + len(loads) <= FANOUT:
            continue
        buffers = 1
        while True:
            taken = max(0, existing + buffers - FANOUT)
            if len(loads) + taken <= FANOUT * buffers:
                break
            buffers += 1
        keep = min(len(loads), max(0, FANOUT - (existing - taken) - buffers))
        moved = sorted(loads, key=lambda load: place[load[0]])[keep:]
        if moved:
            x = sum(place[name][0] for name, pin in moved) / len(moved)
            y = sum(place[name][1] for name, pin in moved) / len(moved)
        old_loads = [(name, pin) for name, pin in start.loads.get(net, [])
                     if not start.cells[name][0].startswith("sg13g2_antenna") and pin not in SKIPPED_PINS
                     and name in locations]
        old_loads.sort(key=lambda load: abs(locations[load[0]][0] - x) + abs(locations[load[0]][1] - y))
        items = moved + [("start", load) for load in old_loads[:taken]]
        for group in (items[i::buffers] for i in range(buffers)):
            buffer = fresh(net)
            out = buffer + "_net"
            cells[buffer] = ["sg13g2_buf_2", {"A": net, "X": out}]
            points = [place[item[0]] if item[0] != "start" else locations[item[1][0]] for item in group]
            place[buffer] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            for item in group:
                if item[0] == "start":
                    reconnect.append([item[1][0], item[1][1], out])
                else:
                    cells[item[0]][1][item[1]] = out
            buffered += 1
        if taken:
            print(f"patch: {net} is full in the start, {taken} of its loads go behind the new buffers")
    print(f"patch: {buffered} buffers for fanout")

    # Check: the patched start against the synthesis, input by input
    patched = Design.__new__(Design)
    patched.ports = start.ports
    patched.library = LIBRARY
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in start.cells.items()}
    for name, (master, pins) in cells.items():
        patched.cells[name] = (master, dict(pins))
    for name, pin, net in reconnect:
        patched.cells[name][1][pin] = net
    patched.driver = {}
    patched.loads = defaultdict(list)
    for name, (master, pins) in patched.cells.items():
        outputs = patched.output_pins(master)
        for pin, net in pins.items():
            if pin in outputs or pin.split("[")[0] in outputs:
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    patched.values = {}
    patched.aliases = {}
    patched.supports = {}
    mismatches = 0
    counts = defaultdict(int)
    touched = {name for name, pin, net in reconnect} | set(cells)
    checks = []
    final = Miter()
    for name, (master, pins) in new.cells.items():
        name = new.aliases.get(name, name)
        if name not in patched.cells:
            continue
        cell = LIBRARY.get(master)
        if cell and not cell["sequential"] and not master.startswith(("sg13g2_IOPad", "RM_")):
            continue
        if name.startswith("u_pad_") and "tdm_out" in name:
            continue
        for pin, net in pins.items():
            if pin in SKIPPED_PINS or pin in new.output_pins(master) or pin.split("[")[0] in new.output_pins(master):
                continue
            own = patched.cells[name][1].get(pin)
            if own is None or patched.value(own) != new.value(net):
                mismatches += 1
                print(f"patch: MISMATCH {name}/{pin}")
            elif name in touched:
                checks.append((name, pin))
                final.add((new, net), (patched, own))
    for (name, pin), good in zip(checks, final.prove(stdcell)):
        counts["proved" if good else "failed"] += 1
        if not good:
            mismatches += 1
            print(f"patch: MISMATCH {name}/{pin} on some input")
    print(f"patch: inputs of changed and new registers: {counts['proved']} proved equal to the synthesis "
          f"by SAT, {counts['failed']} not")
    if mismatches:
        raise SystemExit(f"patch: {mismatches} inputs differ from the synthesis after the patch")

    # Dead start gates: outputs that lost every load
    dead = []
    for name, pin, net in reconnect:
        old = start.cells[name][1][pin]
        if not patched.loads.get(old) and old in start.driver:
            dead.append(start.driver[old][0])

    # Summary
    kinds = defaultdict(int)
    for name, (master, pins) in cells.items():
        kinds[master] += 1
    modules = defaultdict(int)
    for name in cells:
        modules[name.rsplit("/", 1)[0] if "/" in name else "(top)"] += 1
    print(f"patch: {len(cells)} cells added, {len(reconnect)} start pins reconnected, {len(dead)} start gates left without load")
    for module, number in sorted(modules.items()):
        print(f"patch:   {module}: {number} cells")
    print("patch: masters " + ", ".join(f"{master} {number}" for master, number in sorted(kinds.items())))
    for name, pin, net in reconnect:
        print(f"patch: {name}/{pin} from {start.cells[name][1][pin]} to {net}")
    for name in dead:
        print(f"patch: dead {name}")

    # odb keeps the brackets of bus bits escaped
    def db(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/revb/netlist_patch.py from {arguments.new} and {arguments.start}\n")
        out.write("set patch_cells {\n")
        for name, (master, pins) in sorted(cells.items()):
            x, y = place[name]
            connections = " ".join(f"{pin} {{{db(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{{{db(name)}}} {master} {x / micron:.3f} {y / micron:.3f} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set patch_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"    {{{{{db(name)}}} {pin} {{{db(net)}}}}}\n")
        out.write("}\n")
        out.write("set patch_dead {\n")
        for name in dead:
            out.write(f"    {{{db(name)}}}\n")
        out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
