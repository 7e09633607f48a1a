#!/usr/bin/env bash
# ===========================================================================
# signoff.sh : layout, full sign-off run and the project's own checks
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-log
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
        echo "--- $name: FAIL (build/signoff-log/$name.log)"
    fi
    grep -h "^SIGNOFF\|^[a-z_]* [0-9.]* %\|ratio\|chains\|FAIL\|^ok \|^check_spares:\|^clock_targets\|^PASS dbr" "build/signoff-log/$name.log" | head -n 12 || true
}

# Runs a step to its end
step() {
    local name="$1"
    shift
    echo "=== sign-off step: $name"
    "$@" > "build/signoff-log/$name.log" 2>&1
    settle "$name" $?
}

# Starts a step in the background; collect waits for all of them
start() {
    local name="$1"
    shift
    echo "=== sign-off step: $name (started)"
    "$@" > "build/signoff-log/$name.log" 2>&1 &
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

# Layout, and its density fill, which sign-off reads
step final        make final
step fill         make fill

# The timing models and the abstract, which sign-off compares with the
# committed ones
step models       make views-models

# The sign-off command with every check, its density deck on the same GDS,
# the power ratios and the trial ECO, which must keep every spare cell (the
# longest steps) side by side, then the shorter own checks. A density marker
# other than the listed TopMetal2 rule fails the density step.
start signoff     signoff run signoff/dbr.toml -j "$jobs" --out build/signoff/dbr
start eco-trial   make eco-trial
start density     signoff run signoff/dbr_density.toml --only drc -j 4 --out build/signoff/dbr_density
start power       make check-power
step reset        make check-reset
step scan         make check-scan
step gates        make check-gates
step floorplan    make check-floorplan
step spares       make check-spares
step topmetal     make check-topmetal
step eco-trial-bad make eco-trial-bad
collect

# Clock tree by branch and SRAM input slews, on sign-off's parasitics
step clocktree    make clock-tree

# The hand-off views, which take the power reports of the two steps above
step views        make views
step check-views  make check-views

# Clock latency with its spare, SRAM lead, tree and idle power, and the
# abstract's outline and pins against release 1.2's
step clock        make check-clock
step lef          make compare-lef

echo "sign-off: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
