#!/usr/bin/env bash
# Unit tests of the lane path and B3 parity under Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl_lane}/unit
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

rtl=(
    "$root"/tb/models/fakeregfile_128x64.sv
    "$root"/tb/models/fakeram_256x128.sv
    "$root"/rtl/common/sram_rf_128x64.sv
    "$root"/rtl/common/sram_sp_256x128.sv
    "$root"/rtl/port/lane_frame_check.sv
    "$root"/rtl/port/lane_ais_flags.sv
    "$root"/rtl/port/lane_path.sv
    "$root"/rtl/port/b3_accumulators.sv
    "$root"/rtl/port/b3_parity.sv
)

failed=0

# Builds one testbench and runs it with every register starting random.
build_and_run() {
    local top=$1
    shift
    rm -rf "$out/$top"
    if ! verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
            -Wno-fatal --top-module "$top" -Mdir "$out/$top" \
            "${rtl[@]}" "$@" >"$out/$top.build.log" 2>&1; then
        tail -n 20 "$out/$top.build.log"
        return 1
    fi
    "$out/$top/V$top" +verilator+rand+reset+2 +verilator+seed+${seed:-1} >"$out/$top.run.log" 2>&1
}

echo "== lane_tb"
if build_and_run lane_tb "$root"/tests/unit/lane/lane_tb.sv; then
    grep -v '^- ' "$out/lane_tb.run.log"
    last=$(grep -v '^- ' "$out/lane_tb.run.log" | tail -n 1)
    [[ $last =~ ^[0-9]+\ passed,\ 0\ failed$ ]] || failed=1
else
    cat "$out/lane_tb.run.log" 2>/dev/null | tail -n 20
    failed=1
fi

# The same-group assertion must fire on a back-to-back update.
echo "== b3_hazard_tb"
build_and_run b3_hazard_tb "$root"/tests/unit/lane/b3_hazard_tb.sv
if grep -q "Assertion failed" "$out/b3_hazard_tb.run.log"; then
    echo "ok    same-group assertion fires"
else
    echo "FAIL  same-group assertion stayed silent"
    failed=1
fi

if ((failed)); then
    echo "UNIT LANE FAIL"
    exit 1
fi
echo "UNIT LANE PASS"
