#!/usr/bin/env bash
# Scan shift simulation of one level: run.sh port|top|selftest OUT_DIR
set -euo pipefail

level=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
scan=$root/tests/scan
port_database=${SCAN_PORT_DB:-$root/build/port/6_final.odb}
top_database=${SCAN_TOP_DB:-$root/build/top/6_final.odb}
defects=${SCAN_DEFECTS:-$root/tests/cases/scan/port_defects.txt}
python=${PYTHON_EXE:-python3}

fail() {
    echo "scan-sim $level FAIL: $*"
    exit 1
}

require() {
    [[ -s $1 ]] || fail "missing input $1"
}

case $level in
    port | selftest) top=tcm_port; databases=("$port_database"); names=(port) ;;
    top) top=tcm_top; databases=("$port_database" "$top_database"); names=(port top) ;;
    *) fail "unknown level (port, top or selftest)" ;;
esac
for database in "${databases[@]}"; do
    require "$database"
done
require "$root/constraints/$top.shift.sdc"
for tool in openroad yosys verilator "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[[ -d $platform/lib/NLDM ]] || fail "ASAP7 platform not found at $platform"

rm -rf "$out"
mkdir -p "$out"
echo "scan-sim $level: $(date -u '+%F %T') UTC, ${databases[*]}"

# Netlists
netlists=()
for index in "${!databases[@]}"; do
    database=${databases[$index]}
    name=${names[$index]}
    SCAN_DATABASE=$database SCAN_NETLIST=$out/$name.v \
        openroad -no_init -exit -threads 1 "$scan/write_netlist.tcl" > "$out/netlist_$name.log" 2>&1 ||
        fail "netlist of $database, see $out/netlist_$name.log"
    require "$out/$name.v"
    netlists+=("$out/$name.v")
done

# Cell models: the Liberty functions of every standard cell, with the clock
# gates and latches from latch_cells.v
libraries=()
for family in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        for library in "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*; do
            require "$library"
            libraries+=("read_liberty -ignore_miss_func $library;")
        done
    done
done
yosys -q -p "${libraries[*]} delete DLL* DHL*; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 ||
    fail "cell models, see $out/cells.log"
models=("$out/cells.v" "$scan/latch_cells.v" "$root"/tb/models/*.sv)

# Chains traced from scan_out back to scan_in
trace() {
    local json=$1 prefix=$2
    shift 2
    yosys -q -p "read_verilog -lib $out/cells.v; read_verilog -sv -lib ${models[*]:1}; \
        read_verilog $*; hierarchy -check -top $top; write_json $json" > "$prefix.yosys.log" 2>&1 ||
        fail "netlist read, see $prefix.yosys.log"
    $python "$scan/trace_chains.py" "$json" --top "$top" --chains "$prefix.chains.txt" \
        --parameters "$prefix.svh" --instance "$out/scan_dut.svh" | tee "$prefix.trace.log"
}

# Verilator model and its run; expects the chain parameters in OUT/sim/scan_chains.svh
simulate() {
    local netlist_list=("$@")
    local periods
    periods=$(awk '/^create_clock/ {
            for (i = 1; i < NF; i++) if ($i == "-period") period = $(i + 1)
            if ($0 ~ /get_ports ring_clk/) printf "-GRING_PERIOD=%d ", period
            else if ($0 ~ /get_ports clk/) printf "-GCLOCK_PERIOD=%d ", period
        }' "$root/constraints/$top.shift.sdc")
    [[ $periods == *CLOCK_PERIOD* ]] || fail "no shift clock on clk in $top.shift.sdc"
    cp "$out/scan_dut.svh" "$out/sim/"
    local hierarchy=()
    if [[ $top == tcm_top ]]; then
        hierarchy=(--hierarchical "$scan/partition.vlt")
    fi
    echo "verilator: $periods${hierarchy[*]}"
    # The model runs for seconds, so the C++ is built without optimization.
    timeout 3600 verilator --binary --timing -j 2 --top-module scan_tb --timescale 1ps/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        $periods "${hierarchy[@]}" -I"$out/sim" --Mdir "$out/sim/obj" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${models[@]}" "${netlist_list[@]}" "$scan/scan_tb.sv" > "$out/sim/verilator.log" 2>&1 ||
        fail "verilator build, see $out/sim/verilator.log"
    local status=0
    timeout 900 "$out/sim/obj/Vscan_tb" > "$out/sim/run.log" 2>&1 || status=$?
    grep -E '^chain [0-9]+: length|^scan shift' "$out/sim/run.log" || true
    if [[ $status == 124 ]]; then
        echo "simulation timed out after 900 s"
    fi
    grep -q '^scan shift PASS' "$out/sim/run.log"
}

if [[ $level != selftest ]]; then
    trace "$out/netlist.json" "$out/$top" "${netlists[@]}" || fail "chain trace"
    mkdir -p "$out/sim"
    cp "$out/$top.svh" "$out/sim/scan_chains.svh"
    simulate "${netlists[@]}" || fail "shift simulation, see $out/sim/run.log"
    echo "scan-sim $level PASS: $(date -u '+%F %T') UTC"
    exit 0
fi

# Self-test: the check must fail on a netlist with broken chains. The trace
# of the broken netlist must report the cut and swapped chains, and the
# simulation against the intact netlist's chains must fail every broken chain
# and pass the others.
require "$defects"
trace "$out/intact.json" "$out/intact" "${netlists[@]}" > /dev/null || fail "intact netlist does not trace"
$python "$scan/break_chains.py" "${netlists[0]}" "$out/intact.chains.txt" "$defects" \
    "$out/broken.v" "$out/expected.txt" || fail "netlist edit"
echo "edited: $(grep -c . "$out/expected.txt") expectations"

if trace "$out/broken.json" "$out/broken" "$out/broken.v" > /dev/null; then
    fail "trace passed the broken netlist"
fi
for chain in $(awk '$1 == "trace" {print $2}' "$out/expected.txt"); do
    grep -q "^FAIL: $top chain $chain:" "$out/broken.trace.log" || fail "trace missed chain $chain"
    echo "trace fails chain $chain as expected"
done

mkdir -p "$out/sim"
cp "$out/intact.svh" "$out/sim/scan_chains.svh"
if simulate "$out/broken.v"; then
    fail "simulation passed the broken netlist"
fi
for chain in $(awk '$1 == "chain" {print $2}' "$out/intact.chains.txt"); do
    if grep -q "^simulation $chain\$" "$out/expected.txt"; then
        verdict=FAIL
    else
        verdict=PASS
    fi
    grep -q "^chain $chain: length .*: $verdict\$" "$out/sim/run.log" ||
        fail "simulation does not give $verdict on chain $chain"
done
echo "scan-sim selftest PASS: the check fails the broken chains and only those"
