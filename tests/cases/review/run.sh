#!/usr/bin/env bash
# Review cases: lane runs without a bypass, the b3_parity assertions, ring resets by phase, the partition's
# overhead queue and malformed frames at the shortest legal row, and the top's reset copies after synthesis
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/cases/review
out=${BUILD_DIR:-$root/build/review_c}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

passed=0
failed=0

result() {
    if [[ $1 == ok ]]; then
        passed=$((passed + 1))
        echo "ok    $2"
    else
        failed=$((failed + 1))
        echo "FAIL  $2"
    fi
}

# build NAME TOP FLAGS... -- SOURCES...
build() {
    local name=$1
    local top=$2
    shift 2
    rm -rf "$out/$name"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN --top-module "$top" -Mdir "$out/$name" "$@" \
        >"$out/$name.build.log" 2>&1
}

# Each run must end in its summary line; anything else fails.
summary_clean() {
    local log=$1
    [[ $(grep -v '^- ' "$log" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -n 1) =~ ^[0-9]+\ passed,\ 0\ failed$ ]] &&
        ! grep -q -e 'Assertion failed' -e '%Error' "$log"
}

if ! command -v verilator >/dev/null || ! command -v iverilog >/dev/null || [[ ! -f $kit_cells ]]; then
    echo "verilator, iverilog or the kit cell model (FLOW_HOME) missing"
    echo "0 passed, 1 failed"
    exit 1
fi

lane_rtl=(
    "$root"/tb/models/fakeregfile_128x64.sv
    "$root"/rtl/common/sram_rf_128x64.sv
    "$root"/rtl/port/lane_frame_check.sv
    "$root"/rtl/port/lane_ais_flags.sv
    "$root"/rtl/port/lane_path.sv
    "$root"/rtl/port/b3_accumulators.sv
    "$root"/rtl/port/b3_parity.sv
)

port_rtl=(
    "$root"/tb/models/*.sv
    "$root"/rtl/common/*.sv
    "$root"/rtl/port/*.sv
    "$root"/model/tcm_model_pkg.sv
    "$root"/tb/tcm_bench_pkg.sv
)

ring_rtl=(
    "$root"/rtl/common/bit_sync.sv
    "$root"/rtl/common/reset_sync.sv
    "$root"/rtl/common/clock_gate.sv
    "$root"/rtl/top/ring_node.sv
    "$root"/rtl/top/ring_access.sv
    "$root"/rtl/top/ring_slave.sv
)

# lane runs against a bypass reference
if build lane_runs lane_runs_tb --assert --x-assign unique --x-initial unique \
        "${lane_rtl[@]}" "$here/lane_runs_tb.sv"; then
    for seed in 1 2; do
        log=$out/lane_runs_seed$seed.log
        "$out/lane_runs/Vlane_runs_tb" +verilator+rand+reset+2 +verilator+seed+$seed >"$log" 2>&1
        grep -E '^(      |FIGURE)' "$log"
        summary_clean "$log" && result ok "lane runs, seed $seed" || result fail "lane runs, seed $seed"
    done

    # Without the frame checks the same runs must trip the assertion and,
    # with the assertions off, the reference.
    log=$out/lane_runs_fault.log
    "$out/lane_runs/Vlane_runs_tb" +fault=1 +frames=30 >"$log" 2>&1
    grep -q 'Assertion failed' "$log" && result ok "lane runs without frame checks trip the assertion" ||
        result fail "lane runs without frame checks trip the assertion"
    log=$out/lane_runs_fault_noassert.log
    "$out/lane_runs/Vlane_runs_tb" +fault=1 +frames=30 +verilator+noassert >"$log" 2>&1
    grep -q '^FAIL  reads against updates in flight' "$log" && result ok "lane runs without frame checks fail the reference" ||
        result fail "lane runs without frame checks fail the reference"
else
    tail -n 20 "$out/lane_runs.build.log"
    result fail "lane runs build"
fi

# each b3_parity assertion on its own
if build b3_assert b3_assert_tb --assert "${lane_rtl[0]}" "${lane_rtl[1]}" "${lane_rtl[5]}" "${lane_rtl[6]}" \
        "$here/b3_assert_tb.sv"; then
    lines=()
    for case_number in 1 2 3 4; do
        log=$out/b3_assert_case$case_number.log
        "$out/b3_assert/Vb3_assert_tb" +case=$case_number >"$log" 2>&1
        line=$(grep -m 1 -o 'b3_parity.sv:[0-9]*: Assertion failed' "$log" | cut -d: -f2)
        if [[ -n $line ]]; then
            lines+=("$line")
            result ok "b3_parity assertion case $case_number fires (line $line)"
        else
            result fail "b3_parity assertion case $case_number fires"
        fi
    done
    distinct=$(printf '%s\n' "${lines[@]}" | sort -u | wc -l)
    ((distinct == 4)) && result ok "four distinct assertions" || result fail "four distinct assertions ($distinct)"
else
    tail -n 20 "$out/b3_assert.build.log"
    result fail "b3_assert build"
fi

# partition at the shortest legal row: queue reuse under full load, and the frames after a malformed row 1
if build port_frames port_frames_tb --assert --x-assign unique --x-initial unique --timescale 1ns/1ps \
        "${port_rtl[@]}" "$here/port_frames_tb.sv" "$kit_cells"; then
    port_runs=(
        "queue_span 1 +status_offset=95"
        "queue_span 2 +status_offset=70"
        "row1_discard 1"
        "row1_discard 2"
    )
    for entry in "${port_runs[@]}"; do
        read -r test seed extra <<<"$entry"
        log=$out/port_frames_${test}_seed$seed.log
        # shellcheck disable=SC2086
        "$out/port_frames/Vport_frames_tb" +test=$test +seed=$seed $extra +verilator+rand+reset+2 \
            +verilator+seed+$seed >"$log" 2>&1
        grep -E '^(      |FIGURE)' "$log"
        summary_clean "$log" && result ok "$test, seed $seed" || result fail "$test, seed $seed"
    done

    # A walk held back past the next run must be caught by the engine's
    # assertion and, with assertions off, by the queue check.
    log=$out/port_frames_queue_fault.log
    "$out/port_frames/Vport_frames_tb" +test=queue_span +fault=1 >"$log" 2>&1
    grep -q 'oh_engine.sv:[0-9]*: Assertion failed' "$log" && result ok "late walk trips the engine's queue assertion" ||
        result fail "late walk trips the engine's queue assertion"
    log=$out/port_frames_queue_fault_noassert.log
    "$out/port_frames/Vport_frames_tb" +test=queue_span +fault=1 +verilator+noassert >"$log" 2>&1
    grep -q 'overwritten before the engine read it' "$log" && result ok "late walk fails the queue check" ||
        result fail "late walk fails the queue check"

    # Without the compare skip the frames after each discard count false errors.
    log=$out/port_frames_row1_fault.log
    "$out/port_frames/Vport_frames_tb" +test=row1_discard +fault=1 >"$log" 2>&1
    grep -E '^      [1-9][0-9]* of 768 slots with a B3 count' "$log"
    grep -q -E '^      [1-9][0-9]* of 768 slots with a B3 count' "$log" && result ok "compare without the skip fails" ||
        result fail "compare without the skip fails"
else
    tail -n 20 "$out/port_frames.build.log"
    result fail "port frames build"
fi

# ring resets at every half core cycle of a transfer, at several ring clock phases
if build ring_phase ring_phase_tb --timescale 1ns/10fs "${ring_rtl[@]}" "$here/ring_phase_tb.sv" "$kit_cells"; then
    for phase in 0 700 1234 2100 2500 3333 4100 4990; do
        log=$out/ring_phase_$phase.log
        "$out/ring_phase/Vring_phase_tb" +phase_ps=$phase +verilator+rand+reset+2 +verilator+seed+$((phase + 1)) >"$log" 2>&1
        grep -E '^(      |FIGURE|FAIL)' "$log"
        summary_clean "$log" && result ok "ring resets by phase, ring clock at $phase ps" ||
            result fail "ring resets by phase, ring clock at $phase ps"
    done

    # A ring side that never learns of rst_n must be caught.
    log=$out/ring_phase_fault.log
    "$out/ring_phase/Vring_phase_tb" +phase_ps=1234 +fault=1 >"$log" 2>&1
    grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$' "$log" && result ok "hidden core reset is caught" ||
        result fail "hidden core reset is caught"
else
    tail -n 20 "$out/ring_phase.build.log"
    result fail "ring phase build"
fi

# the same sweep in four-state simulation
rm -f "$out/ring_phase.vvp"
if iverilog -g2012 -s ring_phase_tb -o "$out/ring_phase.vvp" "${ring_rtl[@]}" "$here/ring_phase_tb.sv" "$kit_cells" \
        >"$out/ring_phase_icarus.build.log" 2>&1; then
    log=$out/ring_phase_icarus.log
    vvp -n "$out/ring_phase.vvp" +phase_ps=1234 >"$log" 2>&1
    summary_clean "$log" && result ok "ring resets by phase, four-state" || result fail "ring resets by phase, four-state"
else
    tail -n 20 "$out/ring_phase_icarus.build.log"
    result fail "ring phase four-state build"
fi

# copies of the core reset after synthesis with the hierarchy kept, as the flow synthesizes the top
seq_lib=${FLOW_HOME:-}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
top_rtl=("$root"/tb/models/*.sv "$root"/rtl/common/*.sv "$root"/rtl/port/*.sv "$root"/rtl/top/*.sv)
rm -f "$out/reset_copies.json"
if command -v yosys >/dev/null && [[ -f $seq_lib ]] &&
    yosys -q -l "$out/reset_copies.yosys.log" -p "read_liberty -lib $seq_lib;
        read_slang --keep-hierarchy --blackboxed-module tcm_port --blackboxed-module fakeram7_256x256 ${top_rtl[*]} --top tcm_top;
        hierarchy -top tcm_top; synth -top tcm_top; flatten; opt_clean; write_json $out/reset_copies.json" \
        >/dev/null 2>&1; then
    log=$out/reset_copies.log
    python3 "$here/reset_copies.py" "$out/reset_copies.json" >"$log" 2>&1
    status=$?
    grep -E '^(      |FIGURE|FAIL)' "$log"
    ((status == 0)) && result ok "reset copies after synthesis" || result fail "reset copies after synthesis"
else
    tail -n 20 "$out/reset_copies.yosys.log" 2>/dev/null
    result fail "reset copies synthesis"
fi

echo "$passed passed, $failed failed"
((failed == 0))
