#!/usr/bin/env bash
# ===========================================================================
# signoff_eco.sh : ECO layout, its sign-off and the own checks
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
log=build/eco/signoff-log
mkdir -p $log
jobs="${JOBS:-8}"

passed=0
failed=0
failures=()
declare -A running=()

# Records the end of a step from its exit status and prints its key lines
settle() {
    local name="$1" status="$2"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($log/$name.log)"
    fi
    grep -h "^SIGNOFF\|^[a-z_]* [0-9.]* %\|ratio\|chains\|FAIL\|^ok \|^clock_targets" "$log/$name.log" | head -n 12 || true
}

# Runs a step to its end
step() {
    local name="$1"
    shift
    echo "=== ECO sign-off step: $name"
    "$@" > "$log/$name.log" 2>&1
    settle "$name" $?
}

# Starts a step in the background; collect waits for all of them
start() {
    local name="$1"
    shift
    echo "=== ECO sign-off step: $name (started)"
    "$@" > "$log/$name.log" 2>&1 &
    running[$name]=$!
}

collect() {
    local name
    for name in "${!running[@]}"; do
        wait "${running[$name]}"
        settle "$name" $?
    done
    running=()
}

# ECO layout with its density fill
step eco          make eco

# The changes that sign-off's [frozen] excuses, as committed, against this
# layout's report
step frozen       make eco-frozen-check

# The timing models and the abstract, which sign-off compares with those
# committed under eco/views
step models       make eco-views-models

# Sign-off, its density deck and the power ratios (on the flow's extraction,
# as for the release) side by side with the shorter own checks
start signoff     signoff run signoff/dbr_eco.toml -j "$jobs" --out build/signoff/dbr_eco
start density     signoff run signoff/dbr_eco_density.toml --only drc -j 4 --out build/signoff/dbr_eco_density
start power       make eco-check-power
step reset        make eco-check-reset
step scan         make eco-check-scan
step gates        make eco-check-gates
step floorplan    make eco-check-floorplan
step topmetal     make eco-check-topmetal
collect

# Clock tree by branch on sign-off's parasitics
step clocktree    make eco-clock-tree

# The hand-off views, which take the power reports of the steps above
step views        make eco-views
step check-views  make eco-check-views
step clock        make eco-check-clock

echo "ECO sign-off: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
