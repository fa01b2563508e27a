#!/usr/bin/env bash
# Scan capture simulation
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR="${TMPDIR:-/tmp}"

start=$SECONDS
work=build/sim/capture
cells="${SIM_CELLS:-build/sim/cells/asap7_cells.v}"
fault="${SCAN_FAULT:-}"
seed="${SCAN_SEED:-1}"
patterns="${SCAN_PATTERNS:-4}"

fail() {
    echo "scan capture: FAIL, $* ($((SECONDS - start)) s)"
    exit 1
}

# Check the arguments and tools
design="${1:-build/flow/results/asap7/vrob/eco/6_final.odb}"
[ -f "$design" ] || fail "no design at $design"
case "$design" in
    *.odb) ;;
    *) fail "$design is not a database (.odb)" ;;
esac
[ -f "$cells" ] || fail "no cell models at $cells (make sim-cells builds them)"
for tool in openroad iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
case "$fault" in
    "" | chain | capture | clock) ;;
    *) fail "SCAN_FAULT is $fault, not chain, capture or clock" ;;
esac
[[ "$seed" =~ ^[0-9]+$ ]] || fail "SCAN_SEED is $seed, not a number"
# Ask for two captures on each clock at least
[[ "$patterns" =~ ^[0-9]+$ ]] && [ "$patterns" -ge 4 ] || fail "SCAN_PATTERNS is $patterns, at least 4 are needed"
echo "scan capture: design $design${fault:+, $fault fault}"

rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the netlists and tables
SCAN_INPUT="$design" SCAN_WORK="$PWD/$work" SCAN_FAULT="$fault" \
    openroad -no_init -exit -threads 2 scripts/scan_capture_sim.tcl > "$work/trace.log" 2>&1
status=$?
grep "^scan capture:" "$work/trace.log"
[ $status -eq 0 ] || fail "tracing stopped with status $status, see $work/trace.log"
grep -q "^\[ERROR" "$work/trace.log" && fail "OpenROAD errors in $work/trace.log"
for file in vrob_scan.v capture_sizes.svh capture_tables.svh capture_instances.svh capture_access.svh masters.txt; do
    [ -s "$work/$file" ] || fail "the tracer wrote no $work/$file"
done
echo "scan capture: traced in $((SECONDS - start)) s"

# Rename the module of the reference copy
sed -e 's/^module vrob (/module vrob_reference (/' "$work/vrob_scan.v" > "$work/vrob_reference.v"
[ "$(grep -c '^module vrob_reference (' "$work/vrob_reference.v")" -eq 1 ] || fail "no module vrob in $work/vrob_scan.v"
netlist="$work/vrob_scan.v"
if [ -n "$fault" ]; then
    netlist="$work/vrob_fault.v"
    [ -s "$netlist" ] || fail "the tracer wrote no $netlist"
fi

# Stand in empty modules for the cells without signal pins
modules=$(cat "$cells" rtl/macros/*.v | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
: > "$work/physical_cells.v"
while read -r master pins; do
    grep -qx "$master" <<< "$modules" && continue
    [ "$pins" -eq 0 ] || fail "no simulation model for $master"
    echo "module $master; endmodule" >> "$work/physical_cells.v"
done < "$work/masters.txt"

# Compile
iverilog -g2012 -s scan_capture_tb -I "$work" -o "$work/scan_capture.vvp" \
    tb/scan_capture_tb.sv "$netlist" "$work/vrob_reference.v" "$cells" rtl/macros/*.v "$work/physical_cells.v" \
    > "$work/compile.log" 2>&1
status=$?
# The forces of the reference copy take the pattern once, which is what they need
grep -v -e "sorry: ifnone with an edge-sensitive path is not supported" \
    -e "sorry: procedural continuous assignments are not yet fully supported" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"
echo "scan capture: compiled in $((SECONDS - start)) s"

# Load, capture and unload
timeout 900 vvp -n "$work/scan_capture.vvp" +seed="$seed" +patterns="$patterns" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^scan capture: PASS" "$work/sim.log" || fail "see $work/sim.log"
[ "$(grep -c "^scan capture: chain [0-7]: .*: pass$" "$work/sim.log")" -eq 8 ] || fail "not every chain reported a pass"
[ "$(grep -c "^scan capture: pattern [0-9]*: captured on core_clk, " "$work/sim.log")" -eq $(((patterns + 1) / 2)) ] \
    && [ "$(grep -c "^scan capture: pattern [0-9]*: captured on ring_clk, " "$work/sim.log")" -eq $((patterns / 2)) ] \
    || fail "the captures did not alternate between core_clk and ring_clk"
unloaded="^scan capture: pattern [0-9]*: 0 of [1-9][0-9]* unloaded bits wrong, [1-9][0-9]* of [0-9]* [a-z]*_clk flops and 0 of [1-9][0-9]* [a-z]*_clk flops unloaded changed$"
[ "$(grep -c "$unloaded" "$work/sim.log")" -eq "$patterns" ] \
    || fail "not every pattern was unloaded with a change on its own clock only"
echo "scan capture: done in $((SECONDS - start)) s"
