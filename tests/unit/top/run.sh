#!/usr/bin/env bash
# Unit testbenches of the top level under Verilator (random start states) and Icarus (four-state)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit_top
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# The kit's own cell model is used for the clock gate, read in place.
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ring_sources=(
    "$root"/rtl/common/bit_sync.sv
    "$root"/rtl/common/reset_sync.sv
    "$root"/rtl/common/clock_gate.sv
    "$root"/rtl/top/ring_node.sv
    "$root"/rtl/top/ring_access.sv
    "$root"/rtl/top/ring_slave.sv
    "$root"/tests/unit/top/ring_slave_tb.sv
)

trace_sources=(
    "$root"/tb/models/fakeram7_256x256.sv
    "$root"/rtl/common/sram_sp_256x256.sv
    "$root"/rtl/common/reset_sync.sv
    "$root"/rtl/common/clock_gate.sv
    "$root"/rtl/top/top_trace_channel.sv
    "$root"/rtl/top/trace_compare.sv
    "$root"/tests/unit/top/trace_compare_tb.sv
)

defect_sources=(
    "$root"/rtl/top/defect_summary.sv
    "$root"/tests/unit/top/defect_summary_tb.sv
)

seeds=${SEEDS:-"1 2 3 4"}
total_passed=0
total_failed=0

# Adds one run's summary line to the totals. A run that does not end in
# the summary line counts as one failure, so a crash or a build error fails.
tally() {
    local log=$1
    local last
    last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        echo "no summary line in $log"
        total_failed=$((total_failed + 1))
    fi
}

# run_bench NAME TOP TIMESCALE SOURCES...
run_bench() {
    local name=$1
    local top=$2
    local timescale=$3
    shift 3

    echo "== $name, verilator"
    rm -rf "$out/$name"
    verilator --binary --timing -j 2 --timescale "$timescale" -Wno-SPECIFYIGN -Wno-fatal \
        --top-module "$top" -Mdir "$out/$name" "$@" "$kit_cells" >"$out/${name}_build.log" 2>&1
    for seed in $seeds; do
        local log=$out/${name}_seed$seed.log
        if [[ -x $out/$name/V$top ]]; then
            echo "-- seed $seed"
            "$out/$name/V$top" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 |
                grep -v '^- ' | tee "$log"
        else
            tail -n 20 "$out/${name}_build.log"
            echo "Verilator build failed" >"$log"
        fi
        tally "$log"
    done

    echo "== $name, icarus"
    rm -f "$out/$name.vvp"
    iverilog -g2012 -s "$top" -o "$out/$name.vvp" "$@" "$kit_cells" >"$out/${name}_icarus_build.log" 2>&1
    if [[ -f $out/$name.vvp ]]; then
        vvp -n "$out/$name.vvp" +seed=1 2>&1 | grep -v '\$finish called' | tee "$out/${name}_icarus.log"
    else
        tail -n 20 "$out/${name}_icarus_build.log"
        echo "Icarus build failed" >"$out/${name}_icarus.log"
    fi
    tally "$out/${name}_icarus.log"
}

if [[ ! -f $kit_cells ]]; then
    echo "kit cell model not found (is FLOW_HOME set?): $kit_cells"
    echo "0 passed, 1 failed"
    exit 1
fi

run_bench ring_slave ring_slave_tb 1ns/10fs "${ring_sources[@]}"
run_bench trace_compare trace_compare_tb 1ns/1ps "${trace_sources[@]}"
run_bench defect_summary defect_summary_tb 1ns/1ps "${defect_sources[@]}"

echo "$total_passed passed, $total_failed failed"
if ((total_failed > 0)); then
    exit 1
fi
