#!/usr/bin/env bash
# Builds the tcm_top testbench once with Verilator and runs every test, or the named ones
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/bench}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || exit 1

# The kit's own cell model is used for the clock gate, read in place.
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -f $kit_cells ]]; then
    echo "kit cell model not found (is FLOW_HOME set?): $kit_cells"
    echo "0 passed, 1 failed"
    exit 1
fi

sources=(
    tb/models/*.sv
    rtl/common/*.sv
    rtl/port/*_pkg.sv
    rtl/port/*.sv
    rtl/top/*.sv
    model/tcm_model_pkg.sv
    tb/tcm_bench_pkg.sv
    tb/ring_master.sv
    tb/tcm_tb.sv
)

tests=(
    "+test=workload"
    "+test=sts1"
    "+test=concatenation"
    "+test=traces_tandem"
    "+test=c2_ais"
    "+test=ring_reset"
    "+test=idle"
    "+test=frames"
    "+test=init +verilator+rand+reset+2 +seed=7"
    "+test=accumulators"
    "+test=ais_paths"
)

# Named runs alone, when given (tb/run.sh ais_paths frames)
if (($# > 0)); then
    chosen=()
    for test in "${tests[@]}"; do
        name=${test%% *}
        for wanted in "$@"; do
            [[ ${name#+test=} == "$wanted" ]] && chosen+=("$test")
        done
    done
    if ((${#chosen[@]} != $#)); then
        echo "unknown run among: $*"
        echo "0 passed, 1 failed"
        exit 1
    fi
    tests=("${chosen[@]}")
fi

# A package glob that matches nothing is left out.
files=()
for pattern in "${sources[@]}"; do
    for file in $pattern; do
        [[ -f $file ]] && files+=("$file")
    done
done
mapfile -t files < <(printf '%s\n' "${files[@]}" | awk '!seen[$0]++')

echo "== build"
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
        --top-module tcm_tb -Itb -Mdir "$out/obj" "${files[@]}" "$kit_cells" >"$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
    name=${test%% *}
    log=$out/${name#+test=}.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/Vtcm_tb" $test +period_ns=0.941 >"$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [[ $last == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf 'pass  %-50s %6.1f s\n' "$test" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-50s %6.1f s\n' "$test" "$seconds"
        grep -m 8 -e ERROR -e '%Error' "$log" | sed 's/^/      /'
    fi
    grep '^FIGURE' "$log" | sed 's/^/      /'
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

echo "$passed passed, $failed failed"
((failed == 0))
