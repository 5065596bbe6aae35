#!/usr/bin/env bash
# full sign-off from a clean checkout: every stage to GDS, the signoff command and the own scripts
set -uo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-chondrite_ofe}
config=${CONFIG:-signoff/$level.toml}
flow=${FLOW_BUILD:-build/flow}
logs=build/signoff_logs/$level
record=${RECORD:-0}
release=${RELEASE:-0}

# the release run reads the committed record and never writes it, so it takes neither --record nor other arguments
if [ "$release" = 1 ] && { [ "$record" = 1 ] || [ -n "${SIGNOFF_ARGS:-}" ]; }; then
    echo "signoff: RELEASE=1 takes neither RECORD=1 nor SIGNOFF_ARGS"
    exit 2
fi

passed=0
failed=0
start_all=$(date +%s)

step() {
    local name=$1
    shift
    local log=$logs/$name.log
    mkdir -p $logs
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

record_as_committed() {
    git ls-files --error-unmatch runs/signoff.csv && git diff --exit-code HEAD -- runs/signoff.csv
}

# every stage to gds
step build make LEVEL=$level gds views

# the sign-off command, every check
# RECORD=1 renews runs/signoff.csv from this build, to be committed with the run's record.
# RELEASE=1 applies the release bars against the committed record, which must be unchanged afterwards.
if [ "$release" = 1 ]; then
    step signoff signoff run $config -j 8 --release
    step record record_as_committed
elif [ "$record" = 1 ]; then
    step signoff signoff run $config -j 8 --record ${SIGNOFF_ARGS:-}
else
    step signoff signoff run $config -j 8 ${SIGNOFF_ARGS:-}
fi

# worst paths of each mode from sign-off's reports, for the run record
step worst_paths make LEVEL=$level worst-paths worst-paths-selftest

# own scripts on the final design
step reset_x make LEVEL=$level check-reset-x check-reset-x-selftest
step scan_shift make LEVEL=$level check-scan-shift check-scan-shift-selftest SCAN_DB=$flow/final/chondrite_ofe.odb
step layout make LEVEL=$level check-layout check-layout-selftest
step floorplan make LEVEL=$level check-floorplan CHECK_DB=$flow/place/chondrite_ofe.odb CHECK_STAGE=place
step views make LEVEL=$level check-views check-views-selftest
step cells make LEVEL=$level cell-report count-cells-selftest

echo "signoff: $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
