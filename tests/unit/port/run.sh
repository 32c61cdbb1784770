#!/usr/bin/env bash
# Unit tests of the counters, register port and clock root, and a smoke test of tcm_port
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rtl_port/unit
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# The kit's own cell model is used for the clock gate, read in place.
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

counters_sources=(
    "$root"/tb/models/fakeram_256x64.sv
    "$root"/rtl/common/sram_sp_256x64.sv
    "$root"/rtl/port/perf_counters.sv
    "$root"/tests/unit/port/perf_counters_tb.sv
)
regs_sources=(
    "$root"/rtl/port/port_regs.sv
    "$root"/tests/unit/port/port_regs_tb.sv
)
clock_sources=(
    "$root"/rtl/common/clock_gate.sv
    "$root"/rtl/common/reset_sync.sv
    "$root"/rtl/port/port_clock.sv
    "$root"/tests/unit/port/port_clock_tb.sv
    "$kit_cells"
)

failed=0

build() {
    local top=$1
    shift
    rm -rf "$out/$top"
    verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-SPECIFYIGN --top-module "$top" -Mdir "$out/$top" "$@" >"$out/$top.build.log" 2>&1 \
        || { tail -n 20 "$out/$top.build.log"; return 1; }
}

# Runs a built testbench and expects its summary line to report no failure.
run_pass() {
    local top=$1
    local name=$2
    shift 2
    "$out/$top/V$top" +verilator+rand+reset+2 "$@" 2>&1 | grep -v '^- ' >"$out/$name.log"
    cat "$out/$name.log"
    tail -n 1 "$out/$name.log" | grep -Eq '^[0-9]+ passed, 0 failed$' || failed=1
}

# A run with a deliberately wrong model must be caught by the checks.
run_fail() {
    local top=$1
    local name=$2
    shift 2
    "$out/$top/V$top" +verilator+rand+reset+2 "$@" 2>&1 | grep -v '^- ' >"$out/$name.log"
    if tail -n 1 "$out/$name.log" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
        echo "ok    $name is caught"
    else
        echo "FAIL  $name went unnoticed"
        failed=1
    fi
}

echo "== perf_counters_tb"
if build perf_counters_tb "${counters_sources[@]}"; then
    for seed in 1 2 3; do
        run_pass perf_counters_tb "perf_counters_seed$seed" +seed=$seed +verilator+seed+$seed
    done
    run_fail perf_counters_tb perf_counters_lost_update +drop_one
else
    failed=1
fi

echo "== port_regs_tb"
if build port_regs_tb "${regs_sources[@]}"; then
    run_pass port_regs_tb port_regs_seed1 +seed=1
    run_fail port_regs_tb port_regs_wrong_id +wrong_id
else
    failed=1
fi

echo "== port_clock_tb"
if build port_clock_tb "${clock_sources[@]}"; then
    run_pass port_clock_tb port_clock
else
    failed=1
fi

# Four-state run of the gate, which starts with the latch and the synchronizer at X
echo "== port_clock_tb (icarus)"
if iverilog -g2012 -s port_clock_tb -o "$out/port_clock_tb.vvp" "${clock_sources[@]}" \
        >"$out/port_clock_tb.icarus.log" 2>&1; then
    vvp -n "$out/port_clock_tb.vvp" 2>&1 | grep -v 'finish called' | tee "$out/port_clock_icarus.log"
    tail -n 1 "$out/port_clock_icarus.log" | grep -Eq '^[0-9]+ passed, 0 failed$' || failed=1
else
    tail -n 20 "$out/port_clock_tb.icarus.log"
    failed=1
fi

# The whole partition with the other units, under both simulators
port_sources=(
    "$root"/tb/models/*.sv
    "$root"/rtl/common/*.sv
    "$root"/rtl/port/*.sv
    "$root"/tests/unit/port/tcm_port_tb.sv
    "$kit_cells"
)

echo "== tcm_port_tb"
if build tcm_port_tb "${port_sources[@]}"; then
    run_pass tcm_port_tb tcm_port
else
    failed=1
fi

echo "== tcm_port_tb (icarus)"
if iverilog -g2012 -s tcm_port_tb -o "$out/tcm_port_tb.vvp" "${port_sources[@]}" \
        >"$out/tcm_port_tb.icarus.log" 2>&1; then
    vvp -n "$out/tcm_port_tb.vvp" 2>&1 | grep -v 'finish called' | tee "$out/tcm_port_icarus.log"
    tail -n 1 "$out/tcm_port_icarus.log" | grep -Eq '^[0-9]+ passed, 0 failed$' || failed=1
else
    tail -n 20 "$out/tcm_port_tb.icarus.log"
    failed=1
fi

if ((failed)); then
    echo "UNIT PORT FAIL"
    exit 1
fi
echo "UNIT PORT PASS"
