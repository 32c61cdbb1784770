#!/usr/bin/env bash
# Four-state run of tcm_top under Icarus, failing on any unknown control output
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_OUT:-$root/build/bench/fourstate}
rtl=${FOURSTATE_RTL:-$root/rtl}
mkdir -p "$out"

# The kit's own cell model is used for the clock gate, read in place.
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [[ ! -f $kit_cells ]]; then
    echo "kit cell model not found (is FLOW_HOME set?): $kit_cells"
    exit 1
fi

# packages first, then every module
sources=()
for file in "$rtl"/*/*_pkg.sv "$root"/tb/models/*.sv "$rtl"/common/*.sv "$rtl"/port/*.sv "$rtl"/top/*.sv; do
    [[ -f $file ]] || continue
    [[ " ${sources[*]} " == *" $file "* ]] || sources+=("$file")
done

if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
        "${sources[@]}" "$kit_cells" "$root/tests/fourstate/fourstate_tb.sv" >"$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "fourstate: build failed"
    exit 1
fi

vvp -n "$out/fourstate.vvp" | tee "$out/run.log"
grep -q '^fourstate PASS' "$out/run.log"
