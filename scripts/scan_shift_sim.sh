#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR="${TMPDIR:-/tmp}"

start=$SECONDS
work=build/sim/scan
results=build/flow/results/asap7/vrob/base
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
cells="${SIM_CELLS:-build/sim/cells/asap7_cells.v}"

fail() {
    echo "scan shift: FAIL, $*"
    exit 1
}

# Pick the design
design="${1:-}"
if [ -z "$design" ] && [ -f "${results%/base}/eco/6_final.odb" ]; then
    design="${results%/base}/eco/6_final.odb"
fi
if [ -z "$design" ]; then
    for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
        if [ -f "$results/$stage.odb" ]; then
            design="$results/$stage.odb"
            break
        fi
    done
    [ -n "$design" ] || fail "no placed or routed database under $results"
fi
[ -f "$design" ] || fail "no design at $design"
case "$design" in
    *.odb | *.v) ;;
    *) fail "$design is neither a database (.odb) nor a netlist (.v)" ;;
esac
[ -f "$cells" ] || fail "no cell models at $cells (make sim-cells builds them)"
for tool in openroad iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
echo "scan shift: design $design"

rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the netlist
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef"
SCAN_INPUT="$design" SCAN_WORK="$PWD/$work" SCAN_LEFS="$lefs" \
    openroad -no_init -exit -threads 4 scripts/scan_shift_sim.tcl > "$work/trace.log" 2>&1
status=$?
grep "^scan shift:" "$work/trace.log"
[ $status -eq 0 ] || fail "chain tracing stopped with status $status, see $work/trace.log"
grep -q "^\[ERROR" "$work/trace.log" && fail "OpenROAD errors in $work/trace.log"
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "the tracer found $(wc -l < "$work/chains.txt") chains, not 8"
netlist="$design"
case "$design" in
    *.odb) netlist="$work/vrob_scan.v" ;;
esac
echo "scan shift: chains traced in $((SECONDS - start)) s"

# Stand in empty modules for the cells without signal pins
modules=$(cat "$cells" rtl/macros/*.v | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
: > "$work/physical_cells.v"
while read -r master pins; do
    grep -qx "$master" <<< "$modules" && continue
    [ "$pins" -eq 0 ] || fail "no simulation model for $master"
    echo "module $master; endmodule" >> "$work/physical_cells.v"
done < "$work/masters.txt"

# Compile
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    tb/scan_shift_tb.sv "$netlist" "$cells" rtl/macros/*.v "$work/physical_cells.v" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"
echo "scan shift: compiled in $((SECONDS - start)) s"

# Shift
timeout 900 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^scan shift: PASS" "$work/sim.log" || fail "see $work/sim.log"
[ "$(grep -c "^scan shift: chain [0-7]: .*: pass$" "$work/sim.log")" -eq 8 ] || fail "not every chain reported a pass"
echo "scan shift: done in $((SECONDS - start)) s"
