#!/bin/bash
# Port A clock mux bench on a source copy's mux, which must pass, and on two bad inputs, which must fail
# usage: run_clock_mux.sh RTL_DIR CELLS OLD_MUX WORK [SEED...]
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 RTL_DIR CELLS OLD_MUX WORK [SEED...]"
    exit 2
fi
here=$(cd "$(dirname "$0")/.." && pwd)
rtl=$1
cells=$2
old=$3
work=$4
shift 4
seeds=${*:-1}
mkdir -p "$work"

runs=0
misses=0

# run_config NAME MUX_FILE EXPECTED [CHECK_THAT_MUST_FAIL FAILURE_TEXT]
run_config() {
    local name=$1 mux=$2 expected=$3 check=${4:-} failure=${5:-}
    local files=("$here/tests/clock_mux/clock_mux_tb.v" "$cells" "$mux"
                 "$rtl/satipo_sync.v" "$rtl/satipo_clock_gate.v" "$rtl/satipo_reset_sync.v")
    local file seed log status verdict started seconds result

    for file in "${files[@]}"; do
        if [ ! -f "$file" ]; then
            echo "$name: missing $file, counted as a miss for every seed"
            runs=$((runs + seeds_count))
            misses=$((misses + seeds_count))
            return
        fi
    done

    if ! iverilog -g2012 -s clock_mux_tb -o "$work/$name.vvp" "${files[@]}" >"$work/$name.compile.log" 2>&1; then
        cat "$work/$name.compile.log"
        echo "$name: compile failed, counted as a miss for every seed"
        runs=$((runs + seeds_count))
        misses=$((misses + seeds_count))
        return
    fi

    for seed in $seeds; do
        log=$work/$name.$seed.log
        started=$EPOCHREALTIME
        timeout "$limit" vvp -n "$work/$name.vvp" +seed="$seed" >"$log" 2>&1
        status=$?
        seconds=$(awk -v a="$started" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
        verdict=$(grep -E '^CLOCK MUX (PASS|FAIL)$' "$log" | tail -n 1)
        runs=$((runs + 1))

        if [ "$status" -eq 124 ]; then
            result="timed out after $limit s"
        elif [ -z "$verdict" ]; then
            result="stopped early with status $status"
        elif [ "$expected" = pass ]; then
            if [ "$status" -eq 0 ] && [ "$verdict" = "CLOCK MUX PASS" ]; then
                result=ok
            else
                result="$verdict with status $status"
            fi
        elif [ "$status" -ne 0 ] && [ "$verdict" = "CLOCK MUX FAIL" ] && grep -q "^FAIL $check:" "$log"; then
            result=ok
        else
            result="$verdict with status $status, but no failure of the $check check"
        fi

        if [ "$result" = ok ]; then
            echo "$name seed $seed: ${verdict#CLOCK MUX }, as expected ($seconds s)"
        else
            misses=$((misses + 1))
            echo "$name seed $seed: expected ${expected^^}, got $result ($seconds s)"
        fi
        grep -E '^(PASS|FAIL) [a-z0-9 ]+:|^trials:' "$log" | sed 's/^/    /'
        if [ "$expected" = fail ]; then
            grep -E "^FAIL [0-9.]+ ns.*$failure" "$log" | head -n 3 | sed 's/^/    /'
        fi
    done
}

seeds_count=$(wc -w <<<"$seeds")
limit=60

run_config rtl "$rtl/satipo_clock_mux.v" pass
run_config reset_request "$old" fail "clk0 edges" "clk0 edge lost"
run_config unsafe "$here/tests/cases/clock_mux/unsafe_clock_mux.v" fail phases "phase of"

echo "clock mux runner: $((runs - misses)) of $runs runs as expected"
[ "$misses" -eq 0 ]
