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

RUN13_SECTION
