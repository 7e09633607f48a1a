.. ===========================================================================
.. 04_setup_closure.rst : setup closure at its causes, runs 04 and 05
.. ===========================================================================

====================================
Runs 04 and 05: Setup at its Causes
====================================

1 Causes Read from Run 03
=========================

Run 03 missed setup at the slow corner by 1.546 ns on the evaluators' low
sums (``u_phase.value_sum_low``). Its worst path, read from sign-off's
report and placed against the database, showed three causes:

- Synthesis. The 29-bit sum was a ripple chain of about 28 gates: 6.874 ns
  at the slow corner in the synthesized netlist with no wires (OpenSTA,
  ABC's buffers included). ABC recovers area up to the depth of the
  design's deepest cone, the rotators' products, so every shorter cone is
  relaxed to that depth. The ``-D`` target does not change this: the
  netlist came out identical with 8,695, 5,000 and 4,000 ps.
- Placement. The adder's cells spread over 550 um of the lane band (x from
  870 to 1,418 um), with nets of 68 to 107 fF on single-drive gates.
- Estimates. On the same routed database, OpenSTA read the path at
  -0.977 ns with the flow's extraction and at -1.546 ns with sign-off's.
  The parasitics are the same apart from the capacitance unit, which
  sign-off scales by 1.12 at the slow corner and 0.88 at the fast one
  (SPEF headers); the flow's placement and global-route estimates also take
  a tenth of the LEF's cut resistance. The tree-stage hold repair, with
  0.2 ns of margin over those estimates, put two delay cells (1.37 ns) on
  the adder's input.

2 Changes
=========

- ``flow/rc.tcl``: every repair estimates each corner as sign-off extracts
  it (capacitance x1.12 slow, x0.88 fast; cut resistance from the LEF).
- ``flow/synth.tcl``: the cones into the evaluators' registers are mapped
  in an ABC run of their own, before the rest. The sum fell to 3.522 ns
  (same netlist check). The logic area without ABC's buffers stayed
  1.07 Mum2; ABC's buffers fell from 41,000 to 9,000, so the synthesis
  count fell from 85,693 to 54,012 cells.
- Timing-driven global placement. Its buffering stopped at once on the
  reset net of 7,104 pins (``RSZ-2008 ... wire step options empty``), so
  ``lanes.tcl`` holds nets above 2,000 pins from it and ``global_place.tcl``
  frees them for ``repair_design``.
- Setup margin 0.1 ns and hold margin 0.1 ns (was 0.2).

3 Experiments
=============

Each experiment ran from the run-03 floorplan on 7 threads and was judged
at the tree stage or at global routing (flow figures, slow corner for
setup, fast for hold, with the matched estimates).

.. list-table:: Experiments
   :header-rows: 1

   * - run
     - change
     - tree stage: setup / hold (ns)
     - hold cells
     - global route
   * - 04a
     - estimates, timing-driven placement, hold margin 0.1
     - -0.089 / +0.094
     - 306
     - 17 overflowed edges (Metal3 0.5, Metal5 0.15); none at 0.4 and 0.1
   * - 04b
     - as 04a, hold margin 0.2
     - -1.333 / +0.178
     - 3,034
     - stopped at the tree stage
   * - 04
     - as 04a with the evaluator synthesis, Metal3 0.4, Metal5 0.1
     - +0.579 / +0.099
     - 2,583
     - no overflow, setup +0.18
   * - 04d
     - as 04, with the SRAM clock lead
     - +0.579 / +0.096
     - 2,274
     - stopped at the tree stage (superseded)

Of the 2,274 hold cells of 04d, about 1,600 sit on scan data inputs (SCD),
where the chains stitched by location hop between clock-gate branches.

4 Run 04 at Sign-Off
====================

Run 04 went to GDS (detailed routing 22 min 44 s on 7 threads; the flow's
final report read +1.10 ns) and through a full ``signoff run`` with every
check:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              place6763/X 339.5 fF (at most 300)
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the
              pending row dbr:slack:setup/func/slow_1p08V_125C: remove the row
   figures: setup_slack_ns=0.84644 hold_slack_ns=0.028442 power_mw=84.854
   SIGNOFF FAIL dbr (not signed off): 27 passed; failed: slack, record;
         open: electrical

Setup met with +0.846 ns (``u_phase.first_difference[28]`` to
``phase_index[9]`` in lane 2) and hold with +0.028 ns at every corner and
mode; DRC, LVS, antennas, IR, equivalence and the rest passed. The slack
failure is the stale pending row, and record failed because the figures
moved. The capacitance pin drives a BIST data net from lane 0's register
to the bank muxes of lanes 2 and 3, which spans 600 um across the SRAM
column and was routed over 1,650 um (823 um of it on Metal3).

5 SRAM Clock Lead
=================

``flow/sram_lead.tcl`` runs on the built tree before the timing repair. It
moves each bank's clock gate up its lane's tree, buffer by buffer, until its
clock comes 0.5 ns before the mean of the lane's registers at the slow
corner. On the run-04 tree-stage database (OpenSTA, matched estimates):

.. list-table:: SRAM clock lead, run-04 tree stage
   :header-rows: 1

   * - item
     - without the lead
     - with the lead
   * - SRAM clock lead over the lane's registers, slow
     - -0.056 to +0.107 ns
     - +0.415 to +0.590 ns
   * - the same, fast
     - -0.028 to +0.060 ns
     - +0.172 to +0.263 ns
   * - SRAM read into the capture registers, setup
     - +1.16 ns
     - +1.60 ns
   * - SRAM input hold (after run 04's repair)
     - +0.11 ns
     - +0.29 ns
   * - SRAM input setup
     - +5.78 ns
     - +5.22 ns

6 Run 05
========

Run 05 was the first ``make signoff`` from a clean clone of commit
798aeca, with the lead and a 300 um limit on net segments for the
capacitance pin. The limit buffered 988 nets with 1,582 buffers and took
the placed utilization to 56.3%, over the floorplan rule's 56%. Global
routing then overflowed by 4 edges in the strip east of the SRAM column,
where every net between the bands' SRAM channels must run, since the SRAMs
block Metal1 to Metal4 and Metal5 runs west to east. A region adjustment
cannot add capacity (the router's capacities underflowed), so the layers
now keep 0.55, 0.3, 0.1 and 0.05 on Metal2 to Metal5; on run 05's
tree-stage database global routing then ended with no overflow. The
segment limit is now 500 um (441 nets, 531 buffers on the run-04
placement).
