#!/usr/bin/env bash
# Wrapper testbench under Verilator and Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/wrappers
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# The kit's own cell model is used for the clock gate, read in place.
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
    "$root"/tb/models/fakeregfile_128x64.sv
    "$root"/tb/models/fakeram_256x128.sv
    "$root"/tb/models/fakeram_256x64.sv
    "$root"/tb/models/fakeram7_256x32.sv
    "$root"/tb/models/fakeram7_256x256.sv
    "$root"/rtl/common/sram_rf_128x64.sv
    "$root"/rtl/common/sram_sp_256x128.sv
    "$root"/rtl/common/sram_sp_256x64.sv
    "$root"/rtl/common/sram_sp_256x32.sv
    "$root"/rtl/common/sram_sp_256x256.sv
    "$root"/rtl/common/clock_gate.sv
    "$root"/rtl/common/bit_sync.sv
    "$root"/rtl/common/reset_sync.sv
    "$root"/tests/wrappers_tb.sv
)

total_passed=0
total_failed=0

# Adds one run's summary line to the totals. A run that does not end in
# the summary line counts as one failure, so a crash or a build error fails.
tally() {
    local log=$1
    local last
    last=$(tail -n 1 "$log")
    if [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "no summary line in $log"
        total_failed=$((total_failed + 1))
    fi
}

if [[ ! -f $kit_cells ]]; then
    echo "kit cell model not found (is FLOW_HOME set?): $kit_cells"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "== verilator"
rm -rf "$out/verilator"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-SPECIFYIGN \
    --top-module wrappers_tb -Mdir "$out/verilator" \
    "${sources[@]}" "$kit_cells" >"$out/verilator_build.log" 2>&1
if [[ -x $out/verilator/Vwrappers_tb ]]; then
    "$out/verilator/Vwrappers_tb" 2>&1 | grep -v '^- ' | tee "$out/verilator_run.log"
else
    tail -n 20 "$out/verilator_build.log"
    echo "Verilator build failed" >"$out/verilator_run.log"
fi
tally "$out/verilator_run.log"

echo "== icarus"
rm -f "$out/icarus.vvp"
iverilog -g2012 -s wrappers_tb -o "$out/icarus.vvp" \
    "${sources[@]}" "$kit_cells" >"$out/icarus_build.log" 2>&1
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
