#!/usr/bin/env python3
"""Write the BSDL of satipo_chip from bsdl/boundary.csv and bsdl/pads.csv."""

import argparse
import csv
import re
import sys

ENTITY = "satipo_chip"
PIN_MAP_NAME = "LOGICAL_PADS"
INSTRUCTION_LENGTH = 4
INSTRUCTION_CAPTURE = "0001"
IDCODE = 0x15A70001
TCK_MAX_HZ = 10.0e6
COMPLIANCE = (("test_mode", "0"), ("scan_en", "0"))
TAP_PORTS = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN",
             "tdo": "TAP_SCAN_OUT", "trst_n": "TAP_SCAN_RESET"}
OPCODES = (("EXTEST", "0000"), ("IDCODE", "0001"), ("SAMPLE", "0010"), ("PRELOAD", "0010"),
           ("MBIST", "1000"))
PRIVATE = ("MBIST",)
REGISTERS = (("BOUNDARY", None, ("EXTEST", "SAMPLE", "PRELOAD")),
             ("DEVICE_ID", None, ("IDCODE",)),
             ("BYPASS", None, ("BYPASS",)),
             ("MBIST_STATUS", 13, ("MBIST",)))
CELL_TYPES = {"BC_2", "BC_4", "BC_7"}
FUNCTIONS = {"input", "output2", "control", "bidir"}


def fail(message):
    sys.exit(f"gen_bsdl: {message}")


def split_port(name):
    match = re.fullmatch(r"([A-Za-z]\w*)(?:\[(\d+)\])?", name)
    if not match:
        fail(f"bad port name {name}")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def bsdl_port(name):
    base, index = split_port(name)
    return base if index is None else f"{base}({index})"


def read_pads(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} is empty")
    ports = {}
    linkage = {}
    for row in rows:
        base, index = split_port(row["port"])
        direction = row["direction"]
        if direction == "linkage":
            linkage.setdefault(base, []).append(row["pad"])
            continue
        if direction not in ("in", "out", "inout"):
            fail(f"{path}: bad direction {direction} for {row['port']}")
        entry = ports.setdefault(base, {"direction": direction, "pads": {}})
        if entry["direction"] != direction:
            fail(f"{path}: {base} has mixed directions")
        if index in entry["pads"]:
            fail(f"{path}: {row['port']} placed twice")
        entry["pads"][index] = row["pad"]
    for base, entry in ports.items():
        indices = entry["pads"].keys()
        if None in indices and len(indices) > 1:
            fail(f"{path}: {base} is both a scalar and a vector")
        if None not in indices and sorted(indices) != list(range(len(indices))):
            fail(f"{path}: {base} has a gap in its bits")
    return ports, linkage


def read_boundary(path, ports):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    cells = []
    for expected, row in enumerate(rows):
        if int(row["bit"]) != expected:
            fail(f"{path}: bit {row['bit']} out of order")
        if row["cell"] not in CELL_TYPES or row["function"] not in FUNCTIONS:
            fail(f"{path}: bit {expected} has an unknown cell or function")
        if row["port"] != "*":
            base, index = split_port(row["port"])
            if base not in ports or index not in ports[base]["pads"]:
                fail(f"{path}: bit {expected} names {row['port']}, which has no pad")
        cells.append(row)
    for row in cells:
        if row["control"]:
            control = int(row["control"])
            if control >= len(cells) or cells[control]["function"] != "control":
                fail(f"{path}: bit {row['bit']} is controlled by a cell that is no control cell")
    return cells


def port_declarations(ports, linkage):
    lines = []
    for base, entry in ports.items():
        kind = {"in": "in", "out": "out", "inout": "inout"}[entry["direction"]]
        if None in entry["pads"]:
            lines.append(f"{base} : {kind} bit")
        else:
            lines.append(f"{base} : {kind} bit_vector({len(entry['pads']) - 1} downto 0)")
    for base, pads in linkage.items():
        lines.append(f"{base} : linkage bit_vector(1 to {len(pads)})")
    return lines


def pin_map(ports, linkage):
    items = []
    for base, entry in ports.items():
        if None in entry["pads"]:
            items.append(f"{base} : {entry['pads'][None]}")
        else:
            pads = [entry["pads"][index] for index in sorted(entry["pads"], reverse=True)]
            items.append(f"{base} : ({', '.join(pads)})")
    for base, pads in linkage.items():
        items.append(f"{base} : ({', '.join(pads)})")
    return items


def string_lines(items, indent="    "):
    lines = []
    for number, item in enumerate(items):
        separator = "" if number == len(items) - 1 else ","
        tail = ";" if number == len(items) - 1 else " &"
        lines.append(f'{indent}"{item}{separator}"{tail}')
    return lines


def render(cells, ports, linkage, sources):
    bypass_codes = ["1111"]
    used = {code for _, code in OPCODES}
    for value in range(2 ** INSTRUCTION_LENGTH - 1):
        code = format(value, f"0{INSTRUCTION_LENGTH}b")
        if code not in used:
            bypass_codes.append(code)
    opcodes = [f"{name} ({code})" for name, code in OPCODES]
    opcodes.append(f"BYPASS ({', '.join(bypass_codes)})")

    access = []
    for register, length, instructions in REGISTERS:
        sized = register if length is None else f"{register}[{length}]"
        access.append(f"{sized} ({', '.join(instructions)})")

    boundary = []
    for row in cells:
        fields = [row["cell"], bsdl_port(row["port"]) if row["port"] != "*" else "*",
                  row["function"], row["safe"]]
        if row["control"]:
            fields += [row["control"], row["disable"], row["result"]]
        boundary.append(f"{int(row['bit']):2d} ({', '.join(fields)})")

    idcode = format(IDCODE, "032b")
    out = []
    out.append(f"-- Generated by scripts/gen_bsdl.py from {' and '.join(sources)}. Do not edit.")
    out.append("--")
    out.append("-- Satipo-DSP, IHP SG13G2. No package is defined yet, so pins carry logical pad")
    out.append("-- names: side (W, S, E, N) and position in ring order, west and east from the")
    out.append("-- south end, south and north from the west end.")
    out.append("")
    out.append(f"entity {ENTITY} is")
    out.append("")
    out.append(f'    generic (PHYSICAL_PIN_MAP : string := "{PIN_MAP_NAME}");')
    out.append("")
    declarations = port_declarations(ports, linkage)
    out.append("    port (")
    for number, line in enumerate(declarations):
        out.append(f"        {line}{';' if number < len(declarations) - 1 else ''}")
    out.append("    );")
    out.append("")
    out.append("    use STD_1149_1_2001.all;")
    out.append("")
    out.append(f'    attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";')
    out.append("")
    out.append(f"    attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;")
    out.append("")
    out.append(f"    constant {PIN_MAP_NAME} : PIN_MAP_STRING :=")
    out += string_lines(pin_map(ports, linkage), "        ")
    out.append("")
    for port, attribute in TAP_PORTS.items():
        if attribute == "TAP_SCAN_CLOCK":
            out.append(f"    attribute {attribute} of {port} : signal is ({TCK_MAX_HZ / 1e6:.1f}e6, BOTH);")
        else:
            out.append(f"    attribute {attribute} of {port} : signal is true;")
    out.append("")
    names = ", ".join(name for name, _ in COMPLIANCE)
    values = "".join(value for _, value in COMPLIANCE)
    out.append(f'    attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is "({names}) ({values})";')
    out.append("")
    out.append(f"    attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {INSTRUCTION_LENGTH};")
    out.append("")
    out.append(f"    attribute INSTRUCTION_OPCODE of {ENTITY} : entity is")
    out += string_lines(opcodes, "        ")
    out.append("")
    out.append(f'    attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{INSTRUCTION_CAPTURE}";')
    out.append("")
    out.append(f'    attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is "{", ".join(PRIVATE)}";')
    out.append("")
    out.append(f"    attribute IDCODE_REGISTER of {ENTITY} : entity is")
    out.append(f'        "{idcode[0:4]}" &              -- version')
    out.append(f'        "{idcode[4:20]}" &  -- part number')
    out.append(f'        "{idcode[20:31]}" &       -- manufacturer')
    out.append(f'        "{idcode[31]}";')
    out.append("")
    out.append(f"    attribute REGISTER_ACCESS of {ENTITY} : entity is")
    out += string_lines(access, "        ")
    out.append("")
    out.append(f"    attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(cells)};")
    out.append("")
    out.append(f"    attribute BOUNDARY_REGISTER of {ENTITY} : entity is")
    out.append("        -- num  cell  port  function  safe  [ccell  disval  rslt]")
    out += string_lines(boundary, "        ")
    out.append("")
    out.append(f"    attribute DESIGN_WARNING of {ENTITY} : entity is")
    out.append('        "irq_n is open drain on a board pull-up, shared with other devices. " &')
    out.append('        "Under EXTEST keep its data cell (10) at 0 and use its control cell (9) " &')
    out.append('        "to pull low (1) or release (0), because a 1 in cell 10 drives the line high. " &')
    out.append('        "tms, tdi and trst_n have no pull-up on the chip, so the board must pull up " &')
    out.append('        "tms and tdi, pull trst_n up or hold it low in service, and hold tck low " &')
    out.append('        "when no tester drives it. MBIST is private and needs tdm_bclk running.";')
    out.append("")
    out.append(f"end {ENTITY};")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boundary", default="bsdl/boundary.csv")
    parser.add_argument("--pads", default="bsdl/pads.csv")
    parser.add_argument("--output", default="bsdl/satipo_chip.bsd")
    parser.add_argument("--compare", action="store_true",
                        help="fail if the output file differs from what the tables give")
    options = parser.parse_args()

    ports, linkage = read_pads(options.pads)
    cells = read_boundary(options.boundary, ports)
    for name in TAP_PORTS:
        if name not in ports:
            fail(f"TAP port {name} has no pad")
    covered = {split_port(row["port"]) for row in cells if row["port"] != "*"}
    for base, entry in ports.items():
        for index in entry["pads"]:
            if base not in TAP_PORTS and (base, index) not in covered:
                fail(f"signal pad {base} {index} has no boundary cell")
    text = render(cells, ports, linkage, (options.boundary, options.pads))

    if options.compare:
        try:
            with open(options.output) as handle:
                current = handle.read()
        except OSError as error:
            fail(str(error))
        if current != text:
            fail(f"{options.output} is out of date, run scripts/gen_bsdl.py")
        print(f"gen_bsdl: {options.output} matches its tables")
        return
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"gen_bsdl: wrote {options.output}, {len(cells)} cells")


if __name__ == "__main__":
    main()
