.. ===========================================================================
.. 27_release_1_4.rst : runs 26 and 27, release 1.4 in metal only
.. ===========================================================================

=============================================================
Runs 26 and 27: Release 1.4, Lane-Idle Status in Metal Only
=============================================================

Release 1.4 adds ``STATUS`` bit 21 (``NO_LANE``) to release 1.3's routed
layout by rewiring spare cells. No cell was added, removed, moved or
resized, and only Metal1 to Metal4 and Via1 to Via3 changed. Run 26 is the
trial on run 25's build (the release 1.3 layout), from which the views, the
spare map, the ``[frozen]`` goals and the sign-off record were committed.
Run 27 is ``make signoff`` on a fresh clone into an empty build folder,
which rebuilds release 1.3, checks it against the committed fingerprints and
makes the change again.

1 Source and bench
==================

The patch series ``eco/no_lane/`` (0001 to 0006) is applied by ``make
mo-src`` to a copy in ``build/mo/src``. 0001 widens ``status`` in
``rtl/dbr_regs.v`` to 22 bits with the set term ``~|lane_active`` and the
clear from ``access_wdata[21]``. 0002 and 0003 give the model's rule and the
regenerated vectors, in which only the ``STATUS`` reads change. 0004 puts
the NO_LANE cases into ``+test=saturation`` at exact core cycles, so the
bench keeps its twelve runs. 0005 and 0006 add tests for mutants that
release 1.3's bench let through.

.. list-table:: Mutant draws on the patched sources (run 26's work)
   :header-rows: 1

   * - draw
     - release 1.3 sources
     - release 1.4 sources, 0001 to 0006
   * - default, as sign-off draws it
     - 29 of 30, 19 of 20 (26, 104)
     - 29 of 30, 19 of 20 (26, 104); mutant 6 (``~|lane_active``
       inverted) is in the new logic and is caught by ``+test=delay``
   * - ``--seed 13``
     - 22 of 30, 18 of 20
     - 24 of 30, 19 of 20; 25, 27 and 90 caught by 0005; 4, 5, 10, 22, 23,
       28 and 108 survive
   * - ``--seed 2``
     - not run
     - 26 of 30, 16 of 20; 5, 12 and 111 caught by 0006; 18, 22, 23, 24,
       91, 101, 105 and 109 survive

Of the seed-13 survivors, 28 was probed in simulation (the stale clear
reaches the window only while the lane is in warm-up) and 10 by timing the
core's take of the held address (at most 26.1 ns after the request, 40 ns
before bit 3 can change). 4, 5, 22, 23 and 108 were read as equivalent from
the RTL only. The seed-13 draw therefore stays under its bar of 26. Of the
seed-2 survivors, 22 and 101 look like real gaps that need new model cases
in every lane, and were not answered.

2 Mapping
=========

``eco/no_lane_map.tcl`` rewires eleven spares of clusters 35, 36 and 37
(specification, section 14.5) and lists 33 touched nets. Every joined net
had a load to spare (the leaf ``clktree_net_762`` goes from 7 to 8 loads),
so no ``buf_4`` was needed. The mapped netlist passed sign-off's ``equiv``
against the patched synthesis before any routing (15 s), and ``gatesim``
and ``structure`` on it.

3 Routing
=========

The first routing of the mapping, with every role in cluster 37, ended
after 30 passes of the router with 14 markers. Three were shorts between a
new net and held Metal2 of another net over a spare's Metal1 output pin::

    Short  net:_41326_ net:no_lane_lanes_23      (1701.50, 762.79) Metal2
    Short  net:net8510 net:no_lane_event         (1704.86, 761.74) Metal2
    Metal Spacing net:clktree_net_761 net:no_lane_flag (1718.02, 758.80)

These are ``spare_c37_nor2_b/Y``, ``spare_c37_inv_a/Y`` and
``spare_c37_dff/Q``. Metal2 of other nets covers 0.98 to 1.42 of those pins'
area, which the router cannot move. Allowing new wiring on Metal1 did not
help (16 markers after 12 passes, stopped). The mapping was changed by role:
cluster 36 gives the flip-flop (its ``Q`` is free), its data gate and the
second NOR, and ``inv_b`` takes the enable. The second routing left 8
markers, all between a piece of a net's old wiring and that net's own new
branch, which the splice joins. The fresh-session check then found two
same-net notches on ``access_wdata[21]`` that the patch step had skipped,
because it read the net's escaped name as a list. With that fixed, the
routing step reports 0 router markers, 0 opens and 0 antenna violations,
and every untouched net's wiring equal to the start (347 s at 4 threads).

The changed masks, as ``make mo-masks`` lists them against release 1.3's
filled GDS (shape counts of release 1.3 and 1.4)::

    Activ           1 0,22                1663425    1663425  same
    GatPoly         5 0,22                1205549    1205549  same
    Metal1          8 0,2,22,25,29        3761164    3761176  changed, allowed
    Metal2         10 0,2,22,25,29        2921722    2921849  changed, allowed
    Via1           19 0                    942956     942968  changed, allowed
    Via2           29 0                    550776     550848  changed, allowed
    Metal3         30 0,2,22,25,29        1389561    1389585  changed, allowed
    Via3           49 0                    240402     240415  changed, allowed
    Metal4         50 0,2,22,25            179009     179018  changed, allowed
    Via4           66 0                     90923      90923  same
    Metal5         67 0,22                 149441     149441  same
    TopMetal1     126 0,2,22,25             26470      26470  same

The other layers of the GDS are the same too. ``runs/mo_spare_area.png``
shows the used spares with the touched nets highlighted, and
``runs/mo_spare_layout.png`` marks them on the whole block.

.. image:: mo_spare_area.png

4 Figures
=========

The table compares release 1.4 (run 26; run 27 gives the same layout) with
release 1.3 (run 25). The sign-off figures are the reports of
``signoff/dbr_mo.toml`` and ``signoff/dbr.toml``, the others come from the
project's own checks on the same layouts.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3, run 25
     - release 1.4, run 26
   * - setup slack, slow
     - +0.454 ns
     - +0.454 ns (same path, lane 1 phase evaluator)
   * - hold slack, fast
     - +0.052 ns
     - +0.052 ns
   * - power, workload, typical
     - 59.16 mW
     - 59.16 mW
   * - standard-cell power at idle
     - 5.48 mW
     - 5.66 mW (the STATUS gate opens while no lane is active)
   * - clock tree power, workload
     - 13.91 mW
     - 13.91 mW
   * - IR drop, VDD and VSS
     - 0.062%, 0.065%
     - 0.062%, 0.065%
   * - idle and half load against full load
     - 10.0%, 54.9%
     - 10.3%, 54.9%
   * - flip-flops behind a clock gate
     - 95.8% (6,893 of 7,192)
     - 95.8% (6,894 of 7,193)
   * - cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - nets rerouted
     - not applicable
     - 33 (every touched net, no other)
   * - masks changed
     - not applicable
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - spare cells used
     - none
     - 11 of 720
   * - clock latency, slow
     - 1.676 to 2.114 ns, 0.086 ns to spare
     - 1.676 to 2.114 ns, 0.086 ns to spare
   * - SRAM lead, slow
     - 0.450 to 0.581 ns
     - 0.450 to 0.581 ns
   * - scan chains
     - 789 or 790 (0 to 8), 84 (9)
     - chain 2 791, the others as before

The flag's clock arrives 1.74 to 1.79 ns after the pin at slow, within
0.05 ns of its leaf's other sinks. The new paths, timed with OpenSTA on
sign-off's extracted parasitics without the 5% derate (``sta`` with
``constraints/func.sdc``), are far from the worst.

.. list-table:: New paths (run 26)
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - into the flag's data (``spare_c36_dff/D``)
     - +4.710 ns
     - +0.193 ns
   * - ``STATUS`` gate enable (``_91380_/GATE``)
     - +4.100 ns
     - +0.386 ns
   * - read path into ``access_rdata[21]``
     - +3.257 ns
     - +0.628 ns
   * - scan step ``status[2]`` to the flag, and the flag to ``status[1]``
     - not applicable
     - +0.235 ns, +0.206 ns

The Liberty models moved by at most 0.0015 ns at slow and 0.0005 ns at fast
(``scan_out[6]``), and no pin capacitance changed. The LEF equals release
1.3's (``make mo-compare-lef``: 268 pins and 340 pin shapes).

5 Run 27
========

Run 27 was ``make signoff`` on a fresh clone of commit 893e0ae into an
empty build folder, with no pull or checkout during the run. It took 105
minutes on the machine's 15 cores and ended with ``sign-off: 42 passed, 0
failed``: release 1.3's 19 steps as in run 25, then 23 steps of release
1.4. The rebuilt start matched all 21 layer fingerprints of run 25's GDS,
the routing step gave run 26's wiring (the database differs only in the
clone's path, and the Liberty models equal the committed ones to the byte),
and the mask list was run 26's.

.. list-table:: Sign-off of run 27
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/dbr.toml``
     - SIGNOFF PASS, 30 passed (lock not applicable, since sign-off found
       no lock beside the clone; ``signoff lock`` passes on the checkout)
   * - ``signoff/dbr_density.toml``, ``--only drc``
     - TM2.c only, listed
   * - ``signoff/dbr_mo.toml``
     - SIGNOFF PASS, 31 passed (frozen, goals and rebuilt among them)
   * - ``signoff/dbr_mo_density.toml``, ``--only drc``
     - TM2.c only, listed

``signoff run --release`` then passed for both configurations on the same
build, after the clone was moved to where sign-off finds the lock: ``dbr`` with
31 passed (lock among them, record 18 of 18) and ``dbr_mo`` with 32 passed
(lock, and record 18 of 18 against the rows committed from run 26).

The own steps of release 1.4 gave: 10 chains shifting exactly (789, 790,
791, 790, 789, 790, 790, 790, 790 and 84), 7,193 scan flip-flops in the
chain rule, 95.8% gated (6,894 of 7,193), 11 of 11 listed spares in use and
the other 709 on their tie nets with places equal to the map, ratios 10.3%
and 54.9%, latest register 2.114 ns (0.086 ns to spare), SRAM lead 0.450 to
0.581 ns, tree power 13.91 mW, idle power 5.66 mW, and the LEF equal to
release 1.3's. The three bad inputs failed as they must: a start GDS with
one Activ shape moved (``FAIL changed: Activ``), a 1.4 GDS with a Metal5
shape moved (``FAIL changed: Metal5``) and a used spare left off the list
(``spare_c37_nand2_a is in use but not on the used list``).

6 Not done or not checked
=========================

* Sign-off does not see the fill. Metal fill was redone on Metal1 to
  Metal4 by ``flow/fill.py``, whose result on every other layer equals
  release 1.3's (``make mo-masks``), and the fill effect of the integration
  notes, section 13, was not measured again.
* ``core_rst_n`` clearing ``NO_LANE`` cannot be seen at the ports, since no
  lane is active after a reset and the bit sets again at once. A fault that
  resets the bit to 1 passes the bench; equivalence covers it.
* The seed-13 mutant draw stays at 24 of 30 (bar 26), with five survivors
  read as equivalent from the RTL without a proof, and seed-2 survivors 22
  and 101 are untested gaps.
* The new paths were timed without sign-off's OCV derate. Sign-off's own
  worst paths, with it, are release 1.3's.
* The spare diodes were not needed, and the diode step of the routing
  script has not been run on a real antenna fault.
