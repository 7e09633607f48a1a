#!/usr/bin/env bash
# ===========================================================================
# gate_coverage.sh : clock-gate coverage of the flip-flops
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "gate_coverage FAIL: $*"
    exit 1
}

target=90.0
work=${GATE_COVERAGE_WORK:-build/gate_coverage}
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# A netlist or database given as the argument, else the flow's newest result
if [ $# -gt 0 ]; then
    netlist=$1
else
    netlist=$(ls -t build/flow/results/[0-9]_*.{v,odb} \
                    build/flow/results/ihp-sg13g2/dbr/base/[0-9]_*.{v,odb} 2> /dev/null | grep -v failed | head -n 1)
    [ -n "$netlist" ] || fail "no netlist from the flow under build/flow/results"
fi
[ -f "$netlist" ] || fail "missing $netlist"
command -v openroad > /dev/null || fail "openroad not found"

# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------
NETLIST=$netlist timeout 900 openroad -exit -no_init -no_splash -threads 4 \
    scripts/gate_coverage.tcl > $work/trace.log 2>&1 || fail "trace failed, see $work/trace.log"

line=$(grep '^gate_coverage [0-9.]* %' $work/trace.log) || fail "no result in $work/trace.log"
echo "$line"
grep '^gate_coverage ungated' $work/trace.log

share=$(awk '{print $2}' <<< "$line")
awk -v share="$share" -v target="$target" 'BEGIN { exit !(share >= target) }' \
    || fail "$share % of flip-flops behind a clock gate, target $target %"
exit 0
