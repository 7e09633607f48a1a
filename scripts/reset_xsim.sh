#!/usr/bin/env bash
# ===========================================================================
# reset_xsim.sh : four-state reset check of dbr in Icarus
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset_xsim FAIL: $*"
    exit 1
}

work=${RESET_XSIM_WORK:-build/reset_xsim}
mkdir -p "$work"
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Netlists or other sources given as arguments replace the RTL of design.json
if [ $# -gt 0 ]; then
    sources=("$@")
    label=$1
else
    mapfile -t sources < <(jq -r '.files[]' design.json) || fail "design.json unreadable"
    label=rtl
    if [ -n "${RESET_XSIM_RTL:-}" ]; then
        sources=("${sources[@]/#rtl\//$RESET_XSIM_RTL/}")
        label="rtl in $RESET_XSIM_RTL"
    fi
fi
[ ${#sources[@]} -gt 0 ] || fail "no sources"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
            $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -f "$file" ] || fail "missing kit model $file"
done

# Icarus rejects ifnone on the edge-sensitive paths of the kit's cell models.
# The keyword is removed in a build copy, which leaves the function alone.
sed 's/^\([[:space:]]*\)ifnone[[:space:]]*$/\1/' $cells/sg13g2_stdcell.v > $work/sg13g2_stdcell.v

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
command -v iverilog > /dev/null || fail "iverilog not found"

# FUNCTIONAL selects the SRAM model without timing checks; its array and
# read register still start unknown.
iverilog -g2012 -DFUNCTIONAL -s reset_xsim_tb -o $work/reset_xsim.vvp \
    scripts/reset_xsim_tb.v "${sources[@]}" \
    $work/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > $work/compile.log 2>&1 || fail "compile failed, see $work/compile.log"

timeout 600 vvp -n $work/reset_xsim.vvp > $work/run.log 2>&1 || fail "simulation failed, see $work/run.log"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
summary=$(grep '^reset_xsim [0-9]' $work/run.log) || fail "no summary in $work/run.log"
read -r _ unknown _ _ _ _ cycles _ _ _ _ reads _ <<< "$summary"

echo "reset_xsim $unknown unknown output samples in $cycles core cycles after reset ($label)"
grep '^reset_xsim first' $work/run.log

[ "$unknown" = 0 ]     || fail "control outputs unknown after reset ($label)"
[ "$cycles" -ge 400 ]  || fail "only $cycles core cycles checked ($label)"
[ "$reads" = 5 ]       || fail "$reads of 5 control reads acknowledged ($label)"
grep -q 'ID read$' <<< "$summary" || fail "ID register read back wrong ($label)"
exit 0
