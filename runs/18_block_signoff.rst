.. ===========================================================================
.. 18_block_signoff.rst : run 18, release 1.1.1 signed off as a block
.. ===========================================================================

=================================================
Run 18: Release 1.1.1, Block Sign-off and Density
=================================================

Release 1.1 (run 15) met every target, but ``signoff run`` ended in
SIGNOFF OPEN on one item, the kit's TM2.c. That rule is a global minimum of
25% on TopMetal2 over the whole die, and TopMetal2 belongs to the chip. It
came from ``decks.density = true`` in the block's configuration, which runs
the kit's density deck as on a finished chip. Release 1.1.1 signs off the
same layout as the hard macro that it is, and keeps the density deck in
``make signoff`` as a configuration of its own.

1 Sign-off Configurations
=========================

``signoff/dbr.toml`` now runs the kit's DRC without the density deck, with
the main and extra rules, on the filled GDS that the chip receives. The fill
stays in the top cell, so every fill shape is still checked by the main
rules. ``signoff/dbr_density.toml`` includes ``dbr.toml`` and adds
``[decks] density = true`` with ``extra_rules = false``, because the
block's own run reads the extra rules on the same file. ``make signoff``
runs it with ``--only drc`` into ``build/signoff/dbr_density`` beside the
block's run, and fails when it fails. Its one open item is
``dbr_density:drc:rule/TM2.c`` in ``signoff/pending``. Any other marker of
the density deck fails the step.

Before the release run, both were tried on run 15's build. The density
configuration alone took 7 minutes:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 435 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (941.25, 627.48) in dbr [open: ...]
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF PARTIAL dbr_density (not signed off): 0 passed; open: drc; ...

``signoff lock``, ``signoff run signoff/dbr.toml --only lock`` and the same
for ``dbr_density.toml`` passed with the renamed row.

``signoff run signoff/dbr.toml --release`` on run 15's build, with the
``dbr_density`` row in ``signoff/pending``, passed. DRC ran
the main rules only, as a release of over 10,000 cells does, and ``record``
found run 15's figures unchanged:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 607 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbr: 31 passed; not applicable: frozen, levels, faults

The row under another configuration's name did not disturb it.

2 Scan Input Hold, Traced
=========================

The ECO (``flow/eco.tcl``) holds the core chains' scan inputs against a
launch at the earliest ``core_clk`` sink, and release 1.1 noted that it
reads them 0.06 to 0.14 ns shorter than the shift models do. The difference
was traced on run 15's final database with the views' parasitics, one
corner loaded in each OpenROAD session, by timing the nine inputs under the
ECO's basis and taking its differences away from the models' one at a
time. The shift model itself was written again in the same way as
``flow/views_corner.tcl`` writes it, with ``make_timing_model`` debugging
on, and gave the committed hold constraints exactly (``scan_in[6]``
0.5787 ns, falling).

The table below gives the hold slack of each input at the slow corner.
Each column takes away one more difference, and the last but one is within
0.001 ns of ``make check-views`` on run 15's model.

.. list-table:: Scan input hold slack at slow, run 15 (ns)
   :header-rows: 1

   * - input
     - ECO's basis
     - without OCV
     - without port driver
     - at the model's earliest sink
     - check-views
   * - ``scan_in[0]``
     - 0.320
     - 0.523
     - 0.466
     - 0.410
     - 0.410
   * - ``scan_in[1]``
     - 0.513
     - 0.742
     - 0.687
     - 0.631
     - 0.631
   * - ``scan_in[2]``
     - 0.461
     - 0.664
     - 0.600
     - 0.544
     - 0.543
   * - ``scan_in[3]``
     - 0.659
     - 0.880
     - 0.823
     - 0.767
     - 0.767
   * - ``scan_in[4]``
     - 0.339
     - 0.547
     - 0.490
     - 0.434
     - 0.433
   * - ``scan_in[5]``
     - 0.251
     - 0.463
     - 0.408
     - 0.352
     - 0.351
   * - ``scan_in[6]``
     - 0.538
     - 0.762
     - 0.707
     - 0.651
     - 0.651
   * - ``scan_in[7]``
     - 0.262
     - 0.453
     - 0.394
     - 0.338
     - 0.337
   * - ``scan_in[8]``
     - 0.322
     - 0.521
     - 0.467
     - 0.411
     - 0.411

The "at the model's earliest sink" column is the one before it less
0.056 ns, the gap between the two SRAM clock pins named below, and was not
timed separately. Three differences make up the whole gap:

* OCV. The ECO times with sign-off's 5% derates: the launch clock path to
  the reference pin and the data path early, the capture register's clock
  path late. OpenSTA takes no reconvergence credit for a
  ``-reference_pin`` launch, so the trunk that both clock paths share is
  derated both ways. ``write_timing_model`` leaves the derates out: the
  slow shift model came out the same with ``unset_timing_derate`` as
  without it. This costs the ECO's basis 0.19 to 0.23 ns at slow.
* Port driver. The flow's SDC gives every input a ``sg13g2_buf_4`` driving
  cell, and the views are written without it, as ``write_timing_model``
  adds the clock port's driver to every arc. On the clock port the driver
  delays launch and capture alike. On the scan input it adds to the data
  path, which gives the ECO's basis 0.05 to 0.06 ns back at slow.
* Reference pin. The ECO picks its pin by the earliest arrival over both
  corners, which is the fast corner's: lane 0's odd bank, ``A_CLK``. At
  slow, lane 1's even bank is 0.056 ns earlier (1.280 against 1.336 ns
  without derates or driver), and that is the model's minimum clock tree
  path. This makes the ECO's basis 0.056 ns later than the model's at slow.

At the fast corner the reference pin is the model's earliest sink as well.
The ECO's basis reads 0.034 to 0.195 ns there, 0.057 to 0.071 ns below
``check-views``, and without OCV and without the driver it equals
``check-views`` at every input (0.091 to 0.265 ns). The ECO therefore over-delays
the inputs mainly by sign-off's own OCV, which the models do not carry.
Two points follow for the chip, and stand in the integration notes and the
README: the timing models hold no OCV, and at slow the ECO's launch is
0.056 ns later than the earliest sink that the model gives. Nothing in the
layout changed for either.

3 Release Run (Run 18)
======================

Run 18 is ``make signoff`` on a fresh clone of commit 59fbccf into an
empty build folder, 81 minutes, 47 of them for the flow from synthesis to
GDS. The comment in ``flow/config.mk`` changed the file's content, so every
stage ran. The trim upsized the same 33 buffers, the tree took the same 718
hold buffers and the ECO the same 15, and every figure equals run 15's:

.. code-block:: text

   [INFO FLW-0963] latency trim: 33 buffers made sg13g2_buf_16
   [INFO FLW-0964] scan inputs held against g_lane[0].u_lane.u_bank_odd.u_sram.u_macro/A_CLK, 0.544 ns
   [INFO FLW-0963] 5_4_eco_after, slow corner: worst setup slack 0.413 ns, hold 0.134 ns
   --- density: pass
   SIGNOFF PARTIAL dbr_density (not signed off): 0 passed; open: drc; ...
   --- signoff: pass
   SIGNOFF PASS dbr: 31 passed; not applicable: frozen, levels, faults
   sign-off: 14 passed, 0 failed

The density run's only item was TM2.c, and its DRC took 9 minutes beside the
block's run, whose DRC took 26. Of the 91 figures in sign-off's report, only
the DRC count (1 on run 15's build, 0 here) and the RTL simulation's run
time differ from run 15's. The built LEF and the four Liberty models equal
the committed ones byte for byte.

.. list-table:: Run 18 against run 15 (sign-off, slow unless stated)
   :header-rows: 1

   * - figure
     - run 15 (release 1.1)
     - run 18 (release 1.1.1)
   * - verdict of ``signoff/dbr.toml``
     - SIGNOFF OPEN, TM2.c open
     - SIGNOFF PASS, 31 passed
   * - density run
     - inside the block's DRC
     - TM2.c only (TopMetal2 0.00% of 25%)
   * - DRC markers of the block's run
     - 1 (TM2.c)
     - 0
   * - setup slack
     - +0.413418 ns
     - +0.413418 ns
   * - hold slack, fast
     - +0.043552 ns
     - +0.043552 ns
   * - ``core_clk`` latest register
     - 2.198 ns
     - 2.198 ns
   * - power on the workload, typical
     - 59.163 mW
     - 59.163 mW
   * - IR drop, VSS
     - 0.063%
     - 0.063%
   * - ``make check-views``, worst scan input hold, slow and fast
     - +0.337 and +0.091 ns
     - +0.337 and +0.091 ns
   * - own steps of ``make signoff``
     - 13 of 13
     - 14 of 14 (the density run added)

``signoff run signoff/dbr.toml --release --out build/signoff/release`` on
run 18's build then passed, with ``rebuilt`` confirming the committed views
and ``record`` finding the figures of ``runs/signoff.csv``, which was
therefore not written again:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  drc          3 of 3 items passed, 518 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbr: 31 passed; not applicable: frozen, levels, faults

Continuous integration (``.ci/run`` with an empty HOME) passed its 10 steps
on a fresh clone of 59fbccf in 13 minutes, the new one reading
``signoff/dbr_density.toml`` with ``signoff validate``.

Not checked: the functional models with and without derates (they come from
the same command and were not written again); the tree's timing with the
fill in the extraction.
