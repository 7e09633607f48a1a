.. ===========================================================================
.. 09_closure.rst : outline at 54%, lockup latches, clock fit, ECO stage
.. ===========================================================================

=====================================================
Run 09: Outline at 54%, Lockup Latches and the ECO
=====================================================

1 Changes
=========

Run 07 left hold at -0.073 ns on 25 scan hops, two SRAM address pins 2.5 ps
over their slew limit, a placed utilization of 55.8% and an idle power ratio
of 14.99%. Run 09 changed the flow at each cause, from a clone of commit
1c4ea3c (continued at f9a2b16 from placement and at 726bc23 from the ECO).

.. list-table:: Changes of run 09
   :header-rows: 1

   * - item
     - cause in run 07
     - change
   * - outline
     - die sized on the trial netlist
     - 1,882.50 x 1,254.96 um, bands of 81 rows and two south rows (specification, section 14.1)
   * - scan hops
     - chains by location crossed clock branches 4,573 times
     - chains walk whole branches; 200 lockup latches on the steps between them
   * - clock wire estimate
     - lane-tree sinks 0.28 ns late against extraction, shadow registers 0.12 ns
     - 0.9 ohm/um and 0.13 fF/um, fitted to run 07's extraction (``make clock-rc-fit``)
   * - SRAM input drivers
     - 42 drivers of lane 3 above their SRAMs
     - ``flow/sram_drivers.tcl`` moves them under the pins; ``check_floorplan`` holds the rule
   * - clock tree
     - stock buffers, 2,758 sg13g2_buf_16
     - sg13g2_buf_4 and sg13g2_buf_8 only, sg13g2_buf_8 root
   * - evaluator inputs
     - delay cells on sum inputs cost setup (run 08)
     - held from hold repair at the tree stage
   * - ECO
     - not on the path to GDS (DRT-1010)
     - on the path, with sign-off's extraction in sessions of their own

The clock wire fit compares the clock arrival at every tenth scan flip-flop
and every SRAM (719 sinks) from the flow's estimate with that from sign-off's
SPEF, both on run 07's routed database.

.. code-block:: text

   estimate     corner    mean     sd  mean error by group (ns)
   2.486_1.448  slow    +0.278  0.065  SRAM +0.293  evaluators +0.318  lane +0.278  shadow +0.115  shared +0.239
   2.486_1.448  fast    +0.234  0.047  SRAM +0.237  evaluators +0.258  lane +0.235  shadow +0.107  shared +0.210
   0.9_1.3      slow    -0.012  0.024  SRAM -0.004  evaluators -0.013  lane -0.015  shadow +0.006  shared +0.003
   0.9_1.3      fast    -0.005  0.012  SRAM +0.000  evaluators -0.008  lane -0.007  shadow +0.005  shared +0.006

On the failing hops of run 07 (lane register to shadow register) the
difference between launch and capture error falls from 0.163 to 0.021 ns at
the slow corner and from 0.128 to 0.012 ns at the fast corner.

2 First Placement
=================

The first placement of run 09 kept the placer's timing-driven buffering, as
run 07 had. Its last timing-driven round came at overflow 0.10 and added
buffers that the placer then spread within ten iterations:

.. code-block:: text

      870 |   0.1047 |  1.952397e+06 |   +6.14% |
      880 |   0.1558 |  2.075800e+06 |   +6.32% |
      890 |   0.1019 |  2.700672e+06 |  +30.10% |
      891 |   0.0957 |  2.751981e+06 |          |

Global placement ended at 2.75 m (run 07 at 1.74 m), the wire-length repair
found 1,371 nets over 500 um (run 07: 440), the placed utilization was 55.2%
and setup after placement -1.143 ns, behind a string of twelve
``rebuffer`` cells. The run was stopped after the tree stage (setup
-1.024 ns, hold +0.100 ns, 764 hold cells). With ``GPL_KEEP_OVERFLOW = 0``
the buffering stays virtual and the resize step buffers once after
placement: global placement ended at iteration 418, the legalized wire
length was 2.12 m and setup after placement -0.039 ns.

3 Result
========

The sign-off command ran with every check on the final layout.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail reset/core_rst_n: cfg_rst_n to u_reset_cfg.stage_first_reg: stage 1 of 2
              (u_reset_cfg.stage_first_reg) must feed one flip-flop of its own clock and
              nothing else, and feeds scan_lockup_198, u_reset_cfg.stage_second_reg
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row dbr:electrical:slew/*
   FAIL  slack        39 of 40 items passed
         fail pending/hold/*: nothing fails under the pending row dbr:slack:hold/*
   PASS  drc          3 of 3 items passed, 1293 s
   FAIL  record       12 of 18 items passed
   SIGNOFF FAIL dbr (not signed off): 26 passed; failed: crossings, slack, electrical, record

Hold and SRAM input slew passed, so their pending rows failed as stale and
were removed. The crossings check failed on a lockup latch placed after the
configuration reset synchronizer's first stage: the latch is a second load
on that stage's output. Commit 153e313 lets no clock branch end on a
synchronizer's first stage (one whose output feeds only the next stage), so
the branch's nearest earlier flip-flop launches the step. The record check
failed because the figures moved (die area, cell area, power, wire length).

.. list-table:: Runs 07 and 09 at sign-off
   :header-rows: 1

   * - figure
     - run 07
     - run 09
   * - setup, slow corner
     - +0.603 ns
     - +0.615 ns
   * - hold, fast corner
     - -0.073 ns (25 endpoints)
     - +0.052 ns
   * - hold, slow corner
     - -0.068 ns (3 endpoints)
     - +0.227 ns
   * - worst SRAM input slew, slow
     - 0.5977 ns (limit 0.5952)
     - 0.4765 ns
   * - placed utilization
     - 55.8%
     - 53.8%
   * - hold cells
     - 2,570
     - 1,002
   * - loads of hold cells on scan inputs
     - 1,907
     - 8
   * - clock tree buffers
     - 2,758 buf_16, 39 buf_8
     - 2,868 buf_8
   * - idle power, typical (clock tree)
     - 12.31 mW (9.23 mW)
     - 8.41 mW (5.31 mW)
   * - idle and half load over full load
     - 14.99% and 57.2%
     - 12.6% and 56.2%
   * - sign-off power, workload
     - 85.2 mW
     - 69.7 mW
   * - wire length
     - 2.76 m
     - 2.68 m
   * - IR drop
     - 0.113%
     - 0.081%

Every own check passed: scan shift through the 200 lockup latches with the
clock gates' skew simulated, no unknown output after reset, 95.9% of
flip-flops gated, utilization 53.8%, every SRAM input driven from its bank
channel in the placed and the final database, nothing on TopMetal2.

The loads counted for hold cells follow each chain of hold cells to the
pins that it ends on. One delay cell of run 09 ends on an evaluator input
(``g_lane[3].u_lane.u_delay.value_sum_low[5]_reg/D``). It was inserted by
the repair after global routing, which the tree-stage guard did not cover.
Commit d8bf596 holds those nets from the later repairs and the ECO too.

4 Clock Tree
============

``make clock-tree`` reads the final database with sign-off's parasitics.
Run 07 (stock tree) against run 09, insertion delay at the slow corner:

.. code-block:: text

   run 07
   group                       sinks levels  gates  slow min/max ns   fast min/max ns   buffers by size
   core_clk                      287     34      0    3.842 / 4.095     1.513 / 1.631   buf_16 349, buf_8 14, inv 51
   core_clk shared gates         678      3      1    3.911 / 4.170     1.556 / 1.644   buf_1 2, buf_16 203, inv_1 28
   lane 0                       1535     18      3    3.713 / 4.111     1.443 / 1.640   buf_16 523, buf_8 6, inv 47
   lane 0 SRAMs                    2      2      2    3.372 / 3.384     1.325 / 1.332
   tree buffers: buf_1 2, buf_16 2758, buf_8 39, inv_1 178, inv_2 51, inv_4 56, inv_8 4

   run 09
   core_clk                      288     29      0    3.556 / 3.812     1.337 / 1.440   buf_8 337, inv 54
   core_clk shared gates         711      3      1    3.632 / 4.087     1.399 / 1.556   buf_8 199, inv_1 92
   lane 0                       1576     16      3    3.464 / 3.989     1.302 / 1.523   buf_8 569, inv 153
   lane 0 SRAMs                    2      2      2    3.157 / 3.158     1.194 / 1.198
   lane 3                       1575     16      3    3.314 / 3.794     1.245 / 1.458   buf_8 574, inv 153
   branches 201, sinks 7397, worst skew inside a branch 0.275 ns at the slow corner
   tree buffers: buf_8 2868, inv_1 636, inv_2 44, inv_4 72, inv_8 5

The tree builder chose sg13g2_buf_8 throughout; sg13g2_buf_4 is in its list
but was not used. At idle the tree draws 5.31 mW against 9.23 mW.

5 SRAM Input Slew
=================

Worst input slew of each bank at the slow corner (run 09, sign-off's
parasitics), against the Liberty limit:

.. code-block:: text

   g_lane[0] even  A_ADDR[6]   0.2944 ns, limit 0.5952 ns, margin +0.3008 ns
   g_lane[0] odd   A_MEN       0.3212 ns, limit 0.5952 ns, margin +0.2740 ns
   g_lane[1] even  A_ADDR[6]   0.2974 ns, limit 0.5952 ns, margin +0.2978 ns
   g_lane[1] odd   A_MEN       0.4546 ns, limit 0.5952 ns, margin +0.1406 ns
   g_lane[2] even  A_ADDR[6]   0.2949 ns, limit 0.5952 ns, margin +0.3003 ns
   g_lane[2] odd   A_MEN       0.3271 ns, limit 0.5952 ns, margin +0.2681 ns
   g_lane[3] even  A_BIST_MEN  0.3326 ns, limit 0.5952 ns, margin +0.2626 ns
   g_lane[3] odd   A_BIST_MEN  0.4765 ns, limit 0.5952 ns, margin +0.1187 ns

6 ECO Stage
===========

Run 03's ECO stopped at DRT-1010 (non-orthogonal wires) on nets at SRAM pins
and ports. The router writes its off-grid pin-access jogs into the database
and cannot read them back. The new stage routes those nets again from their
existing guides, with the nets that the repair touched. Two more faults were
found on run 07's database:

* With sign-off's extraction run in the repair session, detailed routing
  started from 443,508 markers and did not improve (444,411 and 443,966 in
  the next iterations). A session that only extracted and then routed gave
  338,594 markers at 80% of its first iteration, while a session with the
  incremental global route alone gave 1,686. Extraction now runs in a
  session of its own that writes no database (``flow/eco_parasitics.tcl``).
* The incremental global route now uses the route stage's layers and
  adjustments.

On run 07's routed database the ECO read the sign-off figures exactly, then
inserted 39 hold buffers and 4 slew buffers and routed 994 nets again:

.. code-block:: text

   [INFO FLW-0963] 5_4_eco_before, slow corner: worst setup slack 0.603 ns, hold -0.068 ns
   [INFO FLW-0963] 5_4_eco_before, fast corner: worst setup slack 3.482 ns, hold -0.073 ns
   [INFO FLW-0960] ECO inputs: 0 setup, 25 hold, 2 slew, 0 capacitance misses
   [INFO FLW-0962] 994 nets routed again
   [INFO DRT-0199]   Number of violations = 1852. ... 1138. ... 1119. ... 11. ... 0.
   [INFO FLW-0963] 5_4_eco_after, slow corner: worst setup slack 0.623 ns, hold 0.160 ns
   [INFO FLW-0963] 5_4_eco_after, fast corner: worst setup slack 3.466 ns, hold 0.027 ns

It took 14 minutes on 4 threads. That database was not taken through DRC,
LVS or the sign-off command. In run 09 the stage found nothing to repair and
passed the routed database on unchanged:

.. code-block:: text

   [INFO FLW-0960] ECO inputs: 0 setup, 0 hold, 0 slew, 0 capacitance misses
   [INFO FLW-0961] nothing to repair, the routed database goes on unchanged
