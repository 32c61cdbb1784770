#!/usr/bin/env bash
# Activity of the bench's workload and idle runs on the final netlists, pin by pin
# Run as: scripts/checks/power_runs.sh PORT_NETLIST TOP_NETLIST OUT_DIR
set -u

port_netlist=$1
top_netlist=$2
out=$3
threads=${CHECK_THREADS:-2}
period_ns=0.941
python=${PYTHON:-python3}

fail() {
    echo "power_runs: $*"
    exit 1
}

for file in "$port_netlist" "$top_netlist"; do
    [[ -s $file ]] || fail "$file is missing"
done
mkdir -p "$out"

# Cell models
$python scripts/checks/cell_models.py "$out/cells.v" || fail "no cell models"

bench=(model/tcm_model_pkg.sv tb/tcm_bench_pkg.sv tb/ring_master.sv tb/tcm_tb.sv scripts/checks/power_activity.sv)
verilate() {
    local dir=$1
    shift
    verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module power_activity -Itb -Mdir "$dir" "$@" \
        > "$dir.log" 2>&1 || { tail -n 20 "$dir.log"; fail "Verilator build in $dir failed"; }
}

# RTL run for the windows
# The bench is cycle-based, so the netlist's runs keep the RTL run's times.
echo "== RTL build $(date +%T)"
verilate "$out/rtl" --trace tb/models/*.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv "$out/cells.v" "${bench[@]}"
"$out/rtl/Vpower_activity" +test=workload +period_ns=$period_ns > "$out/rtl_workload.log" 2>&1
grep -q "^BENCH PASS" "$out/rtl_workload.log" || fail "the RTL workload run failed, see $out/rtl_workload.log"
workload_from=$(awk '/^FIGURE workload_start_ns/ {print $3}' "$out/rtl_workload.log")
workload_to=$(awk '/^FIGURE workload_end_ns/ {print $3}' "$out/rtl_workload.log")
[[ -n $workload_from && -n $workload_to ]] || fail "the workload run prints no workload_start_ns or workload_end_ns"

"$out/rtl/Vpower_activity" +test=idle +period_ns=$period_ns +ports_vcd="$out/rtl_idle_ports.vcd" \
    > "$out/rtl_idle.log" 2>&1
read -r idle_from idle_to < <($python scripts/checks/activity.py window "$out/rtl_idle_ports.vcd" "$out/rtl_idle.log")
[[ -n ${idle_to:-} ]] || fail "no idle window in the idle run"
echo "workload $workload_from to $workload_to ns, idle $idle_from to $idle_to ns"
printf 'workload %s %s\nidle %s %s\n' "$workload_from" "$workload_to" "$idle_from" "$idle_to" > "$out/windows.txt"

# Netlist runs, each stopped at its window's end
echo "== netlist build $(date +%T)"
verilate "$out/gates" --trace-saif tb/models/*.sv "$port_netlist" "$top_netlist" "$out/cells.v" "${bench[@]}"
while read -r run from to; do
    echo "== $run run $(date +%T)"
    "$out/gates/Vpower_activity" +test=$run +period_ns=$period_ns +saif="$out/${run}_run.saif" \
        +from_ns="$from" +to_ns="$to" > "$out/gates_$run.log" 2>&1
    grep -q "window .* recorded" "$out/gates_$run.log" || fail "the $run run on the netlists stopped early, see $out/gates_$run.log"
    if grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" -e "ERROR" "$out/gates_$run.log"; then
        fail "the $run run on the netlists fails before the window's end, see $out/gates_$run.log"
    fi
    $python scripts/checks/activity.py saif "$out/${run}_run.saif" "$from" "$to" "$out/$run.tsv" || exit 1
done < "$out/windows.txt"
echo "== done $(date +%T)"
