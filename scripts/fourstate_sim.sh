#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR="${TMPDIR:-/tmp}"

start=$SECONDS
work=build/sim/fourstate
cells="${SIM_CELLS:-build/sim/cells/asap7_cells.v}"

fail() {
    echo "fourstate: FAIL, $*"
    exit 1
}

# Take an RTL folder and bench plusargs (+core_reset_ns=, +ring_reset_ns=)
rtl=rtl
plusargs=()
for argument in "$@"; do
    case "$argument" in
        +*) plusargs+=("$argument") ;;
        *) rtl="$argument" ;;
    esac
done
sources=$(ls "$rtl"/*.v 2> /dev/null)
[ -n "$sources" ] || fail "no RTL in $rtl"
[ -f "$cells" ] || fail "no cell models at $cells (make sim-cells builds them)"
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
echo "fourstate: RTL from $rtl, clock gate model from $cells"

rm -rf "$work"
mkdir -p "$work"

# Compile, with the kit's own clock gate model
# shellcheck disable=SC2086
iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" \
    tb/fourstate_tb.v $sources rtl/macros/*.v "$cells" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"
echo "fourstate: compiled in $((SECONDS - start)) s"

# Simulate
timeout 600 vvp -n "$work/fourstate.vvp" "${plusargs[@]}" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^fourstate: PASS" "$work/sim.log" || fail "see $work/sim.log"
echo "fourstate: done in $((SECONDS - start)) s"
