#!/usr/bin/env python3
"""Write a copy of the kit's SRAM core model with one stuck-at cell in one macro of satipo_chip."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
CORE_1P = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CORE_2P = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# macro instance: core model, words, bits
MACROS = {
    "u_cstore0": (CORE_1P, 512, 64),
    "u_cstore1": (CORE_1P, 512, 64),
    "u_cstore2": (CORE_1P, 512, 64),
    "u_cstore3": (CORE_1P, 512, 64),
    "u_coef0": (CORE_1P, 512, 32),
    "u_coef1": (CORE_1P, 512, 32),
    "u_state": (CORE_1P, 512, 64),
    "u_tap0": (CORE_1P, 512, 32),
    "u_tap1": (CORE_1P, 512, 32),
    "u_ain": (CORE_2P, 256, 32),
    "u_aout": (CORE_2P, 256, 32),
}

# every masked write into the array, and the write-through read beside it
WRITE = re.compile(r"(\b\w+(?:\[\w+\])?\s*<=\s*)(\((\w+)\[(\w+)\] & ~\w+\) \| \(\w+ & \w+\));")

FAULT = """
// Stuck-at cell for the memory BIST check. Every core in the chip gets this
// copy, and the fault is armed only in the one whose path holds the macro's
// instance name between two separators ('/' in a flat netlist).
localparam [8*{length}-1:0] FAULT_INSTANCE = "{instance}";
localparam FAULT_ADDRESS = {address};
localparam FAULT_BIT = {bit};
localparam FAULT_VALUE = 1'b{value};

reg [8*512-1:0] fault_path;
reg             fault_here;

function names_instance;
    input [8*512-1:0] path;
    integer position;
    reg [7:0] before;
    reg [7:0] after;
    begin
        names_instance = 1'b0;
        for (position = 1; position < 512 - {length}; position = position + 1) begin
            before = path[8 * (position + {length}) +: 8];
            after = path[8 * (position - 1) +: 8];
            if (path[8 * position +: 8 * {length}] == FAULT_INSTANCE
                && (before == "." || before == "/") && (after == "." || after == "/")) begin
                names_instance = 1'b1;
            end
        end
    end
endfunction

function [P_DATA_WIDTH-1:0] stuck_cell;
    input [P_ADDR_WIDTH-1:0] address;
    input [P_DATA_WIDTH-1:0] value;
    begin
        stuck_cell = value;
        if (fault_here && address == FAULT_ADDRESS) begin
            stuck_cell[FAULT_BIT] = FAULT_VALUE;
        end
    end
endfunction

initial begin
    $sformat(fault_path, "%m");
    fault_here = names_instance(fault_path);
    if (fault_here) begin
        $display("faulty_sram: %m has bit %0d of address %0d stuck at %0d", FAULT_BIT, FAULT_ADDRESS, FAULT_VALUE);
    end
end

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", required=True, choices=sorted(MACROS))
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--output", required=True, help="folder for the patched core model")
    args = parser.parse_args()

    core, words, width = MACROS[args.instance]
    if not 0 <= args.address < words:
        sys.exit(f"faulty_sram: {args.instance} has addresses 0 to {words - 1}")
    if not 0 <= args.bit < width:
        sys.exit(f"faulty_sram: {args.instance} has bits 0 to {width - 1}")

    source = os.path.join(KIT, core)
    with open(source) as model_file:
        text = model_file.read()

    # The stored value is forced, not the read data, so the cell holds its
    # stuck level for every later read as a real defect would.
    text, writes = WRITE.subn(r"\1stuck_cell(\4, \2);", text)
    expected_writes = 2 if core == CORE_1P else 4
    if writes != expected_writes:
        sys.exit(f"faulty_sram: {source} has {writes} array writes, expected {expected_writes}")

    block = FAULT.format(length=len(args.instance), instance=args.instance, address=args.address,
                         bit=args.bit, value=args.value)
    text, modules = re.subn(r"\nendmodule", block + "endmodule", text)
    if modules != 1:
        sys.exit(f"faulty_sram: {source} holds {modules} modules, expected 1")

    os.makedirs(args.output, exist_ok=True)
    target = os.path.join(args.output, core)
    with open(target, "w") as model_file:
        model_file.write(text)
    print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
