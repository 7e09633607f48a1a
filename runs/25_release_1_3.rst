.. ===========================================================================
.. 25_release_1_3.rst : runs 21 to 25, release 1.3 with spare cells
.. ===========================================================================

=========================================================
Runs 21 to 25: Release 1.3, Spare Cells and a New Layout
=========================================================

Release 1.3 is a new layout of the block. Release 1.2's change (``STATUS``
bit 20) is now in the source, 40 spare-cell clusters are placed with the
logic so that the next small change can be made on the metal layers, and
the clock latency target is met with at least 0.05 ns to spare. The outline,
pins, pin order and grid are release 1.2's, and the flow is the release's
own with three additions: the spare step after scan stitching, a lower
trim aim at the tree stage, and a latency trim on the extracted tree in the
ECO stage after routing.

1 Source
========

Commit a4e1fbc applies release 1.2's patch series (RTL, model and case
generator, vectors, testbench) to the checkout and adds ``+test=saturation``
to ``design.json``. The lock's copies of ``rtl/``, ``tb/dbr_tb.v`` and
``tests/cases/`` then equal the project's (``rsync`` of the lock changes
nothing, ``signoff lock`` passes), the vectors regenerate equal and the
model's 29 tests pass.

The locked testbench opens its vectors under ``build/eco/src/tests/cases``
by default, which was release 1.2's patched copy and which a fresh checkout
lacks. Every bench run therefore passes ``+cases=tests/cases``, which the
testbench reads, and sign-off names the runs ``test=workload,cases=cases``
and so on, so ``[power] workload`` names that run. The power-ratio runs of
``make check-power`` take the same folder.

The RTL's bench, mutants and coverage (``signoff run --only
lock,design,bench,mutants,coverage``, 3.3 minutes) give the figures below.
The saturation logic was taken as the lines that a4e1fbc added or changed in
``rtl/dbr.v``, ``rtl/dbr_combiner.v`` and ``rtl/dbr_regs.v``, and any mutant
naming ``beam_saturated``, ``held_i_saturated``, ``limited`` or bit 20 of
``STATUS``.

.. list-table:: Mutant draws on the release 1.3 RTL
   :header-rows: 1

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
     - in the saturation logic
   * - default, as sign-off draws it
     - 29
     - 19
     - 26, 104 (as in releases 1.1.1 and 1.2)
     - none
   * - ``--seed 13``
     - 22
     - 18
     - 4, 5, 10, 22, 23, 25, 27, 28, 90, 108
     - none

Neither draw holds a mutant in the saturation logic, so no better test for
it was found to be needed. Nine mutants of sign-off's kinds were also
planted by hand in scratch copies of that logic (held decision or limit
stuck, phase bit stuck or inverted, ``STATUS`` bit 20 set, clear or read
stuck), and each failed the bench, mostly ``+test=saturation``. These are
not a kept check. The second draw falls below the first bar. Its survivors
were read from their RTL lines only. Four look like gaps of the bench (27,
a swap armed less than two samples ahead accepted; 25, lane 2's
``DELAY_D1_LO`` write decode; 28, a first output marked on a lane that
stays disabled; 90, ``core_up`` never reset), and 4, 5, 22 and 23 look
equivalent. The bench is locked and already holds the twelve runs that
sign-off allows, so no test was added (README, weaknesses). Coverage is
99.9% of lines (1,133 of 1,134) and 99.7% of branches (654 of 656), and
every line of the saturation change is reached.

2 Spare Cells
=============

``flow/spares.tcl`` runs at the end of the global placement hook, after the
scan chains are stitched. It places 40 clusters of 18 cells (specification,
section 14.4) as fixed two-row blocks on legal sites at planned points, ties
every input to one of four tie-low nets per cluster (8, 8, 8 and 6 loads),
leaves the outputs and the diode's pin open and sets ``dont_touch`` on all
but the flip-flop. Detailed placement then legalizes the logic around them.
The points were changed twice on the layouts below.

.. list-table:: Spare points by run
   :header-rows: 1

   * - run
     - lane bands
     - shared logic
     - finding
   * - 21
     - south row from the channel's middle, band ends at the lane
       regions' east edges
     - a square over the east block of band 0 and a column below it
     - four shared clusters and one of lane 3 in empty space
       (``runs/spare_layout.png`` of that run)
   * - 22
     - band ends where the lane's cells end
     - medians of the register file, control port and combiner cells
     - the west end of each bank channel 431 um from a cluster, 237 lane
       registers over 250 um
   * - 24, 25
     - south row from the channel's west end
     - as run 22
     - every lane register within 220 um

Every count of the project's own checks that finds flip-flops, scan
flip-flops or clock gates leaves ``spare_c*`` out and says so. Without that
the chain rule of ``check_floorplan`` counted 7,232 scan flip-flops against
the chains' 7,192, and the scan-shift check stopped on 40 flip-flops on no
chain. ``make check-spares`` checks the clusters on the final database and
against the committed ``runs/spare_map.tsv``. ``make spare-picture`` draws
``runs/spare_layout.png``.

3 Layouts
=========

Run 21 (the flow of 1a573cc) placed, routed and filled the first layout in
45 minutes from the floorplan: no global-route overflow, setup +0.11 ns at
global route, four hold misses for the ECO stage. Its sign-off passed 27
checks and failed four. Power and IR stopped because ``[power] workload``
named a run that the bench no longer had, and rebuilt and record failed on
release 1.1.1's views and figures. The floorplan check failed on the final
database, because the ECO stage had placed a hold buffer of lane 3's
``A_BIST_BM[15]`` beside the macro, above its pins. The ECO stage now moves
SRAM input drivers into their channel as placement does, and a cell it
moves is neither locked nor left with its old wires.

Run 22 (the place and route of b295f08) read its latest register at
2.251 ns at slow on the ECO stage's extraction, against 2.077 ns on the
flow's estimate. The tree stage's trim had reached 2.022 ns, and the SRAM
lead step, which moves lane 2's bank gates onto a net of the lane's tree,
then added 0.055 ns to that lane. The extraction read every register
0.101 ns later than the estimate on average (standard deviation 0.048 ns)
and up to 0.200 ns later on lane registers far from their gate, where the
heavy fanout nets carry 30 to 40% more capacitance than estimated. The path
of the latest register had four ``sg13g2_buf_8`` stages left. The ECO stage
therefore trims the tree again on the extraction, before its hold and setup
repairs (``CLOCK_TREE_LATENCY_ROUTED``, 2.12 ns).

.. code-block:: text

   [INFO FLW-0967] 297 registers later than 2.12 ns
   [INFO FLW-0965] routed trim round 1: latest register 2.228 ns, 297 over 2.120 ns
   [INFO FLW-0965] routed trim round 2: latest register 2.134 ns, 22 over 2.120 ns
   [INFO FLW-0965] routed trim round 3: latest register 2.102 ns, 0 over 2.120 ns
   [INFO FLW-0966] routed trim: 5 buffers made sg13g2_buf_16
   [INFO FLW-0962] 939 nets routed again

These are run 24's lines. On run 22 the same step took the latest register
from 2.251 to 2.110 ns with five buffers. Run 24 (the flow of 9b510d4, with
the final spare points) gave the views, spare map and sign-off record that
are committed in 736394c. A release run of 8874e8a (run 23) was stopped
during placement when the spare points changed.

4 Release Run
=============

Run 25 is ``make signoff`` on a fresh clone of 736394c into an empty build
folder, with no pull or checkout during the run. It took 68 minutes and gave run 24's
layout and figures again (the same trim rounds, routed trim, slacks and
spare places).

.. code-block:: text

   SIGNOFF PASS dbr: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL dbr_density (not signed off): 0 passed; open: drc
           fail rule/TM2.c: ... TopMetal2 at 0.00% of the block against the kit's 25% global minimum
   scan_shift 10 of 10 chains shift exactly their length (789 790 790 790 789 790 790 790 790 84)
   gate_coverage 95.8 % (6,893 of 7,192 flops) in 6_final.v, 40 spare flip-flops (spare_c*) left out
   ok   utilization 54.10% with spares, 53.69% without (cells 878866 um2 including 9580 um2 of spares, ...)
   check_spares: 40 of 40 clusters complete, 720 cells, 1200 inputs tied, 160 of 160 tie nets good
     (at most 8 loads), 560 outputs and 40 diodes open, 720 FIRM, 680 dont_touch, 720 of 720 places equal
   power_ratio idle/full 10.0 % (target 15.0 %), half/full 54.9 % (target 60.0 %), spare cells left out
   clock_targets latency of core_clk 2.114 ns at slow, 0.086 ns to spare (target 2.2 ns, at least 0.05 ns to spare)
   clock_targets tree power 13.907 mW on the workload, typical (target 17.0 mW)
   clock_targets idle power 5.481 mW, typical (target 6.5 mW)
   PASS dbr: class BLOCK, size 1882.5 BY 1254.96, 268 pins and 340 pin shapes equal
   sign-off: 19 passed, 0 failed

The own steps were the build, fill and models, reset, scan, gates,
floorplan, spares, TopMetal, the ECO trial and its bad input, density,
power ratios, the sign-off itself, clock tree, views, check-views, clock
targets and the LEF comparison. ``make eco-trial`` ran the all-layer ECO
on run 25's routed database with ``tests/cases/own/eco_trial.patch`` and
found all 720 spare cells with their masters, places, orientation, status,
``dont_touch`` and nets unchanged, and ``make eco-trial-bad`` failed on a
copy with one spare removed, one moved and one input moved to another tie
net. The committed views equal the built ones (``rebuilt``), and
``signoff run signoff/dbr.toml --release`` then passed on the same build
(own out folder, 31 passed, record 18 of 18 within the committed figures,
so ``runs/signoff.csv`` was not written again).

The worst paths at sign-off are listed below.

.. list-table:: Worst paths of run 25
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, functional, slow
     - +0.454 ns
     - lane 1 phase evaluator, ``second_difference[31]`` to
       ``first_difference[54]``
   * - hold, both modes, fast
     - +0.052 ns
     - ``ant_q[10]`` to lane 1's ``sample[10]``
   * - hold, functional, slow
     - +0.190 ns
     - ``ant_q[10]`` to lane 1's ``sample[10]``
   * - setup, shift, slow
     - +6.477 ns
     - ``core_rst_n`` to an antenna diode's pin on the reset tree
   * - recovery, slow
     - +2.777 ns
     - core reset synchronizer to lane 3's ``current_value[1]``
   * - SRAM input slew, slow
     - 0.562 of 0.595 ns
     - lane 1 odd bank, ``A_BIST_MEN``


5 Release 1.2 against 1.3
=========================

The table compares release 1.2 (run 20) with release 1.3 (run 25).

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - 1.2, run 20
     - 1.3, run 25
   * - setup slack, functional, slow
     - +0.410 ns
     - +0.454 ns
   * - hold slack, fast
     - +0.044 ns
     - +0.052 ns
   * - power, workload, typical (sign-off)
     - 59.19 mW
     - 59.16 mW
   * - static IR drop, VDD and VSS
     - 0.054% and 0.063% (run 18)
     - 0.062% and 0.065%
   * - flip-flops behind a clock gate
     - 95.8% (6,893 of 7,192)
     - 95.8% (6,893 of 7,192), spares left out
   * - cells placed (sign-off) and standard-cell area
     - 921,436 um2
     - 53,983 cells, 928,719 um2
   * - spare cells and their area
     - none
     - 720 cells in 40 clusters, 9,580 um2
   * - placed utilization
     - 53.8% (release 1.1.1's placement)
     - 54.10% with spares, 53.69% without
   * - latency, pin to registers, slow
     - 1.629 to 2.194 ns, 0.006 ns to spare
     - 1.676 to 2.114 ns, 0.086 ns to spare
   * - SRAM lead, slow
     - 0.425 to 0.531 ns
     - 0.450 to 0.581 ns
   * - clock tree power, workload
     - 13.80 mW
     - 13.91 mW
   * - standard-cell power, idle
     - 5.49 mW
     - 5.48 mW
   * - idle and half-load power ratios
     - 10.0% and 55.0%
     - 10.0% and 54.9%
   * - fill effect on worst setup, functional, slow
     - not measured
     - -0.178 ns, grounded fill (run 24)
   * - fill effect on worst hold, fast
     - not measured
     - +0.003 ns, grounded fill (run 24)

The release 1.2 cell area is sign-off's of run 20. The clock tree holds 1,321
``sg13g2_buf_8``, 74 ``sg13g2_buf_16`` and two ``sg13g2_buf_4`` in run 25,
against 1,364, 34 and two in release 1.1.1. The picture
``runs/spare_layout.png`` shows run 24's layout, which run 25 repeats, with
the clusters circled and numbered, and ``runs/layout.png`` is run 25's.

6 Fill Effect
=============

The density fill is drawn into the GDS only, so neither the flow's
extraction nor sign-off's has seen it. ``make fill-effect`` measured it on
run 24's layout. Every routing-layer shape of ``6_fill.gds`` that
``6_final.gds`` lacks (519,164 boxes on Metal1 to TopMetal1, on datatype 22)
is added to a copy of the final database in memory as special wiring of
VSS, and both the copy and the database are extracted as the ECO stage
extracts and timed with ``constraints/func.sdc`` and ``shift.sdc``, both
corners in one session per mode. Grounded fill is an upper bound of the
capacitance that floating fill adds. Activ and GatPoly fill (7,044 boxes)
are not extracted. The unfilled figures equal sign-off's. Total
capacitance rose by 8.4% (median net 6.3%), most on the clock tree's heavy
nets (``clktree_net_1317``, 391 to 443 fF nominal).

.. list-table:: Worst slack with and without fill, run 24 (ns)
   :header-rows: 1

   * - mode and corner
     - setup without
     - setup with
     - hold without
     - hold with
   * - functional, slow
     - +0.454
     - +0.276
     - +0.192
     - +0.205
   * - functional, fast
     - +3.423
     - +3.395
     - +0.055
     - +0.058
   * - shift, slow
     - +3.315
     - +2.885
     - +0.192
     - +0.205
   * - shift, fast
     - +6.768
     - +6.633
     - +0.055
     - +0.058

The worst functional setup path stays lane 1's phase evaluator
(``second_difference[31]`` to ``first_difference[54]``), whose data path
gains 0.157 ns and its launch clock 0.054 ns. A register-file read path
(``access_addr[2]`` to ``access_rdata[0]``) loses the most, 0.571 ns, and
keeps +0.401 ns. The worst shift setup is ``core_rst_n`` to lane 3's reset
pins, whose wire gains 0.43 ns. Hold changes by -0.004 to +0.019 ns on the
worst endpoints, since launch and capture clocks move together. The clock
arrives 0.04 to 0.08 ns later at the lane 1 registers of these paths with
fill, so the latest register would use most of its 0.086 ns spare if the
fill were grounded.

7 Not Checked
=============

* The trial patch of ``make eco-trial`` changes no function by its reading,
  and no sign-off, scan shift or bench was run on the trial layout. Only its
  spare cells are compared with the start.
* The seed 13 draw of mutants falls below the first bar, and its survivors
  were read, not simulated or proved.
* The fill effect treats fill as grounded and leaves Activ and GatPoly
  out. On release 1.1.1's layout the extractor's wire count rose by about
  8,000 less than the number of boxes added, mostly on Metal2, and this was
  not traced.
* A metal-only change itself, with ``[frozen]`` keeping the base layers, is
  the next release's work, so the spares were not used in any trial.
