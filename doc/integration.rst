.. ===========================================================================
.. integration.rst : notes for the chip integrator
.. ===========================================================================

===============================================
Delay Resampler and Beam Combiner: Integration
===============================================

1 Block
=======

``dbr`` is one flat hard macro in IHP SG13G2. The per-antenna downconverters
connect on its west edge, the recording formatter on its east edge, and the
control port, clocks, resets, scan and BIST on its north edge. The port list
and register map are in the interface document.

2 Hand-off Views
================

``make views`` writes the views below under ``build/views/`` from the routed
database. The abstract and the two timing models are also kept in ``views/``
(``make views-commit`` copies them there), and sign-off confirms that a build
gives them again. The rest is built, never committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``dbr.gds``
     - final layout with the SRAM layouts merged and metal fill on Metal1 to
       TopMetal1 (datatype 22, in cell ``dbr_fill``)
   * - abstract
     - ``dbr.lef``
     - pins on their edges and layers, obstructions on Metal1 to Metal5 and
       TopMetal1 outside the pins, nothing on TopMetal2
   * - timing models
     - ``dbr_slow.lib``, ``dbr_fast.lib``
     - functional mode, setup and hold of each input against its clock,
       clock-to-output, pin capacitance, transition and capacitance limits,
       area and leakage
   * - netlist
     - ``dbr.v``
     - without fill cells, with the antenna diodes (the first lines say which)
   * - parasitics
     - ``dbr_slow.spef``, ``dbr_typ.spef``, ``dbr_fast.spef``
     - extracted from the routed database
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's sign-off constraints
   * - power reports
     - ``power_idle.rpt``, ``power_half.rpt``, ``power_workload.rpt``
     - by group and by lane at the typical corner, with slow-corner totals

Each timing model is written in an OpenROAD session with that one corner
loaded, because with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the top. The models are
written from the functional constraints without their driving cells and port
loads, so that the chip's own drivers and wires are not counted twice. The
parasitics are extracted with the kit's nominal rules, with capacitance scaled
by 1.12 at the slow corner and by 0.88 at the fast corner. ``make
check-views`` reads the abstract and both models with a wrapper that
instantiates the block, and holds their ports to the netlist and their pins
to the pin plan.

The fill is added to the signed-off layout, so the sign-off DRC does not see
it. On run 07's database the kit's KLayout rule tables for Metal1 to Metal5,
TopMetal1 and their fillers found no violation in the filled layout. The
kit's density rules, run on the block alone, leave Metal1 to Metal3 under
their 35% global minimum (29.8%, 20.8% and 25.9%), with 20 windows of
800 um on Metal2 and Metal3 under 25%. Metal4, Metal5 and TopMetal1 meet their
minimum.

The constraints use the sign-off command's ``at_mean_arrival``, which refers
the port delays to a register clock pin inside the block. ``scan_en`` and
``scan_mode`` are held at 0 in the functional mode, so the models give them no
arcs, and scan shift has no model.

3 Power
=======

The block's supply pins are vertical TopMetal1 straps, VDD and VSS, each
2.2 um wide and repeated every 50.4 um per net. The block draws nothing on
TopMetal2. The chip is expected to run horizontal TopMetal2 straps across the
block and connect them to the TopMetal1 pins where they cross. The static
IR-drop figure of the sign-off assumes a feed point at every such crossing
and nowhere else, with the chip's straps placed as in the table below. Their
heights count from the block's south edge.

.. list-table:: Chip TopMetal2 straps assumed for static IR drop
   :header-rows: 1

   * - net
     - first strap
     - pitch
   * - VDD
     - 50 um
     - 100 um
   * - VSS
     - 100 um
     - 100 um

Any TopMetal2 straps of the chip that run side by side over 50 um must keep
5 um between them where one is wider than 5 um (the kit's rule TM2.bR).

4 Clocks and Resets
===================

``core_clk`` (115 MHz) and ``cfg_clk`` (25 MHz) are asynchronous. Both enter
on the north edge. Each reset is asserted asynchronously and must stay low
for at least 160 ns with both clocks running. In scan shift both clocks run at
40 ns with ``scan_mode`` and ``scan_en`` at 1. ``bist_*`` must be held low in
functional operation.

5 Timing at the Ports
=====================

The block's budgets count from the mean clock arrival at its registers. The
samples and the combined output are registered at the west and east edges.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``ant_*``
     - 3.5 ns input delay
   * - ``epoch``
     - 4.3 ns input delay
   * - ``beam_*``
     - 3.5 ns output delay
   * - ``cfg_*``
     - 18 ns on ``cfg_clk``, in and out
   * - ``bist_*``
     - 3.5 ns on ``core_clk``

The sample latency is 23 core cycles from ``ant_*`` to ``beam_*`` plus the
programmed delay. The downstream delay model depends on this figure.
