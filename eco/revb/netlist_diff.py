#!/usr/bin/env python3
"""Cells and registers that one synthesized netlist adds to or removes from another, by module."""

import argparse
import re
import sys
from collections import Counter

REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl)\w*")
CELL_OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_$][\w$]*)"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def clean_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def display(name):
    match = re.fullmatch(r"\$paramod\\(\w+)\\(.*)", name)
    if not match:
        return name
    values = []
    for item in match.group(2).split("\\"):
        key, _, value = item.partition("=")
        number = re.fullmatch(r"s?(\d+)'([01]+)", value)
        values.append(f"{key}={int(number.group(2), 2) if number else value}")
    return f"{match.group(1)}({', '.join(values)})"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(clean_name(match.group(1)))
        for statement in match.group(3).split(";"):
            read_statement(module, statement.strip())
        modules[module.name] = module
    if not modules:
        sys.exit(f"netlist_diff: no module in {path}")
    return modules


def read_statement(module, statement):
    if not statement:
        return
    word = statement.split(None, 1)[0]
    if word in ("input", "output", "inout", "wire", "reg"):
        match = re.fullmatch(rf"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*({IDENTIFIER})", statement, re.S)
        if not match:
            return
        high, low = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
        name = clean_name(match.group(4))
        module.widths[name] = (high, low)
        if word != "wire" and word != "reg":
            module.ports[name] = word
        return
    if word == "assign":
        left, _, right = statement[len("assign"):].partition("=")
        module.assigns.append((left.strip(), right.strip()))
        return
    match = re.fullmatch(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", statement, re.S)
    if not match or match.group(1) in KEYWORDS:
        return
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(", match.group(3)):
        depth, start = 1, pin.end()
        position = start
        while depth:
            depth += {"(": 1, ")": -1}.get(match.group(3)[position], 0)
            position += 1
        pins[pin.group(1)] = match.group(3)[start:position - 1].strip()
    module.instances[clean_name(match.group(2))] = (clean_name(match.group(1)), pins)


def bits(module, expression):
    """The single-bit net names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_concatenation(expression[1:-1]):
            result += bits(module, part)
        return result
    if re.match(r"\d+'", expression):
        size = int(expression.split("'")[0])
        return ["constant"] * size
    match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        return [expression]
    name = clean_name(match.group(1))
    if match.group(2) is not None:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        if match.group(1).startswith("\\") and match.group(3) is None and name not in module.widths:
            return [f"{name}[{high}]"]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    high, low = module.widths.get(name, (None, None))
    if high is None:
        return [name]
    return [f"{name}[{index}]" for index in range(high, low - 1, -1)]


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += {"{": 1, "}": -1}.get(character, 0)
        current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def is_register(cell):
    return bool(REGISTER_CELL.fullmatch(cell))


def register_name(instance):
    return YOSYS_SUFFIX.sub("", instance)


def module_counts(modules, name):
    """Leaf cell types of one module, without its submodules."""
    return Counter(cell for cell, _ in modules[name].instances.values() if cell not in modules)


def placements(modules, top):
    """Instance paths of every module below top."""
    paths = {top: [top]}
    stack = [top]
    while stack:
        name = stack.pop()
        for instance, (cell, _) in modules[name].instances.items():
            if cell in modules:
                for path in paths[name]:
                    paths.setdefault(cell, []).append(f"{path}/{instance}")
                stack.append(cell)
    for name in paths:
        paths[name] = sorted(set(paths[name]))
    return paths


def flat_counts(modules, top):
    paths = placements(modules, top)
    total = Counter()
    for name, where in paths.items():
        for cell, count in module_counts(modules, name).items():
            total[cell] += count * len(where)
    return total


def signature(module):
    """Every instance with its cell and connections, for a same-or-not test."""
    return sorted(f"{cell} {instance} " + " ".join(f"{pin}={expression}" for pin, expression in sorted(pins.items()))
                  for instance, (cell, pins) in module.instances.items())


def registers(modules, name):
    return {register_name(instance) for instance, (cell, _) in modules[name].instances.items() if is_register(cell)}


def group_bits(names):
    """clip_count[0] .. clip_count[11] as clip_count[11:0]."""
    vectors, singles = {}, []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            vectors.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    result = []
    for base, indices in vectors.items():
        indices.sort()
        if indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            result.append(f"{base}[{indices[-1]}:{indices[0]}] ({len(indices)})")
        else:
            result += [f"{base}[{index}]" for index in indices]
    return sorted(result + singles)


def compare(before, after, top):
    """Per module: cell type changes, register names added and removed, port changes."""
    paths_before = placements(before, top)
    paths_after = placements(after, top)
    report = []
    for name in sorted(set(paths_before) | set(paths_after)):
        counts_before = module_counts(before, name) if name in before else Counter()
        counts_after = module_counts(after, name) if name in after else Counter()
        cell_delta = {cell: counts_after[cell] - counts_before[cell]
                      for cell in set(counts_before) | set(counts_after)
                      if counts_after[cell] != counts_before[cell]}
        registers_before = registers(before, name) if name in before else set()
        registers_after = registers(after, name) if name in after else set()
        ports_before = before[name].ports if name in before else {}
        ports_after = after[name].ports if name in after else {}
        ports_added = sorted(set(ports_after) - set(ports_before))
        ports_removed = sorted(set(ports_before) - set(ports_after))
        rewired = name in before and name in after and signature(before[name]) != signature(after[name])
        if not (cell_delta or rewired or registers_before ^ registers_after or ports_added or ports_removed):
            continue
        report.append({
            "module": name,
            "paths": paths_after.get(name, paths_before.get(name, [])),
            "cells_before": sum(counts_before.values()),
            "cells_after": sum(counts_after.values()),
            "registers_before": len(registers_before),
            "registers_after": len(registers_after),
            "cell_delta": cell_delta,
            "rewired": rewired,
            "registers_added": sorted(registers_after - registers_before),
            "registers_removed": sorted(registers_before - registers_after),
            "ports_added": [f"{ports_after[port]} {port}" for port in ports_added],
            "ports_removed": [f"{ports_before[port]} {port}" for port in ports_removed],
        })
    return report


def trace(modules, module_name, net):
    """Driver and loads of one single-bit net inside one module."""
    module = modules[module_name]
    driver, loads = [], []
    if module.ports.get(net.split("[")[0]) == "input":
        driver.append("input port")
    for instance, (cell, pins) in module.instances.items():
        for pin, expression in pins.items():
            if net not in bits(module, expression):
                continue
            if cell in modules:
                direction = modules[cell].ports.get(pin, "?")
                (driver if direction == "output" else loads).append(f"{instance}.{pin} ({display(cell)})")
            else:
                (driver if pin in CELL_OUTPUTS else loads).append(f"{instance}.{pin} ({cell})")
    for left, right in module.assigns:
        if net in bits(module, right):
            loads.append(f"assign {left}")
        if net in bits(module, left):
            driver.append(f"assign from {right}")
    if module.ports.get(net.split("[")[0]) == "output":
        loads.append("output port")
    return driver, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="released netlist (1_2_yosys.v)")
    parser.add_argument("after", help="changed netlist")
    parser.add_argument("--top", default="satipo_chip")
    parser.add_argument("--trace", action="append", default=[], metavar="MODULE:NET",
                        help="print the driver and loads of a net in both netlists")
    options = parser.parse_args()

    before = read_netlist(options.before)
    after = read_netlist(options.after)
    for modules, path in ((before, options.before), (after, options.after)):
        if options.top not in modules:
            sys.exit(f"netlist_diff: {path} has no module {options.top}")

    # whole design
    flat_before = flat_counts(before, options.top)
    flat_after = flat_counts(after, options.top)
    registers_before = sum(count for cell, count in flat_before.items() if is_register(cell))
    registers_after = sum(count for cell, count in flat_after.items() if is_register(cell))
    cells_before = sum(flat_before.values())
    cells_after = sum(flat_after.values())
    added = sum(max(0, flat_after[cell] - flat_before[cell]) for cell in set(flat_before) | set(flat_after))
    removed = sum(max(0, flat_before[cell] - flat_after[cell]) for cell in set(flat_before) | set(flat_after))
    print(f"design {options.top}: cells {cells_before} -> {cells_after} ({cells_after - cells_before:+d}), "
          f"registers {registers_before} -> {registers_after} ({registers_after - registers_before:+d})")
    print(f"by cell type: {added} added, {removed} removed")

    # changed modules
    for entry in compare(before, after, options.top):
        print()
        print(f"module {display(entry['module'])} at {', '.join(entry['paths'])}")
        print(f"  cells {entry['cells_before']} -> {entry['cells_after']} "
              f"({entry['cells_after'] - entry['cells_before']:+d}), registers "
              f"{entry['registers_before']} -> {entry['registers_after']}")
        if entry["cell_delta"]:
            changes = sorted(entry["cell_delta"].items(), key=lambda item: (-item[1], item[0]))
            print("  cell types: " + ", ".join(f"{cell} {delta:+d}" for cell, delta in changes))
        elif entry["rewired"]:
            print("  same cell types, connections differ")
        for key, label in (("ports_added", "ports added"), ("ports_removed", "ports removed")):
            if entry[key]:
                print(f"  {label}: {', '.join(entry[key])}")
        # Unnamed registers (_123_) get new numbers whenever synthesis numbers
        # anything differently, so equal counts of them are a renaming.
        unnamed = {key: [name for name in entry[key] if re.fullmatch(r"_\d+_", name)]
                   for key in ("registers_added", "registers_removed")}
        renamed = len(unnamed["registers_added"]) == len(unnamed["registers_removed"])
        if renamed and unnamed["registers_added"]:
            print(f"  unnamed registers renumbered: {len(unnamed['registers_added'])}")
        for key, label in (("registers_added", "registers added"), ("registers_removed", "registers removed")):
            names = [name for name in entry[key] if not (renamed and name in unnamed[key])]
            if names:
                print(f"  {label}: {', '.join(group_bits(names))}")

    # nets asked for
    for item in options.trace:
        module_name, _, net = item.partition(":")
        for modules, label in ((before, "before"), (after, "after")):
            if module_name not in modules:
                print(f"\ntrace {item} {label}: no module {module_name}")
                continue
            driver, loads = trace(modules, module_name, net)
            print(f"\ntrace {item} {label}: driver {', '.join(driver) or 'none'}; "
                  f"{len(loads)} loads: {', '.join(loads) or 'none'}")


if __name__ == "__main__":
    main()
