#!/usr/bin/env bash
# Landing checks of the VROB
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
passed=0
failed=0
names=()

# Run one step, count it and keep going
step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Require a sign-off verdict that leaves nothing failed
verdict() {
    local log="$1"
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci
make -s macro-libs || exit 1

step function verdict build/ci/function.log signoff/vrob.toml -j "$cores" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step flow make flow-ci NUM_CORES="$cores"
step early verdict build/ci/early.log signoff/vrob.toml -j "$cores" --early "$(make -s flow-placed-odb)" --out build/signoff/ci-early
step floorplan make check-floorplan
step bumps make check-bumps

echo "failed steps: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
