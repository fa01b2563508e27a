#!/usr/bin/env bash
# Bench activity of the gate netlist
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR="${TMPDIR:-/tmp}"

start=$SECONDS
test_name="${POWER_TEST:-long}"
seed="${POWER_SEED:-1}"
netlist="${1:-build/flow/results/asap7/vrob/eco/6_final.v}"
cells="${SIM_CELLS:-build/sim/cells/asap7_cells.v}"
work="${POWER_WORK:-build/power/$test_name}"
jobs="${POWER_JOBS:-2}"

fail() {
    echo "power-activity: FAIL, $* ($((SECONDS - start)) s)"
    exit 1
}

# Check the inputs and tools
[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$cells" ] || fail "no cell models at $cells (make sim-cells builds them)"
[[ "$test_name" =~ ^[a-z_]+$ ]] || fail "POWER_TEST is $test_name, not a bench test name"
[[ "$seed" =~ ^[0-9]+$ ]] || fail "POWER_SEED is $seed, not a number"
for tool in verilator python3 make; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
grep -q '^module vrob ' "$netlist" || fail "no module vrob in $netlist"
echo "power-activity: netlist $netlist, test $test_name, seed $seed"

rm -rf "$work"
mkdir -p "$work"

# Check that every master of the netlist has a model
modules=$(cat "$cells" rtl/macros/*.v | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
masters=$(awk '/^ [A-Za-z][A-Za-z0-9_]* [^ ]/ && $1 !~ /^(input|output|inout|wire|assign)$/ { print $1 }' "$netlist" | sort -u)
[ -n "$masters" ] || fail "no cell instance found in $netlist"
missing=$(comm -23 <(echo "$masters") <(echo "$modules"))
[ -z "$missing" ] || fail "no simulation model for $(echo $missing)"
echo "power-activity: $(echo "$masters" | wc -l) masters, all with models"

# Compile the bench on the netlist
# Verilator ignores the specify blocks, so the netlist runs with zero delay except the 20 ps clock to QN of the scan
# flops that the cell models carry. The trace stops at the design's own nets, because the cells' inner wires would
# make the C++ several times larger, and the C++ is built at low optimization, which compiles far faster.
verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-depth 3 --top-module power_trace \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP \
    --x-initial unique --x-assign unique -j "$jobs" --output-split 20000 --output-split-cfuncs 2000 \
    --Mdir "$work/obj" -o power_bench -Itb \
    scripts/power_trace.sv tb/vrob_model.sv tb/vrob_tb.sv "$netlist" rtl/macros/*.v "$cells" \
    > "$work/compile.log" 2>&1
status=$?
grep '^%Error' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "verilator stopped with status $status, see $work/compile.log"
[ -x "$work/obj/power_bench" ] || fail "verilator built no $work/obj/power_bench"
echo "power-activity: compiled in $((SECONDS - start)) s"

# Run the test
(cd "$work" && timeout 1800 obj/power_bench +test="$test_name" +seed="$seed" +verilator+seed+"$seed" > sim.log 2>&1)
status=$?
grep -E '^(vrob_tb|long|workload|FIGURE|model|BENCH)' "$work/sim.log"
[ $status -eq 0 ] || fail "the bench stopped with status $status, see $work/sim.log"
grep -q '^BENCH PASS' "$work/sim.log" || fail "the bench did not pass on the netlist, see $work/sim.log"
[ -s "$work/power_trace.saif" ] || fail "the bench wrote no $work/power_trace.saif"
echo "power-activity: simulated in $((SECONDS - start)) s, $(du -h "$work/power_trace.saif" | cut -f1) of SAIF"

# Turn the toggles into net activity
python3 scripts/power_saif.py --saif "$work/power_trace.saif" --scope power_trace/bench/dut \
    --title "activity of the project's own bench run, +test=$test_name seed $seed on $(basename "$(dirname "$netlist")")/$(basename "$netlist"), not the sign-off's" \
    --mark "project's own +test=$test_name activity, not the sign-off's" \
    --out "$work/activity.tsv" || fail "no activity from $work/power_trace.saif"
echo "power-activity: done in $((SECONDS - start)) s, activity in $work/activity.tsv"
