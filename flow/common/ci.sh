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
    make top-synth SLICE_VIEW_STAGE=7_cts && signoff_run signoff/gdr_engine.toml --early "${TOP_SYNTH_NETLIST:-build/top/synth/gdr_engine.v}"
}

# The function checks of both levels run beside the flow steps, since the
# mutants take most of the time; their logs are shown when they end.
function_checks() {
    local name=$1
    signoff_run "signoff/$name.toml" --only lock,design,bench,coverage,mutants -j "${FUNCTION_THREADS:-5}" \
        --out "build/signoff/$name.function" > "build/ci/$name.function.log" 2>&1
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
mkdir -p build/ci
function_checks gdr_slice &
slice_function=$!
function_checks gdr_engine &
engine_function=$!
step "reset check in four states" make xcheck
step "own checks on bad inputs" make checks-selftest-cases
step "SRAM clock monitor on the RTL runs" make sram-monitor-rtl
step "slice flow to global placement" make slice-gpl
step "slice equivalence" make slice-equiv
step "slice floorplan and scan targets" make slice-check
step "slice early sign-off" signoff_run signoff/gdr_slice.toml --early build/slice/5_gpl.def
step "slice views for the top" make slice-views SLICE_VIEW_STAGE=7_cts
step "engine early sign-off" top_early

wait_function() {
    local pid=$1
    local name=$2
    local status=0
    wait "$pid" || status=$?
    cat "build/ci/$name.function.log"
    return "$status"
}
step "slice design, bench, coverage and mutants" wait_function "$slice_function" gdr_slice
step "engine design, bench, coverage and mutants" wait_function "$engine_function" gdr_engine

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
