.. ===========================================================================
.. 06_clean_signoff.rst : make signoff from a clean clone, runs 06 and 07
.. ===========================================================================

================================================
Runs 06 and 07: make signoff from a Clean Clone
================================================

1 Run
=====

``make signoff`` ran from a fresh clone of commit 9b00a30 into an empty
build folder: synthesis, floorplan, placement, clock tree, routing and GDS
on the flow's fixed 7 threads, then the sign-off command with every check
(``-j 8``) beside the power ratios, the other own checks, and the views.
It took 74 minutes; detailed routing took 30 min 52 s while other runs
shared the machine. The flow's final report read +0.97 ns of setup slack.

The views step failed at once: it copies the power reports of the
power-ratio check and of sign-off, which ran after it. Commit 6f7369c moves
the views to the end of ``make signoff``.

Run 07 ran ``make signoff`` again from a fresh clone of commit 6f7369c, in
73 minutes. Its netlist is byte for byte that of run 06, its sign-off
figures are the same to the last digit, and every step passed except the
sign-off command, whose misses are those below; the views were written
(GDS, LEF, slow and fast Liberty and SPEF, netlist, both SDCs and the power
reports). It is the end-to-end run of ``make signoff`` from a clean checkout
on the frozen RTL.

2 Sign-Off Result
=================

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst
              g_lane[3].u_lane.u_bank_odd.u_sram.u_macro/A_ADDR[0] 0.5977 ns
              (at most 0.5952)
         fail pending/capacitance/*: nothing fails under the pending row
   FAIL  slack        33 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.072509 ns (at least 0),
              g_lane[3].u_lane.u_delay.value_sum_low[19]_reg/Q to
              g_lane[3].u_lane.shadow_rdata[7]_reg/SCD; 25 of 15079 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.067706 ns ... 3 of 15079 endpoints miss
   FAIL  record       13 of 18 items passed
   figures: setup_slack_ns=0.60312 hold_slack_ns=-0.072509 power_mw=85.211
            synth_cells=54012 cell_area_um2=1.0417e+06 wire_length_um=2.7594e+06
   SIGNOFF FAIL dbr (not signed off): 27 passed; failed: slack, electrical, record

The 27 checks that passed include DRC (no marker), LVS, equivalence, the
gate-level simulation, coverage, mutants, crossings, routing, antennas, the
grid, IR drop, power, clocks and the SDC checks. Setup met at every corner
and mode; its worst path is an evaluator sum, +0.603 ns
(``u_phase.first_difference[0]`` to ``value_sum_low[27]`` in lane 2). The
capacitance pin of run 04 is gone, so its pending row now fails as stale.
The record check fails because the figures moved from run 03's.

Hold missed on scan hops between a lane's tree and the top register tree.
At the fast corner the capturing register's clock, on the top tree behind a
chain of 23 delay buffers, came 0.255 ns after the launching one, on the
lane's tree behind its lane gate and 7 delay buffers, and the hop has no
delay cell:

.. code-block:: text

   1.5154 ^ g_lane[3].u_lane.u_delay.value_sum_low[19]_reg/CLK
   1.6508 v g_lane[3].u_lane.u_delay.value_sum_low[19]_reg/Q
   1.6513 v g_lane[3].u_lane.shadow_rdata[7]_reg/SCD
   1.7702 ^ g_lane[3].u_lane.shadow_rdata[7]_reg/CLK  (capture)

The flow's repairs at the tree stage and after global routing, with a
0.1 ns margin, left these hops without a delay cell. Read again on the
final database with the flow's estimates (OpenSTA, fast corner, the
estimates of ``flow/rc.tcl``), the hop had +0.117 ns with placement
parasitics and +0.165 ns with global-route parasitics, against -0.073 ns
with sign-off's SPEF. The estimates put the launching clock 0.27 to
0.30 ns late (1.783 and 1.814 ns against 1.515 ns), 0.108 ns of it on the
root net from the ``core_clk`` port to the lane trees' first buffer, and
the capturing clock only 0.07 to 0.08 ns late. The slew
pin is an SRAM address input driven by a buffer of the 500 um wire limit
placed above the SRAM (at x = 388, y = 329 um) while the pin is on the
SRAM's bottom edge (y = 122 um).

3 Own Checks
============

.. list-table:: Own checks, run 06
   :header-rows: 1

   * - check
     - result
   * - ``make check-power`` (typical corner, SRAMs excluded)
     - idle 12.313 mW, half 47.017 mW, full 82.158 mW: idle/full 15.0%
       (14.99%), half/full 57.2%
   * - ``make check-gates``
     - 95.9% (6,891 of 7,189 flops behind a clock gate)
   * - ``make check-scan``
     - 10 of 10 chains shift exactly (9 x 789 or 790 core, 84 configuration)
   * - ``make check-reset``
     - 0 unknown output samples in 401 cycles, RTL and synthesized netlist
   * - ``make check-floorplan``
     - pass: aspect 1.5000, placed utilization 55.8%, 268 ports on their edges
   * - ``make check-topmetal``
     - nothing on TopMetal2 or TopVia2 in the final GDS

4 Idle Power
============

The idle ratio meets its 15% target with almost nothing to spare. With
every lane disabled, 75% of the standard-cell power is the clock tree that
keeps running (run 04's idle run: 9.2 of 12.2 mW). The tree builder balances
the gated branches with chains of sg13g2_buf_16 delay buffers, 406 of them,
which take 3.9 mW of that idle power. On the run-04 placement, building the
tree with ``-root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8}``
made the delay buffers sg13g2_buf_4 (297) and halved the tree's power at
the tree stage (OpenSTA, default activity, typical corner: 44.9 mW to
22.3 mW; delay buffers 8.5 mW to 2.0 mW), with setup +0.630 ns and 2,478
hold cells. That tree has not been routed or signed off.

5 Run 08: Hold Margin 0.2 ns
============================

Run 08 ran ``make signoff`` from a fresh clone of the flow of run 07 with
one line changed: ``HOLD_SLACK_MARGIN = 0.2`` in ``flow/config.mk``.
The tree stage inserted 6,764 hold cells (2,296 in run 06) and the flow's
setup fell to -0.053 ns there. At sign-off hold met at every corner and
mode (+0.083 ns), but setup missed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.29448 ns (at least 0),
              g_lane[2].u_lane.u_phase.first_difference[0]_reg/Q to
              g_lane[2].u_lane.u_phase.value_sum_low[25]_reg/D; 5 of 15158 endpoints miss
   FAIL  electrical   17 of 20 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst
              g_lane[3].u_lane.u_bank_odd.u_sram.u_macro/A_ADDR[8] 0.6344 ns (at most 0.5952)
   figures: setup_slack_ns=-0.29448 hold_slack_ns=0.08343 power_mw=87.512
            cell_area_um2=1.1177e+06

The own checks passed (idle/full 14.7%, half/full 57.1%). A blanket margin
moves the miss from hold to setup, since the delay cells land on the
evaluators' carry inputs again, so the change was not kept. The hold
misses of run 06 come from the flow's estimate of the lane trees' clock
(section 2); the SRAM pin slew recurs on the same bank in both runs.
