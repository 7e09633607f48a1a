#!/usr/bin/env bash
# ===========================================================================
# power_ratio.sh : idle and half-load power against full load
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "power_ratio FAIL: $*"
    exit 1
}

idle_target=15.0
half_target=60.0
min_annotated=95.0
runs="idle half workload"
work=${POWER_RATIO_WORK:-build/power_ratio}
bench=${POWER_RATIO_BENCH:-tb/dbr_tb.v}
cases=${POWER_RATIO_CASES:-tests/cases}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------
# The flow's final netlist and its SPEF unless others are given. With --vcd,
# three given dumps (idle, half, workload) replace the testbench runs.
given_vcd=0
if [ "${1:-}" = --vcd ]; then
    [ $# = 5 ] || fail "--vcd takes a netlist and three dumps"
    given_vcd=1
    work=$work/given
    netlist=$2
    spef=""
    declare -A vcd=([idle]=$3 [half]=$4 [workload]=$5)
elif [ $# -gt 0 ]; then
    netlist=$1
    spef=${2:-}
else
    netlist=""
    for dir in build/flow/results build/flow/results/ihp-sg13g2/dbr/base; do
        for name in 6_final.v 6_final.odb; do
            if [ -z "$netlist" ] && [ -f $dir/$name ]; then
                netlist=$dir/$name
                spef=$dir/6_final.spef
            fi
        done
    done
    [ -n "$netlist" ] || fail "no final netlist from the flow yet (6_final.v or 6_final.odb under build/flow/results)"
    [ -f "$spef" ] || fail "no parasitics beside $netlist ($spef)"
    synthesized=$(ls -t $(dirname $netlist)/1_*.{v,odb} 2> /dev/null | head -n 1)
    [ -z "$synthesized" ] || [ "$netlist" -nt "$synthesized" ] || fail "$netlist is older than $synthesized"
fi
[ -f "$netlist" ] || fail "missing $netlist"
mkdir -p "$work"
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing $spef"

if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    echo "read_db $netlist; write_verilog $work/netlist.v" > $work/write_netlist.tcl
    timeout 900 openroad -exit -no_init -no_splash -threads 4 $work/write_netlist.tcl \
        > $work/write_netlist.log 2>&1 || fail "write_verilog failed, see $work/write_netlist.log"
    verilog=$work/netlist.v
else
    verilog=$netlist
fi

# ---------------------------------------------------------------------------
# Testbench runs on the netlist
# ---------------------------------------------------------------------------
if [ $given_vcd = 0 ]; then
    cells=$kit/sg13g2_stdcell/verilog
    sram=$kit/sg13g2_sram/verilog
    for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
                $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
        [ -f "$file" ] || fail "missing kit model $file"
    done
    [ -f "$bench" ] || fail "missing testbench $bench"
    [ -z "$cases" ] || [ -d "$cases" ] || fail "missing case folder $cases"

    # Icarus rejects ifnone on the edge-sensitive paths of the kit's cell models.
    # The keyword is removed in a build copy, which leaves the function alone.
    sed 's/^\([[:space:]]*\)ifnone[[:space:]]*$/\1/' $cells/sg13g2_stdcell.v > $work/sg13g2_stdcell.v

    # Clock-to-output delay of every flip-flop. Icarus reports each escaped
    # name with a dot as not found and then annotates it all the same.
    awk 'BEGIN { print "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"dbr\")\n(DIVIDER .)\n(TIMESCALE 1ns)" }
         $1 ~ /^sg13g2_s?df/ {
             name = $2
             sub(/^\\/, "", name)
             gsub(/[^A-Za-z0-9_]/, "\\\\&", name)
             paths = " (IOPATH (posedge CLK) Q (0.1) (0.1))"
             if ($1 !~ /q_[0-9]+$/)
                 paths = paths " (IOPATH (posedge CLK) Q_N (0.1) (0.1))"
             printf "(CELL (CELLTYPE \"%s\") (INSTANCE %s) (DELAY (ABSOLUTE%s)))\n", $1, name, paths
         }
         END { print ")" }' $verilog > $work/flops.sdf

    command -v iverilog > /dev/null || fail "iverilog not found"
    iverilog -g2012 -gspecify -DFUNCTIONAL -s power_ratio_tb -o $work/power_ratio.vvp \
        scripts/power_ratio_tb.v $bench $verilog \
        $work/sg13g2_stdcell.v $cells/sg13g2_udp.v \
        $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        > $work/compile.log 2>&1 || fail "compile failed, see $work/compile.log"

    declare -A vcd
    for run in $runs; do
        vcd[$run]=$work/$run.vcd
        rm -f ${vcd[$run]}
        timeout 7200 vvp -n $work/power_ratio.vvp +test=$run ${cases:++cases=$cases} +vcd=${vcd[$run]} +sdf=$work/flops.sdf \
            > $work/$run.sim.log 2>&1 &
    done
    wait
    for run in $runs; do
        grep -q '^BENCH PASS' $work/$run.sim.log || fail "testbench run $run did not pass, see $work/$run.sim.log"
        window=$(sed -n 's/^power_ratio window \(from\|to\) \([0-9.]*\) ns.*/\2/p' $work/$run.sim.log | paste -s -d ' ')
        echo "power_ratio window $run: ${window/ / to } ns"
    done
fi

# ---------------------------------------------------------------------------
# Power per run
# ---------------------------------------------------------------------------
command -v sta > /dev/null || fail "sta not found"
for run in $runs; do
    [ -s "${vcd[$run]}" ] || fail "no activity dump for $run (${vcd[$run]})"
    rm -f $work/$run.power.txt $work/$run.macros.txt $work/$run.spares.txt
    NETLIST=$verilog SPEF=$spef VCD=${vcd[$run]} OUT=$work/$run timeout 1800 \
        sta -no_init -no_splash -threads 4 -exit scripts/power_ratio.tcl < /dev/null > $work/$run.sta.log 2>&1 &
done
wait

declare -A cell_mw
for run in $runs; do
    [ -s $work/$run.macros.txt ] && [ -s $work/$run.spares.txt ] || fail "power of $run not reported, see $work/$run.sta.log"
    read -r dumped unannotated < <(awk '$1 == "vcd" { d = $2 } $1 == "unannotated" { u = $2 } END { print d + 0, u + 0 }' \
        $work/$run.annotation.txt)
    annotated=$(awk -v d="$dumped" -v u="$unannotated" 'BEGIN { printf "%.1f", (d + u) ? 100 * d / (d + u) : 0 }')
    awk -v a="$annotated" -v m="$min_annotated" 'BEGIN { exit !(a >= m) }' \
        || fail "$run: activity of $annotated % of pins from the dump, $min_annotated % needed"

    total=$(awk '$1 == "Total" && NF == 6 { print $5 }' $work/$run.power.txt)
    [ -n "$total" ] || fail "$run: no total in $work/$run.power.txt"
    count=$(awk '$1 == "SRAM" && $2 == "macros" { print $3 }' $work/$run.macros.txt)
    macros=$(awk '$4 ~ /^[0-9.]+e[-+][0-9]+$/ && NF == 5 { sum += $4; rows++ } END { printf "%.6e %d", sum, rows }' \
        $work/$run.macros.txt)
    [ "${macros#* }" = "$count" ] || fail "$run: $count SRAM macros, ${macros#* } reported"
    macros=${macros% *}

    # Unused spare cells (spare_c*) are left out of the cell power
    spare_count=$(awk '$1 == "spare" && $2 == "cells" { print $3 }' $work/$run.spares.txt)
    used_count=$(awk '$1 == "used" && $2 == "spare" && $3 == "cells" { print $4 }' $work/$run.spares.txt)
    [ -n "$used_count" ] || fail "$run: no count of used spare cells in $work/$run.spares.txt"
    spares=$(awk '$4 ~ /^[0-9.]+e[-+][0-9]+$/ && NF == 5 { sum += $4; rows++ } END { printf "%.6e %d", sum, rows }' \
        $work/$run.spares.txt)
    [ -n "$spare_count" ] && [ "${spares#* }" = "$spare_count" ] \
        || fail "$run: ${spare_count:-no} spare cells, ${spares#* } reported"
    spares=${spares% *}

    cell_mw[$run]=$(awk -v t="$total" -v m="$macros" -v s="$spares" 'BEGIN { printf "%.3f", 1000 * (t - m - s) }')
    printf "power_ratio %-8s  total %8.3f mW  SRAM (%d) %7.3f mW  spares (%d) %7.3f uW  cells %8.3f mW  pins annotated %5.1f %%\n" \
        $run "$(awk -v t="$total" 'BEGIN { print 1000 * t }')" "$count" "$(awk -v m="$macros" 'BEGIN { print 1000 * m }')" \
        "$spare_count" "$(awk -v s="$spares" 'BEGIN { print 1e6 * s }')" "${cell_mw[$run]}" "$annotated"
done

# ---------------------------------------------------------------------------
# Ratios
# ---------------------------------------------------------------------------
awk -v f="${cell_mw[workload]}" 'BEGIN { exit !(f > 0) }' || fail "no full-load power"
idle=$(awk -v i="${cell_mw[idle]}" -v f="${cell_mw[workload]}" 'BEGIN { printf "%.1f", 100 * i / f }')
half=$(awk -v h="${cell_mw[half]}" -v f="${cell_mw[workload]}" 'BEGIN { printf "%.1f", 100 * h / f }')
parasitics=${spef:-none}
spare_note="spare cells (spare_c*) left out"
[ "$used_count" = 0 ] || spare_note="unused spare cells (spare_c*) left out, $used_count used ones counted"

echo "power_ratio idle/full $idle % (target $idle_target %), half/full $half % (target $half_target %)," \
     "typical corner, $spare_note, netlist $netlist, parasitics $parasitics"
awk -v r="$idle" -v t="$idle_target" 'BEGIN { exit !(r <= t) }' || fail "idle/full $idle % over $idle_target %"
awk -v r="$half" -v t="$half_target" 'BEGIN { exit !(r <= t) }' || fail "half/full $half % over $half_target %"
exit 0
