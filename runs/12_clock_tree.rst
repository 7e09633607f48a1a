.. ===========================================================================
.. 12_clock_tree.rst : runs 12 and 13, the designed clock tree of release 1.1
.. ===========================================================================

==================================================
Runs 12 and 13: Designed Clock Tree of Release 1.1
==================================================

1 Diagnosis
===========

Run 10's tree, built by the tool's tree builder, put the ``core_clk`` pin
3.227 to 3.967 ns ahead of the registers at the slow corner and drew
24.47 mW of 69.94 mW on the workload. Tracing its deepest paths on run 11's
placed design (the same layout) showed three causes.

- The builder balances every group to its deepest path. Its log reads
  ``[INFO CTS-0036] inserted 345 delay buffers``: the root registers' path
  ran through 15 ``delaybuf_*_core_clk`` buffers of 0.10 ns in a row, and a
  lane's direct registers through 8 more.
- That deepest path was long because each of the three nested clock gates
  (lane, evaluator, inner gate) drove an H-tree of its own from wherever the
  placer had left it. With ``-no_insertion_delay`` the natural latency was
  1.22 to 4.59 ns, with the slowest paths behind a lane gate that drove two
  bank gates 500 to 730 um away (0.73 ns and 0.81 ns of slew at its output)
  and an evaluator tree whose first buffer drove 32 leaves.
- A repeater every 100 um over a 1.9 mm die, where one millimetre of clock
  wire costs about 0.06 ns and a buffer stage 0.10 to 0.30 ns, and 746
  dummy-load inverters (``clkload*``).

2 Attempts
==========

Each attempt was judged at the tree stage on run 11's placed database with
the flow's fitted estimate (slow corner). Power is OpenSTA's clock group at
the slow corner with default activity, used only to compare trees.

.. list-table:: Attempts at the tree stage
   :header-rows: 1

   * - attempt
     - latency, slow (ns)
     - tree buffers
     - clock power estimate (mW)
     - what limited it
   * - run 10's settings
     - 3.63 to 4.00
     - 2,899 and 746 inverters
     - 22.1
     - balancing to a 4 ns deepest path
   * - 1: the tool with 400 um repeater spacing, no dummy loads
     - 2.79 to 3.58
     - 2,368
     - 18.8
     - ``-delay_buffer_derate 0`` and ``-balance_levels`` changed nothing
       (the latter is obsolete, CTS-0132); without balancing the deepest
       path is 4.5 ns; branch-point buffers made it 4.9 to 5.4 ns
   * - 2: own builder, gates where placed
     - 1.45 to 2.58
     - 1,392
     - 12.7
     - gates up to 800 um from their registers; a head at the registers'
       centroid instead put 0.58 ns on a weak gate's output
   * - 3: own builder, gates moved to their registers, measured stage
       delays, deepest groups first at each tap
     - 1.65 to 2.29
     - 1,378
     - 12.6
     - nominal spine and level delays against the timed ones, which
       over-delays some groups by up to 0.2 ns

A pass that moved late branches up their spine after timing (tried on
attempt 3) moved few branches, because the spine buffers' pins were full,
and widened the root registers' spread to 0.50 ns, so it was dropped. A
bypass that hung the deepest gates directly on a gate's output made the
deepest paths 0.3 ns longer, since the weak gate then drove wires, and was
dropped too.

Attempt 3 is the design written into the specification, section 13.2
(``flow/clock_build.tcl``). The tool builds the ``cfg_clk`` tree only
(``set_cts_config -skip_nets core_clk``).

3 Run 12
========

Run 12 is attempt 3 through the whole flow: a clone of the tree commit with
its build folder copied from run 11's, so that synthesis and placement were
run 11's, and ``make signoff`` from there. Its flow passed CTS with 881 hold
buffers (run 10: 985), and the ECO repaired its one hold miss:

.. code-block:: text

   [INFO FLW-0960] clock tree of core_clk: 1378 buffers, 205 gates
   [INFO RSZ-0032] Inserted 881 hold buffers.
   [INFO FLW-0963] 5_4_eco_before, fast corner: worst setup slack 3.530 ns, hold -0.011 ns
   [INFO FLW-0963] 5_4_eco_after, slow corner: worst setup slack 0.481 ns, hold 0.092 ns
   [INFO FLW-0963] 5_4_eco_after, fast corner: worst setup slack 3.530 ns, hold 0.044 ns

Sign-off failed on four checks. Two came from the configuration clock: that
commit still gave the tool ``-clk_nets cfg_clk``, with which it built no
tree below the configuration clock gates (``fanout ... _92524_/GCLK 42 (at
most 8)`` and a clock-pin slew of 849 ps at typical on the 75 registers
behind them). The other two, ``rebuilt`` and ``record``, come from any new
layout until its views and figures are committed. Every other check passed,
DRC and LVS among them.

Run 12's figures, all on sign-off's parasitics:

.. list-table:: Run 12 against run 10
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - ``core_clk`` latency, slow (ns)
     - 3.227 to 3.967
     - 1.724 to 2.384
   * - ``core_clk`` latency, fast (ns)
     - 1.210 to 1.502
     - 0.634 to 0.859
   * - SRAM lead over the lane's mean register, slow (ns)
     - 0.451 to 0.510 (flow's estimate)
     - 0.564 to 0.673
   * - clock tree power, workload, typical (mW)
     - 24.47
     - 13.47
   * - standard-cell power at idle, typical (mW)
     - 8.57
     - 5.31
   * - worst setup slack, slow (ns)
     - +0.523
     - +0.481
   * - worst hold slack (ns)
     - +0.035
     - +0.048
   * - power ratios, idle and half load
     - 13.0% and 56.5%
     - 9.8% and 55.0%

The SRAM lead came out 0.56 to 0.67 ns, over the specified 0.6 ns in lane 0,
because the flow's clock estimate reads the lane registers 0.070 ns and the
SRAM clock pins 0.021 ns early on this tree (``make clock-rc-fit``). Its
clock wire values were fitted to run 07's tree, whose wires were short. A
refit to run 12 (1.0 ohm/um and 0.14 fF/um) put every group within 0.041 ns
of extraction. Tried at the tree stage, it changed every spine tap and left
the leads at 0.25 to 0.47 ns, with the builder's stage delays read on the
old fit. For release 1.1 the old fit stays, and the lead's range at the
flow's estimate is 0.40 to 0.52 ns instead, which covers the 0.08 ns that
the estimate reads short.

4 Run 13
========

Run 13 is the release run: ``make signoff`` from a clean clone of commit
5246206 into an empty build folder, 75 minutes, 39 of them for the flow
from synthesis to GDS. It differs from run 12 in the configuration clock's
tree (the tool builds all of it again), the SRAM lead's range at the flow's
estimate (0.40 to 0.52 ns, moved to its middle), the density fill and the
shift-mode models. Synthesis and placement are run 11's again, to the
figure.

.. code-block:: text

   [INFO FLW-0960] clock tree of core_clk: 1378 buffers, 205 gates
   [INFO FLW-0951] SRAM clock lead: 2 bank clock gates moved in their lane's tree
   [INFO RSZ-0032] Inserted 758 hold buffers.
   [INFO FLW-0963] 5_4_eco_before, slow corner: worst setup slack 0.388 ns, hold 0.148 ns
   [INFO FLW-0963] 5_4_eco_before, fast corner: worst setup slack 3.525 ns, hold 0.007 ns
   [INFO FLW-0961] nothing to repair, the routed database goes on unchanged

Its sign-off at commit 5246206 failed only on ``rebuilt`` and ``record``,
which wait for the layout's views and figures, with the drc check open on
TM2.c. The views were committed (ebc9898), the figures recorded by
``signoff run --record`` on the same build (a3fe2b0: SIGNOFF OPEN, 29
passed, TM2.c open), and ``signoff run --release`` ran on a clean clone of
a3fe2b0 linked to that build (SIGNOFF FAIL, 30 passed, drc failed on the
open TM2.c), as did ``make signoff``, in which no flow stage ran again
(SIGNOFF OPEN, 30 passed; 12 of 13 own steps passed). In both runs of
``make signoff``, ``check-views`` failed on the shift models' hold at three
scan inputs (below).

.. list-table:: Run 13 against run 10 (sign-off's parasitics, slow unless stated)
   :header-rows: 1

   * - figure
     - run 10
     - run 13
   * - ``core_clk`` latency, pin to registers
     - 3.227 to 3.967 ns
     - 1.646 to 2.374 ns
   * - ``core_clk`` latency, fast
     - 1.210 to 1.502 ns
     - 0.607 to 0.857 ns
   * - SRAM lead over the lane's mean register
     - 0.426 to 0.517 ns
     - 0.440 to 0.567 ns
   * - clock tree buffers (both clocks)
     - 2,899 buf_8, 746 inverters
     - 1,393 buf_8, 6 buf_16, 1 buf_4
   * - worst spread inside one branch
     - 0.260 ns
     - 0.255 ns (root registers)
   * - clock tree power, idle / half / workload, typical
     - 5.53 / 15.02 / 24.47 mW
     - 2.36 / 7.99 / 13.50 mW
   * - standard-cell power at idle, typical
     - 8.57 mW
     - 5.33 mW
   * - power ratios, idle and half load
     - 13.0% and 56.5%
     - 9.8% and 55.0%
   * - clock-pin slew, typical
     - 81.6 ps
     - 94.5 ps
   * - port-register skew, ``core_clk``
     - 0.318 ns
     - 0.330 ns
   * - setup slack
     - +0.523 ns
     - +0.388 ns
   * - hold slack, fast
     - +0.035 ns
     - +0.049 ns
   * - hold cells after the tree
     - 985
     - 758
   * - worst SRAM input slew
     - 0.516 ns
     - 0.443 ns
   * - IR drop, VDD
     - 0.072%
     - 0.067%

The latency misses its 2.2 ns target by 0.174 ns after the three attempts
of section 2; it stands in ``signoff/pending``. The latest registers are
in lane 3. ``make check-views`` now fails: with the chip's scan registers
anywhere within the block's clock tree path (1.28 to 2.18 ns slow), the
inputs of chains 2, 3 and 6 need 0.027 to 0.094 ns more hold at slow and
0.017 to 0.035 ns at fast. It passed on run 10 (worst hold +0.076 ns at
fast). Why these three chains fall short was not traced. This miss is in
``signoff/pending`` too. Setup slack fell by 0.135 ns, on the same lane 1
sine-table path; its clock arrivals were not compared.

The pictures of run 13 are ``runs/layout.png``, the tree by latency
(``runs/clock_tree.png``, against run 10's ``runs/clock_tree_run10.png``)
and its clock nets on the layout (``runs/clock_nets.png``).

Not checked: the tree's timing with the fill in the extraction, and the
``make clock-rc-fit`` figures on run 13 itself (they were read on run 12,
whose core tree is the same build on the same placement).
