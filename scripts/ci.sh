#!/usr/bin/env bash
# ===========================================================================
# ci.sh : continuous-integration steps with a pass/fail count
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

PYTHON=${PYTHON:-python3}
passed=0
failed=0
failures=()

# Step runner
step() {
    local name="$1"
    shift
    echo "=== ci step: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL (last lines of build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
    fi
    grep -h "^SIGNOFF" "build/ci/$name.log" || true
}

# Model and vectors
step model-test     make model-test
step cases-check    make cases-check

# The own checks, each on a bad input that it must reject
step own-bad        make check-own-bad
step own-cases      make check-scan-own

# Density configuration, read only
step density-config signoff validate signoff/dbr_density.toml

# Testbench, mutants and coverage of the RTL
step bench          signoff run signoff/dbr.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Release 1.4's patched copy: testbench, mutants and coverage
step mo-bench       make mo-bench
# Release 1.5's patched copy, and the bench on the copy without its RTL change
step mo2-bench      make mo2-bench
step mo2-unfixed    make mo2-bench-unfixed

# Flow through global placement
step place          make place
step early          make early
step floorplan      make check-floorplan
step floorplan-bad  make check-floorplan-bad

# The all-layer ECO's patched copy, synthesis and cone finder on the trial patch
step eco-cones      make eco-cones ECO_WORK=build/eco-ci ECO_PATCHES=tests/cases/own/eco_trial.patch

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
