.. ===========================================================================
.. 15_latency_trim.rst : runs 14 to 16, scan input hold and latency trim
.. ===========================================================================

==============================================================
Runs 14 to 16: Scan Input Hold, Latency Trim and Release 1.0
==============================================================

Run 13 left two targets of release 1.1 open: the ``core_clk`` latency
(2.374 ns against 2.2 ns at the slow corner) and the hold of three scan
inputs in ``make check-views``. Runs 14 and 15 close both. Run 16 builds
release 1.0 again from its commit.

1 Scan Input Hold (Run 14)
==========================

``make check-views`` times each scan port from the shift models with the
chip's scan registers clocked anywhere within the block's clock tree path,
which the slow model gives as 1.283 to 2.183 ns. On run 13 it failed:

.. code-block:: text

   FAIL scan_in[2] hold slack -0.064 ns on core_clk
   FAIL scan_in[3] hold slack -0.027 ns on core_clk
   FAIL scan_in[6] hold slack -0.094 ns on core_clk

The early end of that path is not a register. Timed as the views are
written, the earliest ``core_clk`` sinks are the SRAM clock pins (1.150 ns
fall and 1.219 ns rise at the slow corner), which lead their lane's
registers by design. The failing chains start at registers late in their
lane's tree with one or two buffers behind the port. ``scan_in[6]``, for
example, reaches ``g_lane[2].u_lane.u_rotator.cosine_product[0]_reg``,
clocked at 2.176 ns, through ``scan_in_buffer_6`` and one ``sg13g2_buf_8``
(0.43 ns). Timed in the flow with the launch at the port registers' mean
arrival, as sign-off times ports, the same path passes with +0.179 ns.

The ECO (``flow/eco.tcl``) now takes the core chains' scan inputs against a
launch at the earliest sink, by ``set_input_delay -min 0 -reference_pin``
on the SRAM clock pin that the clock reaches first, and repairs hold on that
basis. This reads the inputs 0.06 to 0.14 ns shorter than the shift models
do (``scan_in[6]``: -0.236 ns against -0.094 ns at slow), so it over-delays
them a little. The difference was not traced. On run 13's routed database (run 14, ``make eco``, then
``make final views-models``):

.. code-block:: text

   [INFO FLW-0964] scan inputs held against g_lane[1].u_lane.u_bank_odd.u_sram.u_macro/A_CLK, 0.547 ns
   [INFO FLW-0960] ECO inputs: 0 setup, 4 hold, 0 slew, 0 capacitance misses
   [INFO FLW-0962] 927 nets routed again
   [INFO FLW-0963] 5_4_eco_after, fast corner: worst setup slack 3.525 ns, hold 0.032 ns

``make check-views`` passed on run 14's models, with the worst scan input
hold at +0.236 ns slow and +0.110 ns fast (``scan_in[4]``) and the four
repaired inputs at +0.54 to +0.63 ns slow. Run 14 was not signed off. Its
ECO went into run 15.

2 Latency Trim (Run 15)
=======================

The latest register of run 13, ``g_lane[3].u_lane.read_phase[2]_reg`` at
2.374 ns, is clocked through the lane gate, three ``sg13g2_buf_8`` of the
lane gate's fanout tree, an inner gate and two more buffers. The three
fanout buffers drive 0.20 to 0.28 pF each and take 0.26 to 0.33 ns, against
the builder's nominal 0.19 ns a spine buffer and 0.28 ns a fanout level:

.. code-block:: text

     7    0.277    0.224    0.258    0.936 ^ clktree_1031/X (sg13g2_buf_8)
     3    0.251    0.211    0.327    1.302 ^ clktree_1033/X (sg13g2_buf_8)
     8    0.195    0.167    0.297    1.613 ^ clktree_1035/X (sg13g2_buf_8)

This is the fourth attempt at the latency. After the root is built, every
register later than 2.08 ns on the flow's slow estimate gets
``sg13g2_buf_16`` at the slowest stage of its clock path, a round at a time
(``flow/clock_build.tcl``, specification section 13.2). The budget is
2.2 ns less the 0.09 ns by which the flow's estimate read run 13's lane
registers early, less a small margin. At the tree stage on run 13's
placement, judged as the three earlier attempts were:

.. list-table:: Trim at the tree stage (flow's estimate, slow corner)
   :header-rows: 1

   * - figure
     - attempt 3 (run 13)
     - attempt 4 (trim)
   * - latest register
     - 2.285 ns
     - 2.085 ns
   * - registers, min to max
     - 1.586 to 2.285 ns
     - 1.540 to 2.085 ns
   * - ``sg13g2_buf_16`` in the tree, SRAM heads included
     - 7
     - 34
   * - clock power estimate, slow
     - 12.58 mW
     - 12.79 mW
   * - worst setup slack before repair
     - -0.121 ns
     - -0.014 ns

Run 15 is ``make signoff`` on a clean clone of commit 968e9b5 with its
build folder copied from run 13's, so that synthesis and placement were
reused and the flow ran from the tree on (74 minutes to the end of the own
checks). Its flow log reads:

.. code-block:: text

   [INFO FLW-0962] trim round 1: latest register 2.329 ns, 2012 over 2.080 ns
   [INFO FLW-0962] trim round 6: latest register 2.075 ns, 0 over 2.080 ns
   [INFO FLW-0963] latency trim: 33 buffers made sg13g2_buf_16
   [INFO RSZ-0032] Inserted 718 hold buffers.
   [INFO FLW-0964] scan inputs held against g_lane[0].u_lane.u_bank_odd.u_sram.u_macro/A_CLK, 0.544 ns
   [INFO FLW-0960] ECO inputs: 0 setup, 4 hold, 0 slew, 0 capacitance misses
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO FLW-0963] 5_4_eco_after, slow corner: worst setup slack 0.413 ns, hold 0.134 ns
   [INFO FLW-0963] 5_4_eco_after, fast corner: worst setup slack 3.510 ns, hold 0.033 ns

Its sign-off at 968e9b5 failed only on ``rebuilt``, which waits for the new
views, with TM2.c open as before, and every own step passed,
``check-views`` among them. The figures below are on sign-off's parasitics.

.. list-table:: Run 15 against run 13 (slow unless stated)
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - ``core_clk`` latency, pin to registers
     - 1.646 to 2.374 ns
     - 1.629 to 2.198 ns
   * - ``core_clk`` latency, fast
     - 0.607 to 0.857 ns
     - 0.597 to 0.842 ns
   * - mean register arrival, slow and fast
     - 2.004 and 0.729 ns
     - 1.951 and 0.734 ns
   * - SRAM lead over the lane's mean register
     - 0.440 to 0.567 ns
     - 0.424 to 0.530 ns
   * - clock tree buffers (both clocks)
     - 1,393 buf_8, 6 buf_16, 1 buf_4
     - 1,364 buf_8, 34 buf_16, 2 buf_4
   * - worst spread inside one branch
     - 0.255 ns (root registers)
     - 0.209 ns (lane 3)
   * - clock tree power, idle / half / workload, typical
     - 2.36 / 7.99 / 13.50 mW
     - 2.48 / 8.15 / 13.80 mW
   * - standard-cell power at idle, typical
     - 5.33 mW
     - 5.48 mW
   * - power ratios, idle and half load
     - 9.8% and 55.0%
     - 10.0% and 55.0%
   * - clock-pin slew, typical
     - 94.5 ps
     - 95.7 ps
   * - setup slack
     - +0.388 ns
     - +0.413 ns
   * - hold slack, fast and slow
     - +0.049 and +0.153 ns
     - +0.044 and +0.134 ns
   * - hold cells (tree stage and ECO)
     - 758 and 0
     - 718 and 15
   * - worst SRAM input slew
     - 0.443 ns
     - 0.461 ns
   * - IR drop, VDD
     - 0.067%
     - 0.063%
   * - ``make check-views``, worst scan input hold, slow and fast
     - -0.094 and -0.035 ns (failed)
     - +0.337 and +0.091 ns

The latency meets 2.2 ns with 0.002 ns to spare. Sign-off reads the latest
register 0.123 ns later than the flow's estimate did after the trim
(2.075 ns), more than the 0.09 ns allowed for. On run 15's final layout
``make clock-rc-fit`` reads the flow's estimate 0.064 ns early on average
at slow (lane registers 0.069 ns, standard deviation 0.040 ns over the
sinks it samples), so the latest register's 0.123 ns is that mean error
plus about 1.4 standard deviations. How much of it came in after the tree
stage, with legalization and routing, was not split up.
The spare is thin, and a later change to the tree must take the budget
lower. The tree draws 0.30 mW more on the workload. Setup slack rose by
0.025 ns. Its path was not compared with run 13's.

3 Release 1.0 Rebuilt (Run 16)
==============================

Run 16 is ``make signoff`` on a clean clone of release 1.0's commit
096a05a into an empty build folder, 78 minutes. It ended in SIGNOFF PASS
(31 checks passed, with frozen, levels and faults not applicable) and 12
of 12 own steps passed. Setup slack +0.523 ns, hold slack +0.035 ns and
70.0 mW on the workload are run 10's figures, so release 1.0 still builds
from its commit with the installed tools.

4 Release Check
===============

The views of run 15 were committed (ecfb965) and its figures recorded by
``signoff run --record`` on its build (432e91d: SIGNOFF OPEN, TM2.c open).
On a clean clone of 86a9a37 linked to a copy of that build, no flow stage
ran again. ``make signoff`` gave SIGNOFF OPEN with 30 checks passed and 13
of 13 own steps passed, and ``signoff run --release`` failed on the open
TM2.c alone, with ``rebuilt`` confirming the committed views.

Run 17 is ``make signoff`` from a fresh clone of eda2b10 into an empty
build folder, 86 minutes with continuous integration running beside it for
part of the time. Synthesis differs from run 13's only in the source paths
of its attributes. The trim upsized the same 33 buffers, the tree took the
same 718 hold buffers, and sign-off gave run 15's figures to the last digit
(setup +0.413418 ns, hold +0.043552 ns, 59.163 mW, latest register
2.198 ns): SIGNOFF OPEN on TM2.c alone, and 13 of 13 own steps passed.

Not checked: the tree's timing with the fill in the extraction; a margin
run with a lower budget.
