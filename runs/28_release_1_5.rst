.. ===========================================================================
.. 28_release_1_5.rst : runs 28 to 30, release 1.5 in metal only
.. ===========================================================================

==============================================================
Runs 28 to 30: Release 1.5, Read Word Held Over a Core Reset
==============================================================

A read that the core had performed could be acknowledged across a
``core_rst_n`` assertion with ``cfg_rdata`` = 0. The core reset cleared the
read word ``access_rdata`` while the acknowledge of the read was still in
its synchronizer, and the configuration side then took the cleared word.
Release 1.5 takes the reset off the word on release 1.4's routed layout, by
rewiring spare cells. Run 28 rebuilt releases 1.3 and 1.4 from a fresh
clone. Run 29 is the trial on run 28's build, from which the views, the
``[frozen]`` goals and the sign-off record were committed. Run 30 is the
release run.

1 Run 28
========

The machine had been replaced, so no build was left. Run 28 was ``make
signoff`` on a fresh clone of e386fd4 (release 1.4's documents) into an
empty build folder. It ended with ``sign-off: 42 passed, 0 failed`` after
161 minutes, with other work beside it for most of that time.

.. list-table:: Sign-off of run 28
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/dbr.toml``
     - SIGNOFF PASS, 31 passed (lock among them)
   * - ``signoff/dbr_mo.toml``
     - SIGNOFF PASS, 32 passed
   * - both density runs, ``--only drc``
     - TM2.c only, listed

The rebuilt release 1.3 matched all 21 layer fingerprints of run 25's GDS.
The release 1.4 layout gave run 27's figures (setup +0.454 ns, hold +0.032
ns at the ECO stage's fast corner), and its per-layer fingerprints were
committed as ``eco/release_1_4_layers.tsv`` (``make mo2-fingerprints``).

2 Source and bench
==================

``eco/read_hold/0001`` removes the asynchronous reset of ``access_rdata``
in ``rtl/dbr_regs.v``. The word is loaded only when the core performs a
read, so it holds from the core's acknowledge until the configuration side
takes it. The request words that cross the other way already have no reset,
and no other word crosses on the handshake.

``0002`` adds two sweeps to ``+test=resets``. A read of ``ID`` and a read of
a lane register, written with a nonzero word before each read, meet
``core_rst_n`` asserted alone for 160 ns at 64 points, eight in each of the
eight ``cfg_clk`` cycles from the edge that first sees ``cfg_req``. ``ID``
must read its value on every acknowledge. The lane register must return the
written word when ``cfg_ack`` rises before or during the reset and 0 when it
rises after the release, since the read was then performed again on reset
values. Each sweep fails if no acknowledge rose in the reset or no read was
performed again.

.. list-table:: Outcomes of the sweeps with the change
   :header-rows: 1

   * - register
     - acknowledged before the reset
     - acknowledged in the reset
     - performed again
   * - ``ID``
     - 24
     - 18 (assertion in cycles 2 to 5)
     - 22 (cycles 0 to 3)
   * - lane register
     - 24
     - 16 (cycles 3 and 4)
     - 24 (cycles 0 to 2)

Without 0001 (``make mo2-bench-unfixed``) the bench fails::

    FAIL  bench        15 of 16 items passed, 61 s
            fail run/test=resets,cases=cases: BENCH FAIL: read across core reset
            asserted 102.5 ns after cfg_req: 00 reads 00000000 with an ack in the
            reset, expected 44425231 (8 errors), ...

The bench stops at eight errors. With the limit raised in a scratch copy,
34 of the 128 reads failed, every one acknowledged during the reset: 18 of
the ``ID`` reads (assertion 102.5 to 247.5 ns after ``cfg_req``) and 16 of
the lane register's (142.5 to 217.5 ns). With 0001, ``make mo2-bench``
passed the bench, coverage (99.91% of lines, 99.70% of branches) and
mutants (29 of 30 and 19 of 20, survivors 26 and 104 as before). The
mutant on the read word's load (110, ``dbr_regs.v`` line 240) was caught.

3 Mapping and routing
=====================

``eco/read_hold_map.tcl`` found the 32 flip-flops on ten reset nets. Two of
them, ``net11637`` (8 loads) and ``net11638`` (4 loads), drive only
flip-flops of the word, so their buffers ``fanout11638`` and
``fanout11639`` take the constant and the nets keep their wiring. The other
20 reset pins and the two buffer inputs move to four spares, with at most
eight loads each (specification, section 14.6).

The first routing used ``spare_c36_inv_a`` and ``spare_c39_inv_b`` and ended
with 6 router markers::

    Short          net:read_hold_one_36_0 net:g_lane[0].u_lane.out_g[5]    Metal2 (1594.94, 802.48)
    Short          net:read_hold_one_39_1 net:u_cfg_port.u_request_sync... Metal2 (1605.98, 1172.96)
    Short          net:read_hold_one_36_0 net:net11622                     Metal2 (1672.22, 977.24)
    Metal Spacing  net:read_hold_one_37_0 net:net11634                     Metal2 (1746.34, 1010.94)

The first two are the spares' Metal1 output pins under other nets' held
Metal2, as for three pins of cluster 37 in release 1.4. Other nets' Metal2
covers 0.87 of each of those pins. The mapping now measures that share for
every free candidate and skips those at 0.5 or more. It skipped 54 of them,
covered 0.50 to 1.01. The outputs routed in releases 1.4 and 1.5 (muxes
aside, which were not measured) are covered 0.54 or less.

The other two are at the reset pins of ``access_rdata[4]`` and
``access_rdata[31]``. The old reset net's Metal2 passes over the pin on its
way to other loads, so cutting the stub to the pin left it, and the new
net's via onto the pin shorted it or stood too close. The routing step now
also cuts a net's own Metal2 within 0.3 um (Metal2 spacing and a via's
enclosure) of a Metal1 pin that left it, when ``MO_ROUTE_CLEAR_UM`` is set,
and the pieces are joined again as branches. Release 1.4's routing leaves
it unset.

The second routing left one marker, a Min Area on a 0.2 x 0.715 um piece of
``net11622``'s old Metal2 (0.143 um2, against 0.144) that the cut had left
beside a via. The routing step now lengthens such a piece at both ends,
once, as it closes same-net notches, and the fresh-session check then found
0 router markers::

    mo_route: net11622: piece on Metal2 at (1683.360 977.967) lengthened to the minimum area
    mo_route: 0 router violations in (1594.5 752.6) to (1825.0 1206.3) um
    mo_route: 0 antenna violations after routing
    mo_route: 0 nets with an open, 0 with a floating piece, 0 changed apart from the touched nets' new wiring

Both changes of ``eco/mo_route.tcl`` change release 1.4's routing stage key,
so its routing ran again, twice, and gave the same database (``make
mo-layout``: inputs unchanged). The changed masks against release 1.4's GDS
(shape counts of release 1.4 and 1.5)::

    Metal1          8 0,2,22,25,29        3761176    3761181  changed, allowed
    Metal2         10 0,2,22,25,29        2921849    2921854  changed, allowed
    Via1           19 0                    942968     942973  changed, allowed
    Via2           29 0                    550848     550860  changed, allowed
    Metal3         30 0,2,22,25,29        1389585    1389654  changed, allowed
    Via3           49 0                    240415     240419  changed, allowed
    Metal4         50 0,2,22,25            179018     179024  changed, allowed

Every other layer of the GDS, Activ, GatPoly and Via4 to TopMetal1
included, is the same.

4 Own checks
============

The scan-shift check failed on the trial layout: ``scan_shift FAIL: chain 2
(length 791, arrival 791, 28 wrong)``. The check drops unused spare cells
from its simulated netlist, tie cells included, so the four spares' tied
inputs were undriven and the word's reset pins unknown in the simulation.
The tie cells now stay in the simulated copy, since a used spare can take a
constant from them. With that, every chain of releases 1.3, 1.4 and 1.5
shifts exactly, and the check's bad inputs (``make check-scan-bad``,
``check-spares-used-chain``) still fail as they must. The other own checks
passed on the first run: reset simulation (no unknown output in 401 cycles,
patched RTL and synthesis), gate share, floorplan rules, spare check (15 of
15 listed cells in use), TopMetal2, power ratios, clock targets, views and
LEF.

5 Figures
=========

The table compares release 1.5 (run 29) with release 1.4 (run 27, which run
28 gave again). The sign-off figures are the reports of
``signoff/dbr_mo2.toml`` and ``signoff/dbr_mo.toml``, the others come from
the project's own checks on the same layouts.

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.4, run 27
     - release 1.5, run 29
   * - setup slack, slow
     - +0.454 ns
     - +0.454 ns (same path)
   * - hold slack, fast and slow
     - +0.052 ns, +0.190 ns
     - +0.052 ns, +0.190 ns
   * - power, workload, typical
     - 59.16 mW
     - 59.16 mW
   * - standard-cell power at idle
     - 5.66 mW
     - 5.66 mW
   * - clock tree power, workload
     - 13.91 mW
     - 13.91 mW
   * - IR drop, worst rail
     - 0.065%
     - 0.065%
   * - idle and half load against full load
     - 10.3%, 54.9%
     - 10.3%, 54.9%
   * - flip-flops behind a clock gate
     - 95.8% (6,894 of 7,193)
     - 95.8% (6,894 of 7,193)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 33
     - 12 (every touched net, no other)
   * - spare cells used
     - 11 of 720
     - 15 of 720
   * - logic cells of the patched synthesis
     - 44,767
     - 44,683
   * - clock latency, slow
     - 1.676 to 2.114 ns
     - 1.676 to 2.114 ns
   * - SRAM lead, slow
     - 0.450 to 0.581 ns
     - 0.450 to 0.581 ns

The new nets are constant, so release 1.5 adds no timed path, and the reset
pins that left the reset nets take no recovery or removal check (timed
endpoints 44,644 in release 1.4, 44,580 in release 1.5). The Liberty
models moved by at most 0.0014 ns at slow and 0.0005 ns at fast
(``scan_out[6]``), and no pin capacitance changed. The LEF equals release
1.3's (``make mo2-compare-lef``).

Run 29's sign-off of ``signoff/dbr_mo2.toml`` gave SIGNOFF PASS with 31
passed and wrote the record (16 figures). ``signoff run --release`` on the
same build then passed with 32 passed, lock and record among them. Its
density run failed on TM2.c until the rule was listed for ``dbr_mo2_density``
in ``signoff/pending``, as for the two earlier layouts.

6 Run 30
========

Run 30 was ``make signoff`` on a fresh clone of commit 7abb1c3, with no
pull or checkout during the run. Its build folder held the ``flow`` and
``mo`` folders of run 28's build, the layout stages of releases 1.3 and 1.4,
whose inputs are the same. Every stage whose inputs' content differed ran
again: release 1.4's routing, since ``eco/mo_route.tcl`` had changed, which
gave run 28's database (``mo layout: inputs unchanged``), and every stage of
release 1.5. Every sign-off step ran. It took 114 minutes on the machine's
15 cores, with CI beside it for 17 of them, and ended with ``sign-off: 63
passed, 0 failed``: release 1.3's 19 steps, release 1.4's 23 and release
1.5's 21, the bench on the copy without the RTL change among them.

.. list-table:: Sign-off of run 30
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/dbr.toml``
     - SIGNOFF PASS, 31 passed
   * - ``signoff/dbr_mo.toml``
     - SIGNOFF PASS, 32 passed
   * - ``signoff/dbr_mo2.toml``
     - SIGNOFF PASS, 32 passed (frozen, goals, rebuilt, lock and record 18
       of 18 among them)
   * - the three density runs, ``--only drc``
     - TM2.c only, listed

The rebuilt release 1.4 matched all 21 layer fingerprints of
``eco/release_1_4_layers.tsv``. Release 1.5's filled GDS is byte for byte
run 29's, its LEF and Liberty models equal the committed ones, and the mask
list is run 29's. On the copy without 0001 the bench failed as it must::

    ERROR 294503.4 ns: read across core reset asserted 102.5 ns after cfg_req: 00 reads 00000000 with an ack in the reset, expected 44425231
    mo2-bench-unfixed: failed as expected

Not run for release 1.5: the mutant draws with other seeds, the fill's
effect on timing, and a timing run of the new nets, which are constant.
