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

# ---------------------------------------------------------------------------
# Release 1.4: the metal-only change on this layout
# ---------------------------------------------------------------------------
# The rebuilt start must match release 1.3's GDS on every layer before the
# change is made. The layout and its sign-off then run as for the release,
# on build/mo.
failed_before=$failed
step mo-start      make mo-start-check
if [ "$failed" -eq "$failed_before" ]; then
    step mo-synth      make mo-synth
    step mo-layout     make mo-layout
    step mo-frozen     make mo-frozen-check
    step mo-masks      make mo-masks
    step mo-models     make mo-views-models

    start mo-signoff   signoff run signoff/dbr_mo.toml -j "$jobs" --out build/signoff/dbr_mo
    start mo-density   signoff run signoff/dbr_mo_density.toml --only drc -j 4 --out build/signoff/dbr_mo_density
    start mo-power     make mo-check-power
    step mo-reset      make mo-check-reset
    step mo-scan       make mo-check-scan
    step mo-gates      make mo-check-gates
    step mo-floorplan  make mo-check-floorplan
    step mo-spares     make mo-check-spares
    step mo-topmetal   make mo-check-topmetal
    collect

    step mo-clocktree  make mo-clock-tree
    step mo-views      make mo-views
    step mo-check-views make mo-check-views
    step mo-clock      make mo-check-clock
    step mo-lef        make mo-compare-lef

    # The release 1.4 checks, each on a bad input that it must reject
    step mo-start-bad  make mo-start-check-bad
    step mo-masks-bad  make mo-masks-bad
    step mo-spares-bad make check-spares-used-bad
else
    echo "sign-off: release 1.4 not started, since the rebuilt start differs from release 1.3"
fi

# ---------------------------------------------------------------------------
# Release 1.5: the metal-only change on release 1.4's layout
# ---------------------------------------------------------------------------
# The rebuilt release 1.4 must match its committed layer fingerprints. The
# bench must fail on the copy without the RTL change.
failed_before=$failed
step mo2-start     make mo2-start-check
if [ "$failed" -eq "$failed_before" ]; then
    step mo2-synth     make mo2-synth
    step mo2-layout    make mo2-layout
    step mo2-frozen    make mo2-frozen-check
    step mo2-masks     make mo2-masks
    step mo2-models    make mo2-views-models

    start mo2-signoff  signoff run signoff/dbr_mo2.toml -j "$jobs" --out build/signoff/dbr_mo2
    start mo2-density  signoff run signoff/dbr_mo2_density.toml --only drc -j 4 --out build/signoff/dbr_mo2_density
    start mo2-power    make mo2-check-power
    step mo2-reset     make mo2-check-reset
    step mo2-scan      make mo2-check-scan
    step mo2-gates     make mo2-check-gates
    step mo2-floorplan make mo2-check-floorplan
    step mo2-spares    make mo2-check-spares
    step mo2-topmetal  make mo2-check-topmetal
    collect

    step mo2-clocktree make mo2-clock-tree
    step mo2-views     make mo2-views
    step mo2-check-views make mo2-check-views
    step mo2-clock     make mo2-check-clock
    step mo2-lef       make mo2-compare-lef
    step mo2-unfixed   make mo2-bench-unfixed
else
    echo "sign-off: release 1.5 not started, since the rebuilt start differs from release 1.4"
fi

echo "sign-off: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
