#!/usr/bin/env bash
# ===========================================================================
# clock_targets.sh : clock latency, SRAM lead, tree and idle power
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

latency_target=2.2
latency_spare=0.05
lead_range="0.4 0.6"
tree_target=17.0
idle_target=6.5

failures=0
fail() {
    echo "clock_targets FAIL: $*"
    failures=$((failures + 1))
}
stop() {
    echo "clock_targets FAIL: $*"
    exit 1
}

[ $# = 3 ] || stop "usage: clock_targets.sh CLOCK_TREE_REPORT WORKLOAD_POWER_REPORT IDLE_POWER_REPORT"
tree=$1
workload=$2
idle=$3
for file in "$tree" "$workload" "$idle"; do
    [ -s "$file" ] || stop "missing $file"
done

# ---------------------------------------------------------------------------
# Latency at the slow corner, pin to the latest register of each clock
# ---------------------------------------------------------------------------
# The latest register must leave latency_spare of the target unused
latency_limit=$(awk -v t="$latency_target" -v s="$latency_spare" 'BEGIN { printf "%.3f", t - s }')
for clock in core_clk cfg_clk; do
    latest=$(sed -n "s/^$clock mean arrival at its registers: .* latest \([0-9.]*\) ns slow$/\1/p" "$tree")
    [ -n "$latest" ] || stop "no latest register of $clock in $tree"
    spare=$(awk -v l="$latest" -v t="$latency_target" 'BEGIN { printf "%.3f", t - l }')
    echo "clock_targets latency of $clock $latest ns at slow, $spare ns to spare (target $latency_target ns, at least $latency_spare ns to spare)"
    awk -v l="$latest" -v t="$latency_limit" 'BEGIN { exit !(l <= t) }' \
        || fail "latency of $clock $latest ns over $latency_limit ns ($latency_target ns less $latency_spare ns to spare)"
done

# ---------------------------------------------------------------------------
# SRAM clock lead over the lane's mean register, slow corner
# ---------------------------------------------------------------------------
leads=$(sed -n "s/^lane \([0-9]\) SRAM clock lead over the lane's mean register: \([0-9.-]*\) to \([0-9.-]*\) ns slow, .*/\1 \2 \3/p" "$tree")
[ "$(wc -l <<< "$leads")" = 4 ] || stop "SRAM lead of $(grep -c . <<< "$leads") of 4 lanes in $tree"
read -r lead_min lead_max <<< "$lead_range"
while read -r lane low high; do
    echo "clock_targets lane $lane SRAM lead $low to $high ns at slow (target $lead_min to $lead_max ns)"
    awk -v l="$low" -v h="$high" -v a="$lead_min" -v b="$lead_max" 'BEGIN { exit !(l >= a && h <= b) }' \
        || fail "lane $lane SRAM lead $low to $high ns outside $lead_min to $lead_max ns"
done <<< "$leads"

# ---------------------------------------------------------------------------
# Power at the typical corner, from the hand-off power reports
# ---------------------------------------------------------------------------
# Rows of the first table, power by group. The total is a row's fifth field,
# and the sixth for the clock tree, whose name is two words.
group_total() {
    awk -v group="$2" '
        /^Power by group/ { table = 1; next }
        /^Power by lane/  { table = 0 }
        table && group == "clock tree" && $1 == "clock" && $2 == "tree" { print $6; exit }
        table && group == "total" && $1 == "total" { print $5; exit }' "$1"
}

grep -q "^dbr power, testbench run workload$" "$workload" || stop "$workload is not the workload run's report"
grep -q "^dbr power, testbench run idle$" "$idle" || stop "$idle is not the idle run's report"
tree_mw=$(group_total "$workload" "clock tree")
idle_mw=$(group_total "$idle" total)
[ -n "$tree_mw" ] || stop "no clock tree row in $workload"
[ -n "$idle_mw" ] || stop "no total row in $idle"

echo "clock_targets tree power $tree_mw mW on the workload, typical (target $tree_target mW)"
awk -v p="$tree_mw" -v t="$tree_target" 'BEGIN { exit !(p <= t) }' \
    || fail "tree power $tree_mw mW over $tree_target mW"
echo "clock_targets idle power $idle_mw mW, typical (target $idle_target mW)"
awk -v p="$idle_mw" -v t="$idle_target" 'BEGIN { exit !(p <= t) }' \
    || fail "idle power $idle_mw mW over $idle_target mW"

[ $failures = 0 ] || exit 1
exit 0
