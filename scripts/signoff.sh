#!/usr/bin/env bash
# full sign-off from a clean checkout: every stage to GDS, the signoff command and the own scripts
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/chondrite_ofe.toml
passed=0
failed=0
start_all=$(date +%s)

step() {
    local name=$1
    shift
    local log=build/signoff_logs/$name.log
    mkdir -p build/signoff_logs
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

# every stage to gds
step build make gds views

# the sign-off command, every check
# RELEASE=1 writes this build's figures to runs/signoff.csv in a run of their own, and then applies the release bars,
# which compare every figure with that record; signoff takes --record and --release only in separate runs
if [ "${RELEASE:-0}" = 1 ]; then
    step record signoff run $config -j 8 --record
    step signoff signoff run $config -j 8 --release
else
    step signoff signoff run $config -j 8 ${SIGNOFF_ARGS:-}
fi

# own scripts on the final design
step reset_x make check-reset-x check-reset-x-selftest
step scan_shift make check-scan-shift check-scan-shift-selftest SCAN_DB=build/flow/final/chondrite_ofe.odb
step layout make check-layout check-layout-selftest
step floorplan make check-floorplan CHECK_DB=build/flow/place/chondrite_ofe.odb CHECK_STAGE=place
step views make check-views check-views-selftest
step cells make cell-report count-cells-selftest

echo "signoff: $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
