#!/usr/bin/env bash
# every check that continuous integration runs, one line each, for each level named
set -uo pipefail
cd "$(dirname "$0")/.."

levels=${*:-chondrite_ofe}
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

for level in $levels; do
    config=signoff/$level.toml
    flow=$(make -s --no-print-directory LEVEL=$level print-build)

    # function: lock, design, bench, coverage and mutants
    step $level.function signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_$level

    # four-state reset simulation, and its run on a broken copy
    step $level.reset_x make LEVEL=$level check-reset-x check-reset-x-selftest

    # flow through global placement with its own checks
    step $level.flow make LEVEL=$level global_place

    # floorplan and scan targets on the placed database, and on a broken copy
    step $level.floorplan make LEVEL=$level check-floorplan CHECK_DB=$flow/global_place/chondrite_ofe.odb CHECK_STAGE=global_place
    step $level.floorplan_selftest make LEVEL=$level check-floorplan-selftest

    # feed points in the sign-off configuration against the floorplan's, and a moved point
    step $level.power_sources make LEVEL=$level check-power-sources check-power-sources-selftest

    # constraints and taps on the placed database
    step $level.early signoff run $config --early $flow/global_place/chondrite_ofe.odb -j 8 --out build/signoff/ci_early_$level
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
