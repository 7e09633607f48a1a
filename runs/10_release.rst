.. ===========================================================================
.. 10_release.rst : run 10, the signed-off layout of release 1.0
.. ===========================================================================

============================================
Run 10: Signed-Off Layout of Release 1.0
============================================

1 Run
=====

Run 10 is run 09's flow with two fixes from run 09's sign-off: no lockup
latch after a synchronizer's first stage (commits 153e313 and 5fe639e), and
the evaluators' register inputs held from the repairs after global routing
and from the ECO (commit d8bf596). ``make final`` ran from a clean clone of
commit a04bbac into an empty build folder. Its first placement stopped in
the scan stitcher (FLW-0927 on ``cfg_rdata[2]_reg``, an output register
taken for a synchronizer), and the run went on at commit 5fe639e from the
placement stage; synthesis and the floorplan are the same at both commits.

.. code-block:: text

   [INFO FLW-0926] 200 lockup latches between clock branches
   [INFO FLW-0942] 1416 evaluator input nets held from hold repair
   [INFO FLW-0943] 1416 evaluator input nets held from the repairs after global routing
   [INFO FLW-0963] 5_4_eco_before, slow corner: worst setup slack 0.523 ns, hold 0.224 ns
   [INFO FLW-0963] 5_4_eco_before, fast corner: worst setup slack 3.339 ns, hold 0.028 ns
   [INFO FLW-0960] ECO inputs: 0 setup, 0 hold, 0 slew, 0 capacitance misses
   [INFO FLW-0961] nothing to repair, the routed database goes on unchanged

The views of this layout were then committed (``make views-commit``,
commit 0da9219) and the record of figures written (``signoff run --record``,
commit 096a05a). A fresh clone of commit 096a05a, with its build folder
linked to run 10's, ran ``make signoff`` and, beside it,
``signoff run signoff/dbr.toml --release``. Every stage key matched, so no
flow stage ran again.

2 Sign-Off Result
=================

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 514 s
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dbr: 31 passed; not applicable: frozen, levels, faults

That is the ``--release`` run (15 minutes at ``-j 6``). The sign-off run of
``make signoff`` beside it gave the same verdict, and its own steps all
passed:

.. code-block:: text

   --- final: pass        --- models: pass       --- reset: pass
   --- scan: pass         --- gates: pass        --- floorplan: pass
   --- topmetal: pass     --- power: pass        --- signoff: pass
   --- clocktree: pass    --- views: pass        --- check-views: pass
   sign-off: 12 passed, 0 failed

.. list-table:: Sign-off figures of run 10
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func
     - +0.523 ns
     - +2.927 ns
     - +3.339 ns
   * - hold, func
     - +0.238 ns
     - +0.123 ns
     - +0.035 ns
   * - setup, shift
     - +3.498 ns
     - +5.609 ns
     - +6.813 ns
   * - hold, shift
     - +0.238 ns
     - +0.123 ns
     - +0.035 ns

Power on the workload is 70.0 mW (4.7 mW in the SRAMs), the static IR drop
0.072% (0.87 mV), the clock-pin slew 81.6 ps at the typical corner, the
routed wire 2.68 m with no router marker, and the placed utilization 53.8%.

The worst setup path is lane 1's sine table, at the slow corner:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_sine.second_reg
   Endpoint: g_lane[1].u_lane.sine[10]_reg
      3.5943 ^ g_lane[1].u_lane.u_sine.second_reg/CLK (sg13g2_sdfrbpq_2)
      4.1121 ^ g_lane[1].u_lane.u_sine.second_reg/Q (sg13g2_sdfrbpq_2)
     10.7590 ^ g_lane[1].u_lane.sine[10]_reg/D (sg13g2_sdfrbpq_1)
     11.8982 ^ g_lane[1].u_lane.sine[10]_reg/CLK (sg13g2_sdfrbpq_1)
     -0.2600   clock uncertainty
     -0.5090   library setup time
     11.2820   data required time
      0.5230   slack (MET)

The worst hold path is the ``bist_ren`` port into lane 0, at the fast
corner, where the port budget counts from the mean clock arrival:

.. code-block:: text

   Startpoint: bist_ren (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane.bist_ren_reg
      1.3648 v input external delay
      1.5738 v g_lane[0].u_lane.bist_ren_reg/D (sg13g2_sdfrbpq_1)
      1.5893 ^ g_lane[0].u_lane.bist_ren_reg/CLK (sg13g2_sdfrbpq_1)
      0.0500   clock uncertainty
     -0.1004   library hold time
      1.5389   data required time
      0.0349   slack (MET)

3 Own Checks
============

.. code-block:: text

   scan_shift 10 of 10 chains shift exactly their length (789 789 790 789 790 789 790 789 790 84)
   gate_coverage 95.9 % (6,891 of 7,189 flops)
   ok   utilization 53.8% (cells 872304 um2, SRAMs 362474 um2, core 2294407 um2)
   ok   200 shift steps across clock branches, each through a lockup latch on the launching branch
   ok   placed: all 736 SRAM input pins driven from their bank channel
   ok   final: all 736 SRAM input pins driven from their bank channel
   ok   nothing on TopMetal2 or TopVia2 in dbr
   power_ratio idle/full 13.0 % (target 15.0 %), half/full 56.5 % (target 60.0 %), typical corner

Run 10 has 985 hold cells (run 07: 2,570). Followed to the pins where
their chains end, they load 7 scan inputs (run 07: 1,907) and no
evaluator register input (run 09: one, from the repair after global
routing, now held).

The power ratios come from the testbench's runs on the final netlist with
its extracted parasitics (idle 8.703 mW, half load 40.166 mW, full load
71.515 mW, SRAMs 0.002, 2.413 and 4.709 mW, left out of the ratios). The
worst SRAM input slew of each bank at the slow corner is 0.2880 to
0.5156 ns against 0.5952 ns (lane 1's odd bank, ``A_MEN``, has the least
margin, 0.080 ns). The clock tree by group is in the specification,
section 13.2.

4 Mutants
=========

The mutation check of run 07 left three mutants alive, all in
``rtl/dbr_window.v``.

* 101, ``mode == HALF`` stuck at 1 in ``half_step`` (lane 0). After BIST the
  window is empty, and with the mutant the first decision takes an empty
  window for a half one when the pointer step is 0 to 2, so it skips the
  reload. That output never contributes, because a lane stays quiet for
  1,024 strobes after BIST, so only the RELOAD status bit shows it, and only
  when that output is the lane's first live one. The ``bist`` run now ends
  BIST at the window decision of output T+1023 and expects RELOAD in all four
  lanes (0xF000), and ending one output earlier expects none (0x0000). With
  the mutant, lane 0's bit stays clear (``0001e000`` against ``0000f000``).
  It is caught.
* 26, ``odd_decided`` inverted (lane 0), equivalent. The register is loaded
  at every decision edge and read only at the advance edge, two root-clock
  cycles later, with exactly one edge between with the decision low.
  Inverting the register's output also inverts its hold path, so it
  toggles on that edge and the advance reads the true value. A difference
  needs the lane clock to miss that edge, which cannot happen in a lane that
  contributes.
* 104, ``fetch_decided`` never reset (lane 2), equivalent. It is rewritten at
  every decision and only selects which taps load. After a reset every lane
  is disabled; the swap that enables a lane forces a reload, so every tap
  set that reaches an output is fetched after the enable, and the taps of
  outputs that do not contribute are zeroed at the weight stage.

A comparison of the true and mutated RTL over 3 seeds with random initial
register values, live lanes, four core resets and a strobe stretch (about
37,000 outputs) found no differing output for 26 or 104, while a control
mutant differed in 450 to 3,910. Run 10's mutation check gives 29 of 30 and
19 of 20, with 26 and 104 as the survivors.

``make clock-rc-fit`` on run 10's layout compares the flow's clock-wire
estimate with sign-off's extraction on the new tree:

.. code-block:: text

   estimate     corner    mean     sd  mean error by group (ns)
   2.486_1.448  slow    +0.286  0.060  SRAM +0.291  evaluators +0.319  lane +0.290  shadow +0.141  shared +0.230
   2.486_1.448  fast    +0.215  0.042  SRAM +0.222  evaluators +0.239  lane +0.220  shadow +0.097  shared +0.161
   0.9_1.3      slow    +0.018  0.034  SRAM +0.009  evaluators +0.013  lane +0.016  shadow +0.015  shared +0.042
   0.9_1.3      fast    +0.014  0.012  SRAM +0.011  evaluators +0.013  lane +0.015  shadow +0.002  shared +0.019

5 Hand-off Package
==================

``make signoff`` wrote the package under ``build/views/``: ``dbr.gds`` with
the SRAM layouts and metal fill, ``dbr.lef``, ``dbr_slow.lib`` and
``dbr_fast.lib`` (equal to the committed ones, as the rebuilt check found),
``dbr_typ.lib``, ``dbr.v``, SPEF at three corners, ``func.sdc`` and
``shift.sdc``, and the power reports. ``make check-views`` read the abstract
and both models with a wrapper that instantiates the block: all 266 ports
in the LEF, both models and the netlist, and 268 LEF pins on their planned
edges and layers.

Power by group from those reports, at the typical corner (mW), with the
slow-corner total beside it. The SRAM models are characterized at both
corners, so no figure is an estimate.

.. code-block:: text

   run        clock tree  registers  combinational  SRAMs   total   slow total
   idle            5.526      2.383          0.655  0.002   8.566        7.052
   half           15.017     13.954          7.934  2.413  39.319       32.362
   workload       24.473     25.425         15.333  4.709  69.940       57.541

In the workload run each lane draws 10.6 to 11.3 mW. At idle the shared
logic draws 5.69 mW, 4.55 mW of it in the clock tree above the lane gates.
These reports use the views' own extraction and propagated clocks, so their
totals lie up to 2% below the power-ratio check's.

After the sign-off, commit 66799fb had ``make views`` resolve the packaged
constraints into plain SDC, and ``make views`` and ``make check-views`` ran
again on run 10's build at commit 547aad5 (5 minutes, 0 failures). The
rebuilt LEF and Liberty models were equal byte for byte to the committed
ones.

6 Run 11: from an Empty Build Folder
====================================

Run 11 ran ``make signoff`` from a fresh clone of commit 5233bac, whose
changes after 096a05a are documents, run records, a bad-input case and the
packaging of the hand-off constraints, into an empty build folder. It took
70 minutes: 43 for the flow from synthesis to GDS, the rest for the checks
and the views. The synthesized netlist equals run 10's apart from the
checkout path in its source attributes, the flow's slacks and the ECO's
sign-off figures are run 10's to the last digit, and the rebuilt LEF and
Liberty models equal the committed ones byte for byte.

.. code-block:: text

   [INFO FLW-0963] 5_4_eco_before, slow corner: worst setup slack 0.523 ns, hold 0.224 ns
   [INFO FLW-0963] 5_4_eco_before, fast corner: worst setup slack 3.339 ns, hold 0.028 ns
   SIGNOFF PASS dbr: 31 passed; not applicable: frozen, levels, faults
   power_ratio idle/full 13.0 % (target 15.0 %), half/full 56.5 % (target 60.0 %)
   sign-off: 12 passed, 0 failed

7 Not Checked
=============

* The ECO's repair path was exercised on run 07's database only; on run 10
  it had nothing to repair.
* The fill of the hand-off GDS is not seen by sign-off's DRC. On run 10's
  filled layout the kit's rule tables for Metal1 to TopMetal1 found no
  violation, while Metal1 to Metal3 (28.1%, 22.1%, 26.5%) and Activ (34.1%)
  stay under the kit's 35% global density for the block alone.
* The timing models cover the functional mode only.
