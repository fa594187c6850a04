#!/bin/bash
# =============================================================================
# ci.sh : the CI steps, counted
# =============================================================================
set -u

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL.
signoff_run() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E "^SIGNOFF " "$log" | tail -1)
    rm -f "$log"
    [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

top_early() {
    make top-synth && signoff_run signoff/gdr_engine.toml --early "${TOP_SYNTH_NETLIST:-build/top/synth/gdr_engine.v}"
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
step "slice design and bench" signoff_run signoff/gdr_slice.toml --only lock,design,bench
step "engine design and bench" signoff_run signoff/gdr_engine.toml --only lock,design,bench
step "slice flow to global placement" make slice-gpl
step "slice equivalence" make slice-equiv
step "slice floorplan and scan targets" make slice-check
step "slice early sign-off" signoff_run signoff/gdr_slice.toml --early build/slice/5_gpl.def
step "slice views for the top" make slice-views SLICE_VIEW_STAGE=7_cts
step "engine early sign-off" top_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
