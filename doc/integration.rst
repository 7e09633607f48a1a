.. ===========================================================================
.. integration.rst : notes for the chip integrator
.. ===========================================================================

===============================================
Delay Resampler and Beam Combiner: Integration
===============================================

1 Block
=======

``dbr`` is one flat hard macro in IHP SG13G2. It takes four antenna sample
streams on its west edge from the per-antenna downconverters and gives one
combined beam on its east edge to the recording formatter. The control port,
clocks, resets, scan and SRAM BIST enter on the north edge. The port list and
register map are in the interface document, and the function and its timing
in the specification.

Release 1.3 (section 13) is a new layout of the block, with release 1.2's
``STATUS`` bit 20 in the source and 40 spare-cell clusters for metal-only
changes (section 12). It is signed off on run 25, ``make signoff`` on a
fresh clone of commit 736394c into an empty build folder, which built the
layout, ran the sign-off and the project's own checks and built the
hand-off views of these notes, equal to those committed in ``views/``. The
kit's density rule TM2.c is the chip's part (section 2). Release 1.4
(section 14) adds ``STATUS`` bit 21 to that layout in metal only, from its
spare cells. It is signed off on run 27, ``make signoff`` on a fresh clone
of commit 893e0ae, which built release 1.3 again, checked it against
release 1.3's committed layer fingerprints, made the change and signed off
both layouts. Release 1.5 (section 15) keeps the control port's read word
through a core reset, in metal only on release 1.4's layout. It is signed
off on run 30, ``make signoff`` on a fresh clone of commit 7abb1c3, which
checked the rebuilt release 1.4 against its committed layer fingerprints,
made the change and signed off all three layouts. Release 1.2 (section
11, run 20, commit 259a860), release 1.1.1 (run 18, commit 59fbccf) and
release 1.0 (run 10, commit 096a05a) stay signed off and are rebuilt from
their commits. Every figure below names the run that made it.

2 Hand-off Views
================

``make views`` writes the views below under ``build/views/`` from the routed
database. The abstract and the four timing models are also kept in ``views/``
(``make views-commit`` copies them there), and sign-off confirms that a build
gives them again. The rest is built, never committed. Release 1.4's views
are written by ``make mo-views`` under ``build/mo/views/``, and its abstract
and models are kept in ``eco/views/``. Release 1.5's are written by ``make
mo2-views`` under ``build/mo2/views/`` and kept in ``eco/views_mo2/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``dbr.gds``
     - final layout with the SRAM layouts merged and density fill on Activ,
       GatPoly, Metal1 to Metal5 and TopMetal1 (datatype 22, in the top cell)
   * - abstract
     - ``dbr.lef``
     - pins on their edges and layers, obstructions on Metal1 to Metal5 and
       TopMetal1 outside the pins, nothing on TopMetal2
   * - timing models
     - ``dbr_slow.lib``, ``dbr_fast.lib``
     - functional mode, setup and hold of each input against its clock,
       clock-to-output, pin capacitance, transition and capacitance limits,
       area and leakage
   * - shift timing models
     - ``dbr_shift_slow.lib``, ``dbr_shift_fast.lib``
     - scan shift mode, with the same contents (section 8.2)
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
written from the constraints of their mode with the clock tree propagated and
without their driving cells and port loads, so that the chip's own drivers
and wires are not counted twice. Their arcs therefore count from the clock
pins and include the block's clock latency (section 5.2). They hold no OCV
derate. The block's constraints set 5% early and late, but
``write_timing_model`` leaves derates out, and the slow shift model came
out the same with and without them (run record of run 18). The chip must
apply its own derate to the block's arcs. ``make
check-views`` reads the abstract and the four models with a wrapper that
instantiates the block, and holds their ports to the netlist and their pins
to the pin plan. It also times the scan ports from each shift model
(section 8.2).

``make fill`` adds density fill to the final GDS, and sign-off's DRC reads
the filled file, so the chip receives the layout that was checked. The fill
is drawn on datatype 22 of each layer as plain shapes in the top cell
``dbr``. Activ and GatPoly fill keep 1.1 um from the outline of every cell
and SRAM, so that no device layer lies over a cell, and fill on Metal1 to
Metal4 keeps off the SRAMs. Each layer's fill keeps the distance in the
table below from the block's own shapes on that layer and from the block's
edge, so that shapes which the chip places against the edge see the same
distance. The extracted parasitics of sign-off and of the views do not
include the fill. Its effect on timing was measured once on the release's
layout (section 13).

The block's sign-off (``signoff/dbr.toml``) runs the kit's main and extra
DRC rules on the filled GDS, as for a hard macro. The kit's density rules
(sections 5.6 to 5.25 of the kit's layout rules) are a finished chip's: a
global minimum and maximum for each layer (AFil.g and AFil.g1, GFil.g, M1.j
and M1.k, Mn.j and Mn.k, TM1.c and TM1.d, TM2.c and TM2.d) and bounds on the
coverage of every 800 x 800 um window for Activ (AFil.g2 and AFil.g3) and
Metal1 to Metal5 (MnFil.h and MnFil.k). ``make signoff`` runs them on the
same file from ``signoff/dbr_density.toml``, which adds the kit's density
deck to the block's configuration. The table gives the global figures of
run 25's GDS from ``make fill``'s log. The deck found no marker other than
TM2.c in that run, so every window rule holds.

.. list-table:: Density of run 25's GDS with fill
   :header-rows: 1

   * - layer
     - fill keeps
     - global limits
     - global
   * - Activ
     - 1.1 um
     - 35 to 55%
     - 36.11%
   * - GatPoly
     - 1.1 um
     - 15% or more
     - 23.27%
   * - Metal1
     - 0.42 um
     - 35 to 60%
     - 45.10%
   * - Metal2
     - 0.5 um
     - 35 to 60%
     - 38.38%
   * - Metal3
     - 0.5 um
     - 35 to 60%
     - 38.47%
   * - Metal4
     - 0.8 um
     - 35 to 60%
     - 39.33%
   * - Metal5
     - 0.8 um
     - 35 to 60%
     - 42.60%
   * - TopMetal1
     - 3.0 um
     - 25 to 70%
     - 32.13%
   * - TopMetal2
     - no fill
     - 25 to 70%
     - 0.00%

TopMetal2 belongs to the chip, so the block alone breaks TM2.c, the global
minimum of 25% on TopMetal2, with none over its 2,362,462 um2. The density
configuration lists the rule as the chip's part. The chip must bring
TopMetal2 to at least 25% of its whole die with its straps and TopMetal2
fill. Over the block the straps of section 7.2 cover 24 times their width
in every 1,254.96 um of height, so straps of 13.1 um or wider give the
block's area 25% without fill.

The packaged ``func.sdc`` and ``shift.sdc`` are the project's constraints
resolved into plain SDC on the final layout at the slow corner
(``flow/views_sdc.tcl``). Their port delays refer to a register clock pin
inside the block near the mean clock arrival (``-reference_pin``), as
sign-off times them. ``scan_en`` and ``scan_mode`` are held at 0 in the
functional mode and at 1 in the shift mode, so no model gives them arcs.

The parasitics are extracted with the kit's nominal rules, with capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner. The power
reports are those of the testbench's idle, half-load and full-load runs at
the typical corner, and sign-off's report by instance.

3 Figures of Run 25
===================

The figures below are those of run 25, the release run of release 1.3.
They are stated once here, and later sections refer to them. "Sign-off"
means the report of ``signoff run`` on run 25's build. The clock arrivals at
the registers come from ``make clock-tree`` on sign-off's parasitics, and
the port registers' mean is sign-off's, with ``sg13g2_buf_4`` driving the
clock pin.

.. list-table:: Layout figures of run 25
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 1,882.50 x 1,254.96 um
     - LEF
   * - supply pins
     - 37 VDD and 37 VSS TopMetal1 straps (section 7.1)
     - LEF
   * - static IR drop inside the block, typical corner
     - VDD 0.739 mV (0.062%), VSS 0.777 mV (0.065%)
     - sign-off
   * - share of the 3% budget that the block uses
     - VDD 2.1%, VSS 2.2%
     - from the drop
   * - left to the chip, from its supply to the feed points
     - VDD 2.94% (35.3 mV), VSS 2.94% (35.2 mV), at 1.2 V
     - from the drop
   * - power on the testbench's workload, typical corner
     - 59.2 mW, of which 4.7 mW in the SRAMs
     - sign-off
   * - ``core_clk`` arrival at the registers, from the pin
     - mean 1.935 ns, 1.676 to 2.114 ns slow; mean 0.742 ns, 0.632 to
       0.832 ns fast
     - ``make clock-tree``
   * - ``core_clk`` mean arrival at the port registers, sg13g2_buf_4 at the pin
     - 1.841 ns slow, 1.169 ns typical, 0.781 ns fast
     - sign-off
   * - ``core_clk`` clock tree path in the Liberty, min to max
     - 1.11 to 1.91 ns slow, 0.49 to 0.84 ns fast
     - Liberty (``make check-views``)
   * - longest input hold at the pin in the slow Liberty
     - 1.42 ns (``ant_q[10]``)
     - Liberty
   * - ``cfg_clk`` arrival at the registers, from the pin
     - mean 0.802 ns slow, 0.299 ns fast
     - ``make clock-tree``
   * - ``cfg_clk`` mean arrival at the port registers, sg13g2_buf_4 at the pin
     - 0.763 ns slow, 0.477 ns typical, 0.315 ns fast
     - sign-off
   * - port registers' clock, furthest from the mean
     - ``core_clk`` 0.173 ns, ``cfg_clk`` 0.415 ns, slow
     - sign-off
   * - setup slack, functional, slow
     - +0.454 ns
     - sign-off
   * - hold slack, both modes
     - +0.052 ns fast, +0.190 ns slow
     - sign-off
   * - slew, slow
     - no pin over its limit, worst SRAM input 0.562 ns against 0.595 ns
       (``A_BIST_MEN`` of lane 1's odd bank)
     - sign-off

Release 1.2 (run 20) and release 1.1.1 (run 18) put the ``core_clk``
registers 1.629 to 2.194 and 1.629 to 2.198 ns from the pin at slow.
Release 1.0 (run 10) put the ``core_clk`` registers 3.227 to 3.967 ns from
the pin at the slow corner and 1.210 to 1.502 ns at the fast corner, with a
Liberty clock tree path of 2.67 to 3.51 ns slow.

4 Pins
======

Every signal pin is on the die edge, on Metal3 (0.72 x 0.20 um) on the west
and east edges and on Metal4 (0.20 x 0.72 um) on the north edge. The south
edge has no pin. The table below gives the groups in order along each edge,
read from run 10's LEF, with positions from the die's south-west corner. The
LEF holds each pin's coordinates.

.. list-table:: Pin groups by edge (run 10's LEF)
   :header-rows: 1

   * - edge, layer
     - pins
     - position (um)
   * - west, Metal3
     - lane 3: ``ant_i``, ``ant_q`` [31:24], ``ant_valid[3]``
     - y 59.22 to 86.10
   * - west, Metal3
     - lane 2: [23:16], ``ant_valid[2]``
     - y 365.40 to 392.28
   * - west, Metal3
     - ``epoch``
     - y 664.86
   * - west, Metal3
     - lane 1: [15:8], ``ant_valid[1]``
     - y 671.58 to 698.46
   * - west, Metal3
     - lane 0: [7:0], ``ant_valid[0]``
     - y 977.76 to 1,004.64
   * - east, Metal3
     - ``beam_q``, ``beam_i``, ``beam_valid``
     - y 600.60 to 654.36
   * - north, Metal4
     - ``bist_dout``, ``bist_din``, ``bist_bm``, ``bist_addr``,
       ``bist_bank``, ``bist_en``, ``bist_wen``, ``bist_ren``
     - x 1,040.16 to 1,337.76
   * - north, Metal4
     - ``scan_en``, ``scan_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - x 1,342.56 to 1,443.36
   * - north, Metal4
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - x 1,448.16 to 1,462.56
   * - north, Metal4
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_rdata``
     - x 1,467.36 to 1,822.56

The abstract obstructs Metal1 to TopMetal1 over the whole block and leaves
only a clearance around each pin on its own layer. The chip may route over the
block on TopMetal2 only, which the block leaves empty.

5 Clocks and Resets
===================

5.1 Clocks
----------

The block has two clocks, and the chip must supply both.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - relation
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``cfg_clk``
   * - ``cfg_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``core_clk``

The block was signed off with 0.26 ns of setup and 0.05 ns of hold
uncertainty on both clocks and 5% on-chip variation, so the chip's clock
jitter and the skew that its tree leaves at the block's pins must stay within
them.

5.2 Clock latency
-----------------

The port budgets of section 6 count from the mean arrival of the clock at
the block's own registers, not from its clock pin. The clock reaches those
registers through the block's tree, whose latency from the pin is given in
section 3. The chip's tree must therefore deliver ``core_clk`` and
``cfg_clk`` to the block's pins earlier than to the registers of the
downconverters, the formatter and the control master, by the block's latency
from the pin at each corner. A chip tree that balances the pin as a sink
with the Liberty's clock tree path does this. Without that lead, each port
sees the whole latency as skew, and the Liberty asks the inputs to hold for
most of it after the clock edge at the pin (section 3).

For run 25 the lead is 1.841 ns at the slow corner, 1.169 ns at typical and
0.781 ns at the fast corner for ``core_clk`` (the port registers' mean with
``sg13g2_buf_4`` at the pin), and 0.763, 0.477 and 0.315 ns for
``cfg_clk``. The designed tree of release 1.1 nearly halved the ``core_clk``
lead that release 1.0 needed (3.458 ns slow), so 5% of on-chip variation now
acts on under 2 ns. The tree is described in the specification, section 13.2.

5.3 Resets
----------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer on its own clock, which ``scan_mode`` bypasses.
The resets may be asserted and released in either order, alone or together.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``core_rst_n``
     - 160 ns with both clocks running
     - clears every core register but the port's read word. The sample and
       BIST inputs are ignored, ``beam_valid`` is low and ``beam_i``,
       ``beam_q`` and ``bist_dout`` are zero. The control port holds a new
       request until the core is out of reset. An acknowledge for an access
       performed just before the reset can still rise within three
       ``cfg_clk`` cycles, and from release 1.5 a read then returns the word
       that it read.
   * - ``cfg_rst_n``
     - 160 ns with both clocks running
     - clears the ``cfg_clk`` half of the control port, and ``cfg_ack`` and
       ``cfg_rdata`` go low at once. The core keeps running with its registers
       unchanged, and no register is written by a partial transfer.

The minimum length is four ``cfg_clk`` periods, which covers both
synchronizers and the handshake. After ``core_rst_n`` every lane is disabled,
so ``beam_valid`` runs every second cycle with zero samples until the lanes
are programmed and swapped in. The outcome of each reset in each phase of a
transfer is in the interface document, section 5.

6 Timing at the Ports
=====================

6.1 Functional mode
-------------------

The budgets below are the time outside the block, counted from the mean clock
arrival at the block's registers (section 5.2). Every input may change at
that arrival (minimum delay 0). The constraints put a sg13g2_buf_4 on every
input and 20 fF on every port, and the Liberty covers other loads.

.. list-table:: Functional port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``ant_i``, ``ant_q``, ``ant_valid``
     - ``core_clk``
     - 3.5 ns input delay
   * - ``epoch``
     - ``core_clk``
     - 4.3 ns input delay
   * - ``beam_i``, ``beam_q``, ``beam_valid``
     - ``core_clk``
     - 3.5 ns output delay
   * - ``bist_*``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk``
     - 3.5 ns input or output delay
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``cfg_clk``
     - 3.5 ns input or output delay
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 18 ns input or output delay
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 8.695 ns from the pin to the first register, no hold

Every input is registered at its edge and every output leaves a register. In
the functional mode ``scan_mode``, ``scan_en`` and ``bist_en`` must be held
at 0. While ``bist_en`` is 0 the other BIST inputs are ignored.

6.2 Samples
-----------

The four downconverters must present their samples in one common phase, one
valid sample every second core cycle. Output n leaves on ``beam_*`` 23 core
cycles after sample n was presented, plus the programmed delay
(specification, sections 2 and 9).

6.3 Scan shift mode
-------------------

In the shift mode every port has a budget of 18 ns on its clock. Chain 9,
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack`` and
``cfg_rdata`` count on ``cfg_clk``, and every other port on ``core_clk``.
The shift models give the arcs of this mode (section 8.2).

7 Power Grid
============

7.1 Supply pins
---------------

The block has one supply pair, VDD and VSS. VDD is 1.2 V nominal (1.08 to
1.32 V at the corners) and also feeds the SRAMs' array supply. The pins are
vertical TopMetal1 straps, 2.2 um wide, that run the height of the core. VDD
straps are centred at x = 47.88 + 50.4 k um and VSS straps at x = 22.68 +
50.4 k um, so the nets alternate every 25.2 um. The block draws nothing on
TopMetal2.

7.2 Chip straps and feed points
-------------------------------

The chip runs horizontal TopMetal2 straps across the block and joins them to
the TopMetal1 pins with TopVia2 wherever they cross. The block's IR-drop
figure assumes the straps below, with a feed point at every crossing and
nowhere else (444 for each net). The heights count from the block's south
edge.

.. list-table:: Chip TopMetal2 straps assumed for static IR drop
   :header-rows: 1

   * - net
     - first strap
     - pitch
     - straps over the block
   * - VDD
     - 50 um
     - 100 um
     - 12 (50 to 1,150 um)
   * - VSS
     - 100 um
     - 100 um
     - 12 (100 to 1,200 um)

The feed points are ideal sources in the analysis, so the drop in the chip's
straps and vias is the chip's.

7.3 IR-drop budget
------------------

The requirements allow a static drop of 3% per rail. Drops add from the
chip's supply down to the block's cells, so the 3% is shared between the chip
and the block. The chip may use what the block's own drop leaves, from its
supply to the feed points, and section 3 gives both shares for run 25. Note
that the block's sign-off compared its drop with the whole 3%.

7.4 Strap width and spacing
---------------------------

Adjacent VDD and VSS straps of the chip are 50 um apart, centre to centre, and
run side by side across the whole block. The kit's rule TM2.bR asks for 5 um
between TopMetal2 lines where one is wider than 5 um and they run side by
side for more than 50 um. The straps must therefore be at most 45 um wide,
and at least 2 um wide (TM2.a). Straps of up to 30 um keep a gap of 20 um or
more and stay below the width at which the kit's maximal rule deck asks for
slits in TopMetal2. Any other TopMetal2 line of the chip that runs beside a
strap for more than 50 um needs the same 5 um. The rule must be measured on
the chip's layout, since the block holds nothing on TopMetal2.

8 Scan
======

8.1 Chains
----------

Full scan uses mux-D scan flip-flops in ten chains, stitched after global
placement. Chains 0 to 8 hold the ``core_clk`` registers and chain 9 the
``cfg_clk`` registers, so no chain mixes clocks. The chains walk the clock
branches, the flip-flops behind one clock gate or on the root, one branch at
a time and in order of location. The branches follow each other west to east
and back across the lane bands, starting at the north-west corner of the
core, and chains 0 to 8 take equal shares of that order. Every chain enters
and leaves through its own pins on the north edge.

A shift step from one branch to the next passes a lockup latch
(``sg13g2_dllrq_1`` with its reset tied inactive), clocked by the launching
branch and placed beside the launching flip-flop. The latch is open while
that clock is low, so it passes the bit on half a period after its launch and
the next branch captures it at the following rising edge. At the 40 ns shift
period the step therefore holds for up to 20 ns of skew between the two
branches. The latches add no shift cycle, and each chain is exactly as long as
its number of flip-flops. The table gives the chains of release 1.3 (run
25), whose flip-flops sit on 201 clock branches joined by 200 lockup
latches.

.. list-table:: Scan chains (run 25)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - ports
   * - 0 to 8
     - ``core_clk``
     - 789 (chains 0 and 4) or 790 (the others)
     - ``scan_in[k]``, ``scan_out[k]``
   * - 9
     - ``cfg_clk``
     - 84
     - ``scan_in[9]``, ``scan_out[9]``

The 7,192 functional flip-flops are all on a chain. The 40 spare
flip-flops (section 12) are on none. Release 1.4 stitches one of them,
``spare_c36_dff``, into chain 2, which is then 791 long (section 14). The lengths and the latch count are
those of the flow's log (FLW 923 and FLW 926), and ``make check-scan``
shifts every chain exactly its length on the final netlist.

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks at up to
25 MHz. ``scan_mode`` forces every clock gate on, bypasses the reset
synchronizers, so that the resets act directly, and disables every SRAM
(memory enable and BIST enable low). ``scan_en`` selects the scan input of
every flip-flop. ``scan_in`` and ``scan_out`` pass through a buffer at their
pins. No scan-chain order file is written, and the order must be traced from
the netlist (``dbr.v``), through the lockup latches (``scan_lockup_*``).

8.2 Shift Timing Models
-----------------------

The chip times its scan ports in the shift mode from ``dbr_shift_slow.lib``
and ``dbr_shift_fast.lib``. They are written like the functional models
(section 2), each in an OpenROAD session of its own with one corner loaded,
from the block's shift constraints (``scan_mode`` and ``scan_en`` at 1, both
clocks at 40 ns) and on the parasitics that the functional session of the
same corner extracted. The library is named after the mode and the corner
(``dbr_shift_slow`` and ``dbr_shift_fast``, against ``dbr_slow`` and
``dbr_fast``), and the cell is ``dbr`` in all four models, so that the
chip's netlist links to any of them unchanged.

A timing session of the chip must read exactly one of the four models, the
one of its mode and corner. Given several libraries that hold ``dbr``,
OpenSTA 3.1 links the instance to the first one read but takes its arcs from
the last one, without a warning. Note also that with ideal clocks OpenSTA
moves the clock edge at the block's pin earlier by the model's clock tree
path (``macro clock tree delay`` in its reports), as if the chip's tree were
already balanced to the block's registers. Once the clocks are propagated,
the arcs count from the pin.

The chip's shift constraints hold ``scan_mode`` and ``scan_en`` at 1 and run
both clocks at 40 ns (25 MHz). ``scan_in[k]`` and ``scan_out[k]`` belong to
``core_clk`` for chains 0 to 8 and to ``cfg_clk`` for chain 9, with 18 ns
outside the block (section 6.3). The other ports carry no shift data. Their
arcs in the shift models agree with the functional ones within 0.2 ps,
except at the resets. Because ``scan_mode`` bypasses the reset
synchronizers, ``core_rst_n`` and ``cfg_rst_n`` reach the flip-flops
directly. The setup of ``core_rst_n`` at the pin is therefore 3.435 ns at
slow and 1.117 ns at fast, against -1.292 ns and -0.585 ns in the functional
models.

The table gives the scan port figures of the shift models that
``make views-models`` built from run 25's final database, which are the
models committed in ``views/``. Setup and hold are the largest values in
each arc's tables, and clock-to-output spans the tables' slews and loads.

.. list-table:: Scan ports in the shift models (run 25's layout)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``core_clk`` clock tree path, min to max
     - 1.113 to 1.913 ns
     - 0.490 to 0.840 ns
   * - ``cfg_clk`` clock tree path, min to max
     - 0.208 to 0.706 ns
     - 0.094 to 0.303 ns
   * - ``scan_in[8:0]`` setup, largest
     - -0.078 ns (``scan_in[5]``)
     - -0.089 ns (``scan_in[5]``)
   * - ``scan_in[8:0]`` hold, largest
     - 0.761 ns (``scan_in[1]``)
     - 0.297 ns (``scan_in[1]``)
   * - ``scan_in[9]`` setup and hold
     - 0.407 ns and -0.284 ns
     - 0.144 ns and -0.104 ns
   * - ``scan_out[8:0]`` clock-to-output
     - 2.38 to 4.64 ns
     - 0.95 to 1.95 ns
   * - ``scan_out[9]`` clock-to-output
     - 1.67 to 2.99 ns
     - 0.67 to 1.20 ns
   * - worst setup slack in ``make check-views``
     - +19.534 ns (``scan_out[8]``)
     - +20.801 ns (``scan_out[8]``)
   * - worst hold slack in ``make check-views``
     - +0.360 ns (``scan_in[1]``)
     - +0.079 ns (``scan_out[1]``)

The check takes the chip's scan registers anywhere within the block's clock
tree path, whose minimum is the SRAM clock pins, which lead the registers.
The block's ECO therefore repairs the hold of ``scan_in[8:0]`` against a
launch at the earliest SRAM clock pin rather than at the port registers'
mean arrival. On run 13, built before that, the check failed at
``scan_in[2]``, ``scan_in[3]`` and ``scan_in[6]`` by up to 0.094 ns.

The ECO reads these inputs 0.075 to 0.118 ns worse at slow than the shift
models give them, and 0.057 to 0.071 ns worse at fast (run 15, traced in
the run record of run 18, and not traced again for run 25). The ECO times with sign-off's 5% OCV, which
the models do not hold, and takes the scan inputs' ``sg13g2_buf_4``
driver, which the models leave out. Its reference is the SRAM clock pin
that the clock reaches first at the fast corner. At slow another SRAM
clock pin is 0.056 ns earlier, and the model's minimum clock tree path is
that pin.

``make check-views`` times every scan port from each shift model in an
OpenSTA session of its own, with the constraints above, 0.26 ns of setup and
0.05 ns of hold uncertainty and 20 fF on the outputs. Its clocks are
propagated from the block's pins, and the chip's port registers are clocked
anywhere from the minimum to the maximum clock tree path after the pin
(section 5.2), each check taking the worse end. It fails on a library that
is not named as a shift model, on a port without a setup or a hold check, on
a port timed on the other clock and on a negative slack. ``make
check-views-bad`` shows each of these faults on a copy of the slow model.

9 Memory BIST
=============

The ``bist_*`` port gives a BIST controller on the chip direct access to the
eight SRAM banks. The block holds no controller, no pattern generator and no
comparator.

9.1 Access
----------

A request is presented in one core cycle and is registered at the north edge.
Requests may follow each other in every cycle.

.. list-table:: BIST request fields
   :header-rows: 1

   * - port
     - meaning
   * - ``bist_en``
     - BIST owns the banks while 1
   * - ``bist_bank``
     - lane in [2:1], odd bank when [0] is 1
   * - ``bist_addr``
     - word address, 0 to 511
   * - ``bist_wen``, ``bist_din``, ``bist_bm``
     - write ``bist_din`` to the bits where ``bist_bm`` is 1
   * - ``bist_ren``
     - read, with the word on ``bist_dout`` in cycle c + 6

A request in cycle c returns its read word on ``bist_dout`` in cycle c + 6,
and ``bist_dout`` holds it until the next read returns. A request with both
``bist_wen`` and ``bist_ren`` returns the stored word after the masked write
(``bist_din`` where ``bist_bm`` is 1, the old bits elsewhere). The BIST ports are
timed in the functional mode at 115 MHz with the budgets of section 6.1, so
BIST may run at any core clock up to 115 MHz.

9.2 Procedure
-------------

1. Release ``core_rst_n`` with ``core_clk`` running and ``scan_mode`` at 0.
   The lanes may be enabled or disabled, since BIST opens their clock gates.
2. Raise ``bist_en``. It may rise with the first request.
3. Present the requests of the controller's algorithm and compare
   ``bist_dout`` six cycles after each read.
4. Lower ``bist_en``.

While BIST is enabled, and for 1,024 strobes (about 17.8 us) after it ends,
every lane contributes zero to the beam and its tap window is emptied,
because BIST writes overwrite the delay history. Functional reads and
writes that meet BIST are lost.

10 SRAM Models
==============

The eight banks are the kit's RM_IHPSG13_1P_512x16_c2_bm_bist. Its Liberty
models are characterized at three conditions, and the fast one is colder than
the standard cells' fast corner.

.. list-table:: Corners and models
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM model
     - used for
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup sign-off, ``dbr_slow.lib``, ``dbr_shift_slow.lib``
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - synthesis, power, IR drop, clock slew
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold sign-off, ``dbr_fast.lib``, ``dbr_shift_fast.lib``

The kit has no SRAM model at -40 C, so the fast corner pairs the cells with
the -55 C model. That model is expected to read faster than the SRAM would
at -40 C, which would make hold from the SRAM outputs pessimistic. Neither
this nor the SRAM's own setup and hold requirements at -40 C were checked.

11 Release 1.2
==============

Release 1.2 adds ``STATUS`` bit 20, ``SATURATED``, set by an output sample
whose I or Q the combiner limited (interface, sections 3 and 4). No port,
pin, clock, latency, throughput or register address changed. The chip's
software must clear the bit like the other status bits, and can lower the
lane weights when it is set.

The change was made as an ECO on release 1.1.1's routed layout, which holds
no spare cells, so it is an all-layer ECO. The chip must take the complete
new GDS, since base layers changed too. Every start cell kept its place. The
ECO added 110 logic cells, three scan flip-flops and 15 antenna diodes,
removed 22 cells that the new logic left without a load, and routed 1,161
nets again (those whose pins changed, and every net on an SRAM pin or a
port). Sign-off's comparison with release 1.1.1 finds 430 nets with other
wiring in run 20, since the detailed router also moved wires of
neighbouring nets.
TopMetal1, the power grid on it and everything above Metal5 are unchanged.
Two new flip-flops went into chain 2 of section 8.1 and one into chain 6,
which are now 792 and 791 long, and no lockup latch was added. The shift models
follow the new lengths.

The views of release 1.2 are committed in ``eco/views/`` at commit
259a860, from which release 1.2 is rebuilt. The LEF equals release 1.1.1's
below its first line.
The table compares the committed Liberty models with release 1.1.1's.
Timing moved only where a port's net was routed again.

.. list-table:: Liberty of release 1.2 against release 1.1.1
   :header-rows: 1

   * - model
     - largest change of an arc
     - largest change of a pin capacitance
   * - ``dbr_slow.lib``
     - 0.022 ns (``cfg_addr[1]`` setup and hold)
     - +0.026 pF (``ant_q[11]``, 0.057 pF)
   * - ``dbr_fast.lib``
     - 0.006 ns (``cfg_addr[1]``)
     - +0.020 pF (``ant_q[11]``)
   * - ``dbr_shift_slow.lib``
     - 0.029 ns (``core_rst_n`` setup)
     - as ``dbr_slow.lib``
   * - ``dbr_shift_fast.lib``
     - 0.008 ns (``core_rst_n`` setup)
     - as ``dbr_fast.lib``

``beam_valid``'s clock-to-output moved by 0.011 ns. The table compares the
models of run 19's fifth ECO round, which run 20 built again to the byte
(sign-off's ``rebuilt``). The figures of
release 1.2 are in the run record of runs 19 and 20: setup +0.410 ns, hold
+0.044 ns, 59.19 mW, latest register 2.194 ns at slow.

12 Spare Cells
==============

The layout holds 40 clusters of spare cells for the next small functional
change, which can then be made on the metal layers alone. Each cluster
``spare_cNN`` is a fixed block of two rows about 34 um wide with 18 cells,
listed in the table below. ``runs/spare_map.tsv`` gives every spare cell's
cluster, master, place, orientation and nets, and whether a metal-only change
uses it, and ``runs/spare_layout.png`` shows the clusters numbered on the
layout.

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - cells
     - use
   * - one ``sg13g2_sdfrbp_1``
     - a register, with scan input and asynchronous reset
   * - one ``sg13g2_slgcp_1``
     - a clock gate with test enable
   * - two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and
       ``sg13g2_inv_1``, one each of ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
       ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``
     - logic
   * - one ``sg13g2_buf_4``
     - a buffer for a long or heavy rerouted net
   * - one ``sg13g2_antennanp``
     - antenna repair of a rerouted net
   * - four ``sg13g2_tielo``
     - tie-low nets ``spare_cNN_lo_a`` to ``_lo_d``

Every input of a spare cell is on one of its cluster's tie-low nets, at
most eight to a net, and every output and the diode's pin are open. A spare
flip-flop is held in reset with its output low, and a spare clock gate's
output stays low, so the spares draw only leakage (about 0.1 uW in all at
the typical corner). They are on no scan chain and no clock net.

Each lane band holds eight clusters, four along the bank channel at its
mid-height from the channel's west end to the east end of the lane's logic
and four a quarter band below the band's top across the lane logic. Eight
more sit among the register file, control port and combiner at the east
end of bands 0 to 2. No lane register is further than about 215 um from a
cluster.

A metal-only change takes a spare's inputs off its tie net and onto the
new logic's nets, and connects its output, on Metal1 to Metal5. A spare
flip-flop used as a register is clocked from a leaf of the clock tree near
it, and is then outside the scan chains unless the change also stitches it
into one. A rerouted net that breaks the antenna rule is joined to its
cluster's diode. The chip must then take the new GDS and views, and the
base layers (Activ to Contact) stay unchanged. The all-layer ECO of
``eco/`` remains the fallback for a change that the spares cannot carry,
and it leaves every unused spare in place.

A change names the spares that it uses in a list, one instance to a line,
which the own checks read from ``SPARES_USED``. Listed spares count as
functional cells in the scan shift, the chain rule, the clock-gate share and
the power ratios. The spare check holds every other spare to its tie nets
with its outputs open, and it fails a spare that is off its tie nets but not
listed, and a listed spare that is still tied and open or drives nothing.
Without a list, every spare is held as unused.

13 Release 1.3
==============

Release 1.3 is a new layout from the release's own flow, floorplan script,
outline, pins and grid. The function is release 1.2's: ``STATUS`` bit 20
is set by an output sample whose I or Q the combiner limited. No port,
pin, clock, latency, throughput or register address changed, and the LEF
equals release 1.2's in size, pins and pin shapes (``make compare-lef``
on run 25). The chip must take the new GDS, netlist and timing models,
since placement, tree and routing changed everywhere. Every arc of the
models moved against release 1.2's. Setup and hold of the inputs moved by
up to 1.03 ns at slow (``bist_din[9]``, then ``ant_i[13]`` and
``ant_q[10]``) and 0.37 ns at fast (``ant_i[13]``), and clock-to-output by
up to 0.18 ns (``scan_out[0]``). The port budgets of section 6 still hold
at sign-off.

The scan chains keep their ports and clock split, and their lengths are
those of section 8.1. The clock tree ends at its latest register 2.114 ns
from the pin at slow, 0.086 ns inside the 2.2 ns target, with the SRAM
clock pins 0.450 to 0.581 ns ahead of their lane's mean register.

The density fill is drawn into the GDS only, so the parasitics of
sign-off and of the views do not include it. Its effect was measured on
the release's layout (run 24, the same layout as run 25) with ``make
fill-effect``, which adds the fill of Metal1 to TopMetal1 to a copy of the
final database as grounded wiring, extracts both and times both modes at
both corners. Grounded fill bounds the coupling of floating fill from
above. The table gives the worst slacks.

.. list-table:: Fill effect on the worst slack (ns)
   :header-rows: 1

   * - mode and corner
     - setup, without and with fill
     - hold, without and with fill
   * - functional, slow
     - +0.454, +0.276
     - +0.192, +0.205
   * - functional, fast
     - +3.423, +3.395
     - +0.055, +0.058
   * - shift, slow
     - +3.315, +2.885
     - +0.192, +0.205
   * - shift, fast
     - +6.768, +6.633
     - +0.055, +0.058

Total capacitance rose by 8.4%, most on the clock tree's heavy nets, and
the clock reached lane 1's registers 0.04 to 0.08 ns later. The chip can
take these as the margin that the block's own fill may use.

14 Release 1.4
==============

Release 1.4 adds ``STATUS`` bit 21, ``NO_LANE``, which is set in every core
cycle in which no lane is active (interface, sections 3 and 4). A beam
recorded while every antenna is stowed is thereby flagged. The bit is
sticky and cleared by a write of 1 while a lane is active, and it reads 1
from the first cycles after ``core_rst_n``. No port, pin, clock, latency,
throughput or other register bit changed, so the LEF equals release 1.3's
(``make mo-compare-lef``) and the port budgets of section 6 hold as before.

The change is made in metal only on release 1.3's layout, from eleven of
its spare cells (specification, section 14.5). No cell was added, removed,
moved or resized, and the base layers, Via4, Metal5, TopMetal1 and the grid
are release 1.3's. The chip keeps release 1.3's masks of every layer but
the seven in the table, which are to be made again. Their fill was redone
by the release's fill script, and the fill of every other layer, Activ and
GatPoly included, is release 1.3's exactly.

.. list-table:: Masks of release 1.4 (``make mo-masks``, run 27)
   :header-rows: 1

   * - mask
     - GDS layer
     - state
   * - Metal1, Metal2, Metal3, Metal4
     - 8, 10, 30, 50
     - changed
   * - Via1, Via2, Via3
     - 19, 29, 49
     - changed
   * - every other layer, Activ to TopMetal2
     - 
     - as release 1.3

Release 1.3's GDS is not kept in the repository. The per-layer fingerprints
of run 25's GDS are committed in ``eco/release_1_3_layers.tsv``, and ``make
signoff`` compares the rebuilt start with them on every layer before it
makes the change.

The used spares are ``spare_c35_mux2``, ``spare_c36_dff``,
``spare_c36_mux2``, ``spare_c36_nor2_a``, ``spare_c36_o21ai``,
``spare_c37_a21oi``, ``spare_c37_inv_b``, ``spare_c37_mux2``,
``spare_c37_nand2_a``, ``spare_c37_nand2_b`` and ``spare_c37_nor2_a``
(``runs/mo_spare_map.tsv``, column ``used``). The other 709 spare cells
stay on their tie nets, and every cluster keeps its diode and ``buf_4``. The
flag flip-flop ``spare_c36_dff`` is on scan chain 2 between ``status[2]``
and ``status[1]``, which is now 791 long. The other chains keep the lengths
of section 8.1, and the shift models follow.

The views of release 1.4 are committed in ``eco/views/``. Against release
1.3's, the arcs of the Liberty models moved by at most 0.0015 ns at slow and
0.0005 ns at fast (``scan_out[6]``), and no pin capacitance changed. Setup
(+0.454 ns), hold (+0.052 ns), power (59.16 mW), IR drop and the clock
latency (1.676 to 2.114 ns) are release 1.3's. The idle power rose from
5.48 to 5.66 mW, because the ``STATUS`` gate now opens in every cycle in
which no lane is active (run record of runs 26 and 27).

15 Release 1.5
==============

Release 1.5 keeps the control port's read word through ``core_rst_n``. A
read that the core has performed before a core reset is acknowledged with
the word that it read, and never with a word that the reset cleared
(interface, section 5; specification, section 10). No port, pin, clock,
register or timing budget changed, so the LEF equals release 1.3's (``make
mo2-compare-lef``) and section 6 holds as before. A master that reads across
a core reset of release 1.4 or earlier could see ``cfg_rdata`` = 0 with
``cfg_ack``.

The change is made in metal only on release 1.4's layout, from four more of
its spare cells (specification, section 14.6). The reset pins of the read
word's 32 flip-flops move from the reset nets to spare outputs that give a
constant 1, twelve of them through the two reset buffers that drove only
the word. No cell was added, removed, moved or resized, and the masks of
the table are the only ones to be made again. Their fill was redone by the
release's fill script, and every other layer, fill included, is release
1.4's exactly.

.. list-table:: Masks of release 1.5 (``make mo2-masks``, run 30)
   :header-rows: 1

   * - mask
     - GDS layer
     - state
   * - Metal1, Metal2, Metal3, Metal4
     - 8, 10, 30, 50
     - changed against release 1.4
   * - Via1, Via2, Via3
     - 19, 29, 49
     - changed against release 1.4
   * - every other layer, Activ to TopMetal2
     - 
     - as releases 1.3 and 1.4

Release 1.4's GDS is not kept in the repository. Its per-layer fingerprints,
from run 28's rebuild, are committed in ``eco/release_1_4_layers.tsv``, and
``make signoff`` compares the rebuilt release 1.4 with them before it makes
the change.

The spares that release 1.5 adds are ``spare_c36_nand2_a``,
``spare_c37_o21ai``, ``spare_c39_inv_a`` and ``spare_c39_o21ai``
(``runs/mo2_spare_map.tsv``, column ``used``, which also marks release 1.4's
eleven). The other 705 spare cells stay on their tie nets. The scan chains
keep release 1.4's lengths.

The views of release 1.5 are committed in ``eco/views_mo2/``. Against release
1.4's, the arcs of the Liberty models moved by at most 0.0014 ns at slow and
0.0005 ns at fast (``scan_out[6]``), and no pin capacitance changed. Setup
(+0.454 ns), hold (+0.052 ns), power (59.16 mW), IR drop, idle power
(5.66 mW) and the clock latency (1.676 to 2.114 ns) are release 1.4's (run
record of runs 28 to 30).

16 What the Chip Provides
=========================

The chip must provide the following.

* ``core_clk`` at 115 MHz and ``cfg_clk`` at 25 MHz, asynchronous, each
  leading at the block's pin by the block's clock latency (section 5.2).
* Both resets, active low, each asserted for at least 160 ns with both clocks
  running.
* VDD and VSS on horizontal TopMetal2 straps every 100 um per net at the
  heights of section 7.2, joined to every TopMetal1 pin they cross, within
  the remaining IR-drop budget and the strap width of section 7.4.
* Registered drivers and receivers on the ports within the budgets of
  section 6, and the four sample streams in one common phase.
* ``scan_mode``, ``scan_en`` and ``bist_en`` at 0 in functional operation.
* The scan test patterns, and a BIST controller with its march algorithm
  and comparison.

17 What Was Not Measured
========================

The items below were not read or not measured for these notes.

* The IR drop was analysed only statically, at the typical corner with the
  testbench's workload power and ideal sources at the feed points. Dynamic
  drop, the other corners and the chip's TopVia2 were not analysed.
* The strap width of section 7.4 is derived from the rule's text and the
  assumed pitch, not measured on a chip layout.
* The capture cycle of scan (``scan_mode`` 1, ``scan_en`` 0) has no
  constraints and was not timed, and has no model. Only shift was signed
  off.
* The shift models were timed at the scan ports alone, in a wrapper without
  the chip's wires. Their other arcs were compared with the functional
  models, not timed.
* The shift simulation of run 10 gave every flip-flop 0.1 ns from clock to
  output and delayed the clock gates in fixed steps of 0.2 ns, so that steps
  between branches carry skew. It used no delays of the layout, which are
  covered by sign-off's shift mode alone.
* The effect of the -55 C SRAM model at the fast corner was not quantified
  (section 10).
* The fill effect of section 13 treats the fill as grounded and leaves the
  Activ and GatPoly fill out. Floating fill was not modelled.
