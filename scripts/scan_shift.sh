#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh : shift simulation through every scan chain
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift FAIL: $*"
    exit 1
}

work=${SCAN_SHIFT_WORK:-build/scan_shift}
rm -rf "$work"
mkdir -p "$work"
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Chains are stitched after global placement, so only results from 3_3 on
# carry them.
if [ $# -gt 0 ]; then
    netlist=$1
else
    results=""
    for dir in build/flow/results build/flow/results/ihp-sg13g2/dbr/base; do
        results="$results $(ls $dir/6_final.v $dir/[3-6]_*.odb 2> /dev/null | grep -v -e '/3_[12]_' -e failed)"
    done
    netlist=""
    if [ -n "${results// /}" ]; then
        netlist=$(ls -t $results | head -n 1)
    fi
    if [ -z "$netlist" ]; then
        newest=$(ls -t build/flow/results/{,ihp-sg13g2/dbr/base/}*.{v,odb} 2> /dev/null | head -n 1)
        fail "no scan-inserted netlist from the flow yet (newest result: ${newest:-none})"
    fi
fi
[ -f "$netlist" ] || fail "missing $netlist"

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
command -v openroad > /dev/null || fail "openroad not found"
NETLIST=$netlist WORK=$work timeout 1800 openroad -exit -no_init -no_splash -threads 4 \
    scripts/scan_shift.tcl > $work/trace.log 2>&1
status=$?
grep '^scan_shift ' $work/trace.log
[ $status = 0 ] || fail "chain trace failed on $netlist, see $work/trace.log"
[ -s $work/chains.hex ] || fail "no chains from $netlist"

# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
            $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$file" ] || fail "missing kit model $file"
done

# Icarus rejects ifnone on the edge-sensitive paths of the kit's cell models.
# The keyword is removed in a build copy, which leaves the function alone.
# Each flip-flop model in the copy also holds a probe that times the first
# change of its output against its clock.
sed 's/^\([[:space:]]*\)ifnone[[:space:]]*$/\1/' $cells/sg13g2_stdcell.v \
    | awk '$1 == "module" { flop = ($2 ~ /^sg13g2_s?df/) }
           $1 == "endmodule" && flop { print "\tscan_probe probe (.clock(CLK), .data(Q));" }
           { print }' > $work/sg13g2_stdcell.v

command -v iverilog > /dev/null || fail "iverilog not found"
iverilog -g2012 -gspecify -DFUNCTIONAL -s scan_shift_tb -o $work/scan_shift.vvp \
    scripts/scan_shift_tb.v $work/netlist.v \
    $work/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > $work/compile.log 2>&1 || fail "compile failed, see $work/compile.log"

timeout 3600 vvp -n $work/scan_shift.vvp +chains=$work/chains.hex +sdf=$work/flops.sdf \
    > $work/run.log 2>&1 || fail "simulation failed, see $work/run.log"
grep -q '^scan_shift done' $work/run.log || fail "simulation did not finish, see $work/run.log"

# ---------------------------------------------------------------------------
# Delays applied
# ---------------------------------------------------------------------------
# A flip-flop counts as annotated when its output first changes 0.1 ns after
# its clock edge. Every flip-flop of the netlist must be probed and annotated,
# and Icarus must report no cell or path of flops.sdf that it could not match.
flops=$(awk '/^scan_shift delays:/ { print $3 }' $work/trace.log)
read probed delayed undelayed <<< "$(awk '/^scan_shift probes/ { print $3, $5, $7 }' $work/run.log)"
messages=$(grep -c '^SDF \(ERROR\|WARNING\)' $work/run.log)
[ -n "$flops" ] || fail "no flip-flop count in $work/trace.log"
[ -n "$undelayed" ] || fail "no probe count in $work/run.log"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
lengths=$(awk '/^scan_shift chain/ && $7 == $5 && $9 == 0 { printf "%s%s", sep, $5; sep = " " }' $work/run.log)
failed=$(awk '/^scan_shift chain/ && ($7 != $5 || $9 != 0) { printf "%s %d (length %d, arrival %d, %d wrong)", sep, $3, $5, $7, $9; sep = "," }' $work/run.log)
passed=$(wc -w <<< "$lengths")

echo "scan_shift $delayed of $flops flip-flops annotated ($probed probed, $undelayed without delay), $messages SDF messages"
echo "scan_shift $passed of 10 chains shift exactly their length ($lengths) in $netlist"
[ "$messages" = 0 ] || fail "$messages SDF messages, first: $(grep -m 1 '^SDF \(ERROR\|WARNING\)' $work/run.log)"
[ "$undelayed" = 0 ] && [ "$probed" = "$flops" ] \
    || fail "$delayed of $flops flip-flops annotated ($probed probed, $undelayed without delay)"
[ -z "$failed" ] || fail "chain$failed"
[ "$passed" = 10 ] || fail "$passed of 10 chains checked"
[ "$delayed" = "$flops" ] || fail "$delayed of $flops flip-flops annotated, the others never changed"
exit 0
