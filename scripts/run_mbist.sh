#!/bin/bash
# Memory BIST through the TAP, on clean memories and with one stuck-at cell:
# run_mbist.sh [--fault INSTANCE:ADDRESS:BIT:VALUE] WORKDIR VERILOG_FILE...
set -euo pipefail

fault=u_aout:77:13:0
if [ "${1:-}" = "--fault" ]; then
    fault=$2
    shift 2
fi
if [ $# -lt 2 ]; then
    echo "usage: $0 [--fault INSTANCE:ADDRESS:BIT:VALUE] WORKDIR VERILOG_FILE..." >&2
    exit 2
fi
work=$1
shift
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

for file in "$@"; do
    [ -f "$file" ] || { echo "run_mbist: missing $file" >&2; exit 1; }
done

# fail flag order of the MBIST register
macros=(u_cstore0 u_cstore1 u_cstore2 u_cstore3 u_coef0 u_coef1 u_state u_tap0 u_tap1 u_ain u_aout)
IFS=: read -r fault_instance fault_address fault_bit fault_value <<<"$fault"
fault_mask=
for index in "${!macros[@]}"; do
    [ "${macros[$index]}" = "$fault_instance" ] && fault_mask=$(printf "%03x" $((1 << index)))
done
[ -n "$fault_mask" ] || { echo "run_mbist: $fault_instance is not a macro instance" >&2; exit 1; }

# The kit's cell models have no delays, so a flop behind a clock gate, a
# port A clock mux or a deeper branch of the tree can take its predecessor's
# new output at the same edge. Every flop of a netlist gets a clock-to-Q
# delay by SDF, one instance at a time, as in the scan shift simulation.
python3 - "$work" "$@" <<'EOF'
import os
import re
import sys

work = sys.argv[1]
instance = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.M)
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "primitive"}
children = {}
for path in sys.argv[2:]:
    with open(path) as source:
        for part in re.split(r"^\s*module\s+", source.read(), flags=re.M)[1:]:
            name = part.split(None, 1)[0].split("(")[0]
            children[name] = [(cell, label) for cell, label in instance.findall(part) if cell not in keywords]

flops = []
def walk(module, scope):
    for cell, label in children.get(module, []):
        reference = f"{scope}.{label} " if label.startswith("\\") else f"{scope}.{label}"
        if re.match(r"sg13g2_s?dfr", cell):
            flops.append((cell, reference))
        elif cell in children:
            walk(cell, reference)
walk("satipo_chip", "u_chip")

with open(os.path.join(work, "mbist_delays.vh"), "w") as include:
    if flops:
        include.write("initial begin\n")
        for cell, reference in flops:
            sdf = os.path.abspath(os.path.join(work, f"{cell}.sdf"))
            include.write(f'    $sdf_annotate("{sdf}", {reference});\n')
        include.write("end\n")
for cell in {cell for cell, _ in flops}:
    with open(os.path.join(work, f"{cell}.sdf"), "w") as sdf:
        sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (TIMESCALE 1ns)\n')
        sdf.write(f' (CELL (CELLTYPE "{cell}") (INSTANCE)\n')
        sdf.write("  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))\n)\n")
print(f"run_mbist: {len(flops)} flops with a clock-to-Q delay")
EOF

faulty_core=$(python3 "$here/scripts/faulty_sram.py" --instance "$fault_instance" --address "$fault_address" \
    --bit "$fault_bit" --value "$fault_value" --output "$work/faulty")
faulty_files=()
replaced=0
for file in "$@"; do
    if [ "$(basename "$file")" = "$(basename "$faulty_core")" ]; then
        faulty_files+=("$faulty_core")
        replaced=$((replaced + 1))
    else
        faulty_files+=("$file")
    fi
done
[ "$replaced" -eq 1 ] || { echo "run_mbist: $(basename "$faulty_core") is not in the model list once" >&2; exit 1; }

# one run: name, expected fail mask, files
run() {
    local name=$1 mask=$2
    shift 2
    local start=$SECONDS
    # The kit's cell models use specify blocks that Icarus only warns about
    iverilog -g2005 -gspecify -DFUNCTIONAL -s mbist_tb -I "$work" -o "$work/$name.vvp" \
        "$here/tests/mbist/mbist_tb.v" "$@" 2>"$work/$name.compile.log" || {
        grep -v "sorry: ifnone with an edge-sensitive path" "$work/$name.compile.log" >&2
        echo "run_mbist: $name compile failed" >&2
        return 1
    }
    timeout 600 vvp -n "$work/$name.vvp" +expect_fail="$mask" >"$work/$name.log" 2>&1 || true
    grep -E "FAIL|PASS|ERROR|^mbist|^faulty_sram" "$work/$name.log" | head -40 || true
    echo "run_mbist: $name took $((SECONDS - start)) s"
    ! grep -q "SDF ERROR" "$work/$name.log" && grep -q "^MBIST PASS" "$work/$name.log" && ! grep -q "FAIL" "$work/$name.log"
}

clean=0
faulty=0
run clean 000 "$@" || clean=1
run faulty "$fault_mask" "${faulty_files[@]}" || faulty=1

# the stuck-at cell must have been armed in exactly one macro
armed=$(grep -c "^faulty_sram:" "$work/faulty.log" || true)
if [ "$armed" != 1 ]; then
    echo "run_mbist: the stuck-at cell was armed in $armed macros"
    faulty=1
fi

if [ $clean = 0 ] && [ $faulty = 0 ]; then
    echo "MBIST JTAG PASS, no flag on clean memories, only $fault_instance with its stuck-at cell"
else
    echo "MBIST JTAG FAIL"
    exit 1
fi
