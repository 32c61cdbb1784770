#!/usr/bin/env bash
# Unit test of the overhead engine: Verilator from random register states, then a short four-state run in Icarus
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl_engine}/unit
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

sources=(
    "$root"/tb/models/fakeram_256x128.sv
    "$root"/tb/models/fakeram7_256x32.sv
    "$root"/tb/models/fakeregfile_128x64.sv
    "$root"/rtl/common/sram_sp_256x128.sv
    "$root"/rtl/common/sram_sp_256x32.sv
    "$root"/rtl/common/sram_rf_128x64.sv
    "$root"/rtl/port/engine_page_slot.sv
    "$root"/rtl/port/engine_queue_slot.sv
    "$root"/rtl/port/engine_trace_fifo.sv
    "$root"/rtl/port/engine_j1_unit.sv
    "$root"/rtl/port/engine_label_unit.sv
    "$root"/rtl/port/engine_b3_check.sv
    "$root"/rtl/port/tc_unit.sv
    "$root"/rtl/port/oh_engine.sv
    "$root"/tests/unit/engine/engine_tb.sv
)

failed=0

echo "== verilator, all frames"
rm -rf "$out/obj"
if verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique -Wno-fatal \
        --top-module engine_tb -Mdir "$out/obj" "${sources[@]}" >"$out/verilator_build.log" 2>&1; then
    "$out/obj/Vengine_tb" +verilator+rand+reset+2 +verilator+seed+${seed:-1} 2>&1 | grep -v '^- ' | tee "$out/verilator_run.log"
    grep -q '^ENGINE PASS$' "$out/verilator_run.log" || failed=1
else
    tail -n 20 "$out/verilator_build.log"
    failed=1
fi

# Four-state: no control output may be unknown once reset has acted.
echo "== icarus, 12 frames"
rm -f "$out/engine.vvp"
if iverilog -g2012 -s engine_tb -o "$out/engine.vvp" "${sources[@]}" >"$out/icarus_build.log" 2>&1; then
    vvp -n "$out/engine.vvp" +frames=12 2>&1 | grep -v '\$finish called' | tee "$out/icarus_run.log"
    grep -q '^ENGINE PASS$' "$out/icarus_run.log" || failed=1
else
    tail -n 20 "$out/icarus_build.log"
    failed=1
fi

if ((failed)); then
    echo "UNIT ENGINE FAIL"
    exit 1
fi
echo "UNIT ENGINE PASS"
