.. ===========================================================================
.. design_review.rst : review findings and the runs that cover them
.. ===========================================================================

=================================================
Delay Resampler and Beam Combiner: Design Review
=================================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below held for the plan as first written, and the
plan and the specification were changed as shown. The last column names the
testbench run (``+test=NAME``) or the flow run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A stowed lane's evaluators and shadow registers stopped under the lane
       gate, so shadow writes were lost, swaps passed it by, and on re-enable
       it summed with a stale delay and phase.
     - Enable and weight are part of the shadow set and take effect at a
       swap. Shadow registers run on the ungated clock with write gates. Every
       lane loads at a swap, and a lane contributes zero until 1,024 strobes
       after its enable took effect (spec 7.3, 8.1).
     - ``stow``: stow and unstow across two swaps with shadow writes while
       off, bit-exact against the model
   * - R2
     - high
     - With the strobe taken from enabled lanes only, all lanes disabled
       stopped the counter and ``beam_valid``, and swaps landed late or
       never.
     - The strobe runs free every second cycle after reset, independent of
       the enables and the valids (spec 2.1).
     - ``idle``: full output rate with zeros, a swap and a counter read
       inside an all-disabled interval
   * - R3
     - medium
     - A weight or enable write between the I and Q cycles of one sample
       gave I and Q different weights, and a disabled lane stopped with
       samples in flight.
     - Weight and enable swap at a strobe and travel with the sample. The
       lane gate stays open after a disable until the pipeline drains. The
       swap's own output is the first affected (spec 7.1, 7.4, 8.3).
     - ``stow``: weight and enable changes at swaps checked on I and Q of
       the swap sample and its neighbours
   * - R4
     - medium
     - A reset of one domain could let the other complete a transfer that
       the reset logic no longer held.
     - Each domain sees the other's reset through a two-flop synchronizer
       and clears its half of the handshake. The outcome in each phase of a
       transfer is specified (interface 5).
     - ``resets``: each reset alone and together, in each phase of a
       transfer, and an access in the first cycle after each reset
   * - R5
     - medium
     - A swap armed after its time never matched and fired after the next
       epoch with stale coefficients.
     - An ordinary arm is accepted only if its time lies ahead of the
       counter; a late arm is refused with ``LATE_ARM`` (spec 8.2).
     - ``swaps``: arm in the past, arm far ahead, arm across an epoch
   * - R6
     - medium
     - The window needs x[p+2], so delays under two samples were clamped
       although an integer delay of 0 is required.
     - Output n is computed two strobes after sample n, inside the fixed
       latency. The delay runs from 0 to 1,020 samples (spec 5.1).
     - ``delay``: delays of 0, 0.25, 1,020 and one over it
   * - R7
     - medium
     - With three lanes, the half-load run keeps two of three lanes enabled
       and cannot meet the 60% ratio.
     - Four lanes are built, so the case does not arise.
     - power-ratio script on the four-lane netlist
   * - S1
     - high
     - With the strobe taken from any valid, a stowed antenna on the other
       phase took over the strobe and every enabled lane wrote zeros.
     - Disabled lanes' valids are ignored. The phase is acquired once from
       the enabled lanes when the first lane is enabled (spec 2.2).
     - ``phase``: off-cycle valids on a disabled lane change nothing; a lane
       enabled on the other phase gives one three-cycle gap
   * - S2
     - high
     - An asynchronous clear of the core's handshake by ``cfg_rst_n`` could
       cut a register write inside a clock gate's setup window and write a
       partial word.
     - The core sees ``cfg_rst_n`` only through a two-flop synchronizer and
       clears its half synchronously. Address, direction and write data are
       held in ``cfg_clk`` registers without reset (spec 10.1, 10.2).
     - ``resets``: ``cfg_rst_n`` in each phase of a write, read back whole
   * - S3
     - medium
     - No swap could be armed for a time after the next epoch, and an epoch
       left an ordinary armed swap to fire at a meaningless count.
     - An epoch arm waits for the next epoch without the late check. An
       epoch cancels an ordinary armed swap and sets ``EPOCH_CANCEL``
       (spec 8.2).
     - ``swaps``: epoch arm with T = 0, ordinary arm cancelled by an epoch
   * - S4
     - high
     - Neither the lane gate nor the bank gate opened for BIST, so the
       SRAMs saw no clock and every memory test failed.
     - The registered ``bist_en`` opens every lane gate, and the selected
       bank's gate opens for its BIST access (spec 11).
     - ``bist``: write and read all eight banks with every lane disabled
   * - S5
     - medium
     - Output n was computed at the strobe of sample n + 2, so a gap in the
       input delayed outputs past 32 cycles and stranded the last two.
     - The strobe runs every second cycle whether or not a valid arrives,
       and a missing sample is written as zero (spec 2.1, 9).
     - ``phase``: a gap of several samples in every lane, outputs at the
       fixed latency throughout
   * - S6
     - medium
     - 40-bit differences with no extra fraction bits made one LSB of second
       difference move the delay by about 154 samples over a 10 ms segment.
     - The longest segment is 2^17 samples and the error limit a quarter of
       the LSB of mu and of the table address, which gives 16 extra
       fraction bits: 56-bit value and first difference, 32-bit second
       difference (spec 4).
     - ``bounds``: every evaluator held just below a step of mu or of the
       phase index; ``random`` and ``workload``: long-run stepping bit-exact
       against the model

2 Window Reload Order
=====================

A reload must fetch x[p+1] and x[p+2] on its first strobe and the remaining
two taps on the second, since the other order needs two taps of one parity
after the next step of one. This is a rule of the window (spec 5.2) and is
covered by the ``delay`` run.

3 Change Request: Saturation Status
===================================

The plan for release 1.2 (``STATUS`` bit 20, made as an ECO on the routed
release 1.1.1) was reviewed before the patch and the ECO script were
written. The findings and what covers each are listed below. The sign-off
runs named in the last column are those of run 20, the release run of
release 1.2, and the ECO rounds of run 19 (run record of runs 19 and 20).
Release 1.2's patch series and its ``dbr_eco`` configurations are at commit
259a860, from which that release is rebuilt.

.. list-table:: Change request findings
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - Removing the old cones' cells by name left registers undriven, since
       ABC shares the ``STATUS`` write decode and the read-address decode
       between changed and unchanged registers.
     - The new cones are connected first, then start cells left with no
       load are removed, round by round, and counted from that sweep
       (``eco/eco.tcl``).
     - ``dbr_eco`` sign-off: structure, equiv and rtl; the swept cells in
       ``[frozen]`` and the run record
   * - E2
     - high
     - Clocked from a neighbour's net, the new flip-flops lost their
       enables, which synthesis had moved into clock gates.
     - Each new flip-flop is clocked by the gate that the patched netlist
       gives it, on a leaf of that gate with a load to spare, placed among
       that leaf's flip-flops and stitched after one of them.
     - ``dbr_eco`` equiv and rtl; gatesim of ``+test=saturation`` on the
       final netlist; scan shift through every chain of the ECO layout
   * - E3
     - medium
     - A flag held until the next output lost to a clearing write two cycles
       after a clipped sample, and could not be cleared once the input
       stopped.
     - The event is a one-cycle pulse in the ``beam_valid`` cycle of a
       clipped sample.
     - ``saturation``: clearing writes in the ``beam_valid`` cycle and in
       each of the three cycles after it, and a clear after the input stops
   * - E4
     - medium
     - Rerouting only the touched nets met the router's off-grid access jogs
       at SRAM pins and ports (DRT-1010).
     - Every net on an SRAM pin or a port is routed again from its guides,
       as in the release's own ECO stage.
     - The ECO's detailed route ends without error; ``nets_rerouted`` in the
       run record
   * - E5
     - low
     - A goal of cells added as counted from the patch fails once hold or
       antenna repair adds a cell.
     - The goal equals the cone cells, new flip-flops, and hold and antenna
       cells that the ECO script reports by name.
     - ``cells_added`` of the ``dbr_eco`` run against the ECO's cell report

4 Spare Cells and the New Layout
================================

The plan for release 1.3 (release 1.2's change in the source, 40 spare
clusters for metal-only changes, a fresh layout and a wider latency margin)
was reviewed before the spare step and the layout were made. The findings
and what covers each are listed below. The runs named in the last column
are run 24, whose layout the release's views and record were taken from,
and run 25, the release run (run record of runs 21 to 25).

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The all-layer ECO script sweeps every start cell left with no load
       and clears ``dont_touch`` on start cells. Every spare output is open,
       so its first run on the new layout would remove every combinational
       spare, and its own cells-removed count would still pass.
     - The sweep, the hold of start cells around repair and the choice of
       reset and scan-enable nets for a new flip-flop skip ``spare_c*``
       (``eco/eco.tcl``).
     - ``make eco-trial`` in run 25: the ECO on the release's routed
       database with a trial patch keeps all 720 spare cells, compared cell
       by cell from the database; ``make eco-trial-bad`` fails on a copy
       with one spare removed, one moved and one input retied
   * - S2
     - medium
     - With 48 clusters of two flip-flops the spares took 0.59 points of
       utilization, leaving about 0.06 points under the band's 54.5% for the
       new synthesis and repair.
     - 40 clusters of one flip-flop, 0.42 points in all.
     - ``make check-floorplan`` in run 25: 54.10% placed with spares,
       53.69% without, 9,580 um2 of spares
   * - S3
     - medium
     - Trimming the tree on the refitted wire estimate removes only the
       mean error and moved every spine tap, so 0.05 ns to spare was not
       assured.
     - The run 07 wire values are kept, the trim aims at 2.02 ns, and the
       ECO stage trims again on the extracted tree to 2.12 ns.
     - ``make check-clock`` on sign-off's parasitics: latest register at
       or before 2.15 ns at slow, SRAM lead 0.4 to 0.6 ns
   * - S4
     - low
     - Created before stitching, the spare scan flip-flops would stop the
       stitching script, and the chain rule that finds scan flip-flops by
       their scan pin would count them.
     - The clusters are made after stitching, and every scan-pin count
       skips ``spare_c*`` and says so.
     - ``make check-scan`` (every chain shifts exactly) and the chain rule
       of ``make check-floorplan`` on the release layout
   * - S5
     - low
     - A metal-only change can add no cell, but a rerouted net can break
       the antenna rule.
     - One ``sg13g2_antennanp`` per cluster, pin open.
     - ``make check-spares`` and ``runs/spare_map.tsv``: 40 diodes, every
       pin open

The review also noted that sign-off's fanout check counts a tie net's
loads, so each tie cell drives at most eight spare inputs. Sign-off's
electrical check passes with the 160 tie nets, and ``make check-spares``
holds each to eight loads.

5 Metal-Only Change: Lane-Idle Status
=====================================

The plan for release 1.4 (``STATUS`` bit 21 ``NO_LANE`` mapped onto release
1.3's spare cells, with every base layer and every mask from Via4 up kept)
was reviewed before the mapping script and the routing step were written.
Part of the review rests on the specification's stage delays and on how the
tree builder works, not on a timing run. The last column names run 26, the
trial layout on run 25's build from which the release's views and record
were taken, and run 27, the release run (run record of runs 26 and 27).

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - A flag flip-flop clocked by the spare clock gate, fed from the net
       that drives ``STATUS``'s gate, is clocked 0.4 to 0.7 ns ahead of
       the register file at slow, so hold fails on the read path and on
       the scan step out of it, and no buffer or lockup latch can be added.
       Fed from the gate's output instead, the flag would set only when
       another status event opens the gate.
     - The spare clock gate stays tied. The flip-flop hangs on a leaf of
       ``STATUS``'s own gate with a load to spare (``clktree_net_762``, 7
       loads), the set and clear terms are ORed into that gate's enable,
       its data is set OR (flag AND NOT clear), and it is stitched between
       ``status[2]`` and ``status[1]``, which are on the same leaf.
     - Sign-off's ``equiv`` of ``dbr_mo`` against the patched synthesis,
       its hold of both modes at fast, ``make mo-check-scan`` (every chain
       shifts exactly), the NO_LANE cases of ``+test=saturation`` in
       ``gatesim``, and the idle power of ``make mo-check-clock``
   * - M2
     - high
     - Keeping the ``spare_c*`` names, the project's scripts would drop the
       used spares: the scan-shift check cuts the chain at the flag, the
       chain rule counts 7,192 scan flip-flops but walks 7,193, the spare
       check fails on every used pin, and gate share and power leave the
       new cells out.
     - ``eco/no_lane_map.tcl`` writes the list of used spares, and every
       own script reads it (``SPARES_USED``): listed spares count as logic,
       unused ones must stay on their tie nets, and the spare map marks the
       used cells.
     - The own checks of ``make signoff`` on the changed layout, and ``make
       check-spares-used-bad``, which fails on a used spare left off the
       list
   * - M3
     - medium
     - The tree builder fills clock nets to the kit's eight loads, so a new
       sink on a full clock, reset or scan-enable net breaks the fanout
       limit, and no buffer can be added.
     - The mapping script reads each joined net's load count from the
       start and stops on any net that would pass eight. Every joined net
       had a load to spare, so the spare ``buf_4`` stayed unused.
     - Sign-off's ``electrical`` check of ``dbr_mo`` (fanout, slew,
       capacitance)
   * - M4
     - medium
     - Destroying and rerouting a touched net removes its old wiring on
       Metal5 and Via4, which ``[frozen]`` holds, and moves the clock at the
       other sinks of a touched clock net.
     - The mapping script lists each touched net's layers from the start.
       ``eco/mo_route.tcl`` keeps every piece of old wiring, cuts only the
       stubs to pins that left a net, and routes only the new branches, on
       Metal1 to Metal4, with every other net held as special wiring.
     - ``[frozen]`` layers of ``dbr_mo`` (Via4 and up), ``make mo-masks``
       (changed masks Metal1 to Metal4 and Via1 to Via3 only), and ``make
       mo-check-clock`` on the changed layout
   * - M5
     - medium
     - The start is a rebuild of release 1.3 and no GDS of release 1.3 is
       committed, so ``[frozen]`` and the mask list prove identity with a
       rebuild, not with the masks already made.
     - Per-layer fingerprints of release 1.3's GDS (run 25) are committed
       in ``eco/release_1_3_layers.tsv``, and ``make signoff`` compares the
       rebuilt start with them before the change is made.
     - ``make mo-start-check`` in run 27, and ``make mo-start-check-bad``,
       which fails on a copy with one Activ shape moved

The review found the bit's logic sound: the set term, the clear in the same
cycle, a read in the event's cycle, both resets and equivalence against the
patched synthesis. Using a spare only removes loads from its tie nets.

Two points came up while the change was made. Held Metal2 wiring of other
nets covers the Metal1 output pins of cluster 37's flip-flop, second NOR
and first inverter, and the router could not reach them without a short, so
those roles moved to cluster 36 and to the second inverter. The flip-flop
of cluster 36 lies about 85 um west of the leaf's other sinks, so its clock
branch is the longest of the leaf. ``core_rst_n`` clearing the bit cannot be
seen at the ports, since no lane is active after a reset and the bit sets
again in the first cycle; equivalence against the patched synthesis covers
the reset.

6 Metal-Only Change: Read Word Across a Core Reset
==================================================

A read that the core had performed could be acknowledged across a
``core_rst_n`` assertion with ``cfg_rdata`` = 0, because the core reset
cleared the read word under an acknowledge that the synchronizer still
carried. Release 1.5 takes the reset off the read word on release 1.4's
routed database. The cases below were worked through before the mapping
script was written. The last column names run 29, the trial layout from
which the release's views and record were taken, and run 30, the release
run (run record of runs 28 to 30).

.. list-table:: Release 1.5 findings
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - ``ID`` read with ``core_rst_n`` asserted 120 to 270 ns after
       ``cfg_req``: ``cfg_ack`` rises 5 to 80 ns into the reset with
       ``cfg_rdata`` = 0. In silicon the clear is not timed against the
       ``cfg_clk`` edge that takes the word, so a mix of old and cleared
       bits or a metastable port is also possible.
     - ``access_rdata`` has no reset. Its 32 flip-flops keep their cells,
       and their ``RESET_B`` pins take a constant 1 from spare cells whose
       inputs are tied low, twelve of them through the two reset buffers
       that drove only the word.
     - The reads across a core reset in ``+test=resets``, which fail on the
       copy without the RTL change (``make mo2-bench-unfixed``), in
       ``bench`` and ``gatesim`` of ``dbr_mo2``, and ``equiv`` against the
       patched synthesis
   * - R2
     - medium
     - Without a reset the read word is unknown from power-up until the
       first read, and an unknown that reached ``cfg_rdata`` would break
       the four-state reset simulation.
     - ``cfg_rdata`` takes the word only on a read's acknowledge, and the
       core loads the word before it raises that acknowledge, so no unknown
       passes the port.
     - ``make mo2-check-reset`` on the patched RTL and synthesis
   * - R3
     - medium
     - A read performed again after the reset could load the word while
       the configuration side still takes the word of the acknowledge from
       before the reset.
     - None needed. An acknowledge from before the reset reaches
       ``cfg_ack`` within three ``cfg_clk`` cycles (120 ns) of the
       assertion, while the core stays in reset for at least 160 ns and
       needs its request synchronizer after that, so the request is gone
       before the core can perform it again.
     - The sweep of ``+test=resets`` at the minimum reset length of 160 ns
   * - R4
     - low
     - A spare cell driving a constant 1 must stay within the kit's eight
       loads, and moving every pin of a reset net would leave its buffer
       without loads.
     - The mapping script gives each spare at most eight pins. Where every
       load of a reset net is a flip-flop of the word, the net keeps its
       pins and its buffer's input takes the constant instead.
     - Sign-off's ``electrical`` check of ``dbr_mo2``, and the mapping
       script's log

The request words that cross the other way (``hold_write``, ``hold_addr``
and ``hold_wdata``) already have no reset, and no other word crosses on the
handshake, so the read word is the only place of this fault.
