#!/usr/bin/env bash
# Port model self-test under Verilator and Icarus
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/model}
mkdir -p "$out"

sources=(
    "$root"/model/tcm_model_pkg.sv
    "$root"/tests/unit/model/model_test.sv
)

total_passed=0
total_failed=0

# A run that does not end in the summary line counts as one failure.
tally() {
    local log=$1
    local last
    last=$(grep -v '\$finish' "$log" | tail -n 1)
    if [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "no summary line in $log"
        total_failed=$((total_failed + 1))
    fi
}

echo "== verilator"
rm -rf "$out/verilator"
verilator --binary --timing -j 2 --top-module model_test \
    -Mdir "$out/verilator" "${sources[@]}" >"$out/verilator_build.log" 2>&1
if [[ -x $out/verilator/Vmodel_test ]]; then
    "$out/verilator/Vmodel_test" 2>&1 | grep -v '^- ' | tee "$out/verilator_run.log"
else
    tail -n 20 "$out/verilator_build.log"
    echo "Verilator build failed" >"$out/verilator_run.log"
fi
tally "$out/verilator_run.log"

echo "== icarus"
rm -f "$out/icarus.vvp"
iverilog -g2012 -s model_test -o "$out/icarus.vvp" "${sources[@]}" >"$out/icarus_build.log" 2>&1
if [[ -f $out/icarus.vvp ]]; then
    vvp -n "$out/icarus.vvp" 2>&1 | grep -v '\$finish called' | tee "$out/icarus_run.log"
else
    tail -n 20 "$out/icarus_build.log"
    echo "Icarus build failed" >"$out/icarus_run.log"
fi
tally "$out/icarus_run.log"

echo "$total_passed passed, $total_failed failed"
if ((total_failed > 0)); then
    exit 1
fi
