#!/usr/bin/env python3
"""Scan shift simulation of a satipo_chip netlist in Icarus, from the chain lengths that stitching wrote."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
CHAINS = 8
CLOCK_TO_Q_NS = 0.1
TIMEOUT_S = 900

# Registers that stay off the chains: the TAP, the boundary register and
# every synchronizer's first stage
UNSCANNED = re.compile(r"^(u_tap/|u_boundary/)|(^|/)stage1(\$|$)")
STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
TIE_OUTPUT = re.compile(r"\.L_(?:LO|HI)\(\s*\\?(\S+?)\s*\)")
CLOCK_PIN = re.compile(r"\.(?:CLK|GATE_N)\(([^)]*)\)")
SCAN_PINS = re.compile(r"\.(SCD|SCE)\(([^)]*)\)")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    lockups = 0
    with open(path) as chain_file:
        for line in chain_file:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[4])
                lockups += int(fields[5])
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[i] for i in range(CHAINS)], lockups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by flow/scan_stitch.tcl")
    parser.add_argument("--work", default="build/scan/sim")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + [os.path.join(KIT, model) for model in MODELS]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    lengths, lockups = read_chains(args.chains)

    # Registers in the netlist
    with open(args.netlist) as netlist_file:
        netlist = netlist_file.read()
    # Spare flops and latches have their clock pin on a tie cell and stay
    # off the chains, and so do spare scan flops that a metal-only change
    # wired as plain flops, with scan input and enable on tie cells.
    tie_nets = set(TIE_OUTPUT.findall(netlist))
    flops = []
    plain = []
    latches = 0
    spares = 0
    plain_spares = 0
    for cell, name, pins in STATEMENT.findall(netlist):
        bare = name[1:] if name.startswith("\\") else name
        clock = CLOCK_PIN.search(pins)
        if clock and clock.group(1).strip().lstrip("\\") in tie_nets and re.match(r"sg13g2_(sdfr|dllr)", cell):
            spares += 1
            continue
        scan = dict((pin, net.strip().lstrip("\\")) for pin, net in SCAN_PINS.findall(pins))
        if cell.startswith("sg13g2_sdfr") and len(scan) == 2 and all(net in tie_nets for net in scan.values()):
            plain_spares += 1
            continue
        if re.match(r"sg13g2_s?dfr", cell):
            flops.append((cell, name))
            if cell.startswith("sg13g2_dfr") and not UNSCANNED.search(bare):
                plain.append(bare)
        elif cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dlygate"):
            latches += 1
    scan_count = sum(1 for cell, _ in flops if cell.startswith("sg13g2_sdf"))
    print(f"scan: {args.netlist}: {scan_count} scan flops, {len(flops) - scan_count} others, {latches} latches"
          + (f", {spares} spare flops and latches with a tied clock left out" if spares else "")
          + (f", {plain_spares} scan flops with tied scan input and enable left out" if plain_spares else ""))
    print(f"scan: {args.chains}: chains of {' '.join(map(str, lengths))} flops, {lockups} lockup latches")
    if plain:
        fail(f"{len(plain)} flops off the chains that should be on one, such as {plain[0]}")
    if scan_count != sum(lengths):
        fail(f"the netlist has {scan_count} scan flops and the chains hold {sum(lengths)}")
    if latches != lockups:
        fail(f"the netlist has {latches} latches and the chains {lockups} lockups")

    # Clock-to-output delay
    # The kit's models have no delays, so a register behind a clock gate or
    # the bclk mux sees its predecessor's new output at the same edge and a
    # bit is lost. Every flop gets a clock-to-Q delay by SDF, one instance at
    # a time because Icarus misreads the escaped names of a flat netlist.
    for cell in sorted({cell for cell, _ in flops}):
        with open(os.path.join(args.work, f"{cell}.sdf"), "w") as sdf:
            sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (TIMESCALE 1ns)\n')
            sdf.write(f' (CELL (CELLTYPE "{cell}") (INSTANCE)\n')
            sdf.write(f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS})))))\n)\n")
    with open(os.path.join(args.work, "scan_delays.vh"), "w") as include:
        include.write("initial begin\n")
        for cell, name in flops:
            sdf = os.path.abspath(os.path.join(args.work, f"{cell}.sdf"))
            reference = f"{name} " if name.startswith("\\") else name
            include.write(f'    $sdf_annotate("{sdf}", u_chip.{reference});\n')
        include.write("end\n")

    # Compile and run
    binary = os.path.join(args.work, "scan_tb.vvp")
    command = ["iverilog", "-g2005", "-gspecify", "-DFUNCTIONAL", "-s", "scan_tb", "-I", args.work,
               "-o", binary, os.path.join(ROOT, "tests/scan/scan_tb.v"),
               os.path.join(ROOT, "tests/scan/physical_cells.v"), args.netlist]
    command += [os.path.join(KIT, model) for model in MODELS]
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        log.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line and "warning" not in line]
        print("\n".join(errors[:20]))
        fail("compile failed")
    compile_time = time.time() - start

    plusargs = [f"+length{i}={length}" for i, length in enumerate(lengths)]
    try:
        run = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIMEOUT_S} s")
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(output)
    run_time = time.time() - start - compile_time
    report = [line for line in output.splitlines() if line.startswith(("scan:", "FAIL", "SCAN", "SDF", "ERROR"))]
    print("\n".join(report[:60]))
    print(f"scan: compile {compile_time:.0f} s, run {run_time:.0f} s")
    if any(line.startswith("SDF ERROR") for line in report):
        fail("the clock-to-Q delays were not annotated")
    if any(line.startswith("FAIL") for line in report):
        fail("wrong bits at the scan outputs")
    if [line for line in report if line.startswith("SCAN")] != ["SCAN PASS"]:
        fail("the bench did not end with SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
