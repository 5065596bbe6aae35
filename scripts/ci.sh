#!/usr/bin/env bash
# every check that continuous integration runs, one line each
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/chondrite_ofe.toml
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
        tail -25 "$log"
    fi
}


# reduced stack and its check, which must reject the kit's own views
# signoff's configuration names the derived files, so the stack comes first
step stack make check-stack check-stack-selftest

# function: lock, design, bench, coverage and mutants
step function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# four-state reset simulation, and its run on a broken copy
step reset_x make check-reset-x check-reset-x-selftest


# flow through global placement with its own checks
step flow make global_place

# floorplan and scan targets on the placed database, and on a broken copy
step floorplan make check-floorplan CHECK_DB=build/flow/global_place/chondrite_ofe.odb CHECK_STAGE=global_place
step floorplan_selftest make check-floorplan-selftest

# feed points in the sign-off configuration against the floorplan's, and a moved point
step power_sources make check-power-sources check-power-sources-selftest

# constraints and taps on the placed database
step early signoff run $config --early build/flow/global_place/chondrite_ofe.odb -j 8 --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
