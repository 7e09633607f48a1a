.. ===========================================================================
.. interface.rst : ports, registers and request ordering of dbr
.. ===========================================================================

============================================
Delay Resampler and Beam Combiner: Interface
============================================

1 Ports
=======

All ports are listed below by edge. Lane k of a bus occupies bits
[8k+7:8k]. Every input is registered at the edge it enters, and every output
leaves from a register.

.. list-table:: Ports
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - function
   * - west
     - ``ant_i``, ``ant_q``
     - in
     - 32
     - core_clk
     - sample of lane k, two's complement
   * - west
     - ``ant_valid``
     - in
     - 4
     - core_clk
     - sample valid of lane k
   * - west
     - ``epoch``
     - in
     - 1
     - core_clk
     - zeroes the sample counter
   * - east
     - ``beam_i``, ``beam_q``
     - out
     - 16
     - core_clk
     - combined sample
   * - east
     - ``beam_valid``
     - out
     - 1
     - core_clk
     - combined sample valid, every second cycle
   * - north
     - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - north
     - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - north
     - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 25 MHz
   * - north
     - ``cfg_rst_n``
     - in
     - 1
     -
     - configuration reset, active low
   * - north
     - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - request
   * - north
     - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - north
     - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - word address
   * - north
     - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - north
     - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge
   * - north
     - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data
   * - north
     - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - north
     - ``scan_mode``
     - in
     - 1
     - both
     - test mode
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - both
     - chains 0 to 8 on core_clk, chain 9 on cfg_clk
   * - north
     - ``bist_en``
     - in
     - 1
     - core_clk
     - BIST access to the banks
   * - north
     - ``bist_bank``
     - in
     - 3
     - core_clk
     - bank: lane in [2:1], odd bank when [0] is 1
   * - north
     - ``bist_addr``
     - in
     - 9
     - core_clk
     - word address
   * - north
     - ``bist_din``, ``bist_bm``
     - in
     - 16
     - core_clk
     - write data and bit mask
   * - north
     - ``bist_wen``, ``bist_ren``
     - in
     - 1
     - core_clk
     - write and read
   * - north
     - ``bist_dout``
     - out
     - 16
     - core_clk
     - read data, six cycles after the request

The port registers are clocked through the block's clock trees. In run 15
``core_clk`` reaches the registers 1.629 to 2.198 ns after its pin at the
slow corner (mean 1.951 ns) and 0.597 to 0.842 ns at the fast corner (mean
0.734 ns), and ``cfg_clk`` 0.802 ns and 0.299 ns after its pin on the mean.
The chip delivers each clock to its pin that much ahead of its own registers
(integration notes, section 5.2).

2 Control Port Protocol
=======================

A transfer has four phases.

1. The master drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and then
   raises ``cfg_req``. They must stay stable until ``cfg_ack`` is high.
2. The block performs the access in the core and raises ``cfg_ack``. For a
   read, ``cfg_rdata`` is valid in every cycle in which ``cfg_ack`` is high.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The master may raise the next request once
   ``cfg_ack`` is low.

``cfg_ack`` rises 4 to 10 ``cfg_clk`` cycles after ``cfg_req`` while neither
domain is in reset, also for a request raised in the first ``cfg_clk`` cycle
after both resets have ended, and falls 1 to 2 cycles after ``cfg_req``
falls. Reads of unmapped addresses return 0 and writes to them are ignored.
``cfg_rdata`` holds the data of the last read until the next read completes.

3 Registers
===========

The registers are 32 bits wide. Bits not listed read as 0 and are ignored on
write. Lane k's registers lie at 0x20 + 0x10 k.

.. list-table:: Global registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x44425231
     - identification
   * - 0x01
     - ``STATUS``
     - R, W1C
     - 0
     - sticky status bits, table below
   * - 0x02
     - ``SWAP_TIME_LO``
     - RW
     - 0
     - swap time T[31:0]
   * - 0x03
     - ``SWAP_TIME_HI``
     - RW
     - 0
     - swap time T[47:32] in bits [15:0]
   * - 0x04
     - ``SWAP_CTRL``
     - W, R
     - 0
     - write: bit 0 arm, bit 1 epoch arm, bit 2 disarm; read: bit 0 an
       ordinary arm waiting for its time, bit 1 an epoch arm waiting for an
       epoch
   * - 0x05
     - ``COUNT_LO``
     - R
     - 0
     - count [31:0] of the latest strobe whose sampling cycle is two or more
       core cycles before the read's cycle; the read latches [47:32]
   * - 0x06
     - ``COUNT_HI``
     - R
     - 0
     - count [47:32] latched by the last ``COUNT_LO`` read
   * - 0x07
     - ``LANE_ACTIVE``
     - R
     - 0
     - active enables of lanes 0 to 3 in bits [3:0]

In a ``SWAP_CTRL`` write with several bits set, disarm wins over epoch arm,
and epoch arm wins over arm. The two read bits are never both set, so bit 0
reads 0 while an epoch arm waits.

.. list-table:: Lane registers (offset from 0x20 + 0x10 k), all shadow
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x0
     - ``DELAY_V_LO``
     - RW
     - 0
     - delay V[31:0]
   * - 0x1
     - ``DELAY_V_HI``
     - RW
     - 0
     - delay V[55:32] in bits [23:0]
   * - 0x2
     - ``DELAY_D1_LO``
     - RW
     - 0
     - delay D1[31:0]
   * - 0x3
     - ``DELAY_D1_HI``
     - RW
     - 0
     - delay D1[55:32] in bits [23:0]
   * - 0x4
     - ``DELAY_D2``
     - RW
     - 0
     - delay D2[31:0]
   * - 0x5 to 0x9
     - ``PHASE_V_LO`` to ``PHASE_D2``
     - RW
     - 0
     - phase evaluator, laid out as 0x0 to 0x4
   * - 0xA
     - ``LANE_CTRL``
     - RW
     - 0
     - bit 0 enable, bits [15:8] weight

Reads of the lane registers return the shadow values, not the active ones.

The ``STATUS`` bits are given in the table below with the core cycle in which
each event is taken, counted as in the schedule of the specification, section
9, where cycle 0 is the cycle in which the sample concerned is at the ports.
The bit reads 1 from the next cycle.

.. list-table:: STATUS bits (sticky, write 1 to clear)
   :header-rows: 1

   * - bits
     - name
     - set when
     - event taken in cycle
   * - [3:0]
     - ``MISSING``
     - live lane k had ``ant_valid`` low at a strobe
     - 5
   * - [7:4]
     - ``PHASE_ERR``
     - live lane k had ``ant_valid`` high in an off cycle
     - 4 after the off cycle
   * - [11:8]
     - ``CLAMP``
     - live lane k's delay was above 1,020 samples
     - 6
   * - [15:12]
     - ``RELOAD``
     - live lane k reloaded its window
     - 7
   * - 16
     - ``SWAPPED``
     - a swap took place
     - 2 of the swap's sample
   * - 17
     - ``LATE_ARM``
     - an ordinary arm was refused
     - 4 or 5 after the arm write's cycle, which is cycle 2 of the strobe
       that checks the arm (section 4)
   * - 18
     - ``EPOCH_CANCEL``
     - an epoch cancelled an ordinary armed swap
     - 2 of the epoch strobe's sample
   * - 19
     - ``EPOCH_SEEN``
     - an epoch strobe took place
     - 2 of the epoch strobe's sample
   * - 20
     - ``SATURATED``
     - a combined output sample had its I or Q saturated (from release 1.2)
     - 23, the output's ``beam_valid`` cycle
   * - 21
     - ``NO_LANE``
     - a core cycle passed in which ``LANE_ACTIVE`` read 0 (from release 1.4)
     - every cycle in which ``LANE_ACTIVE`` reads 0

Across the stretched gap of a phase acquisition (specification, section 2.2)
``CLAMP``, ``RELOAD``, ``LATE_ARM`` and ``SATURATED`` can be taken one cycle
later, as the outputs are.

From release 1.2, ``SATURATED`` is set by an output sample whose I or Q the
combiner limited to 0x7FFF or 0x8000. A sum that rounds exactly to 32,767 or
-32,768 is not saturated. The event belongs to the cycle in which the sample
leaves with ``beam_valid`` high, and the bit reads as 1 from the next core
cycle on. A clearing write in any later cycle clears it, also after the input
has stopped. ``core_rst_n`` clears the bit and ``cfg_rst_n`` leaves it.
Samples that were past a lane's read staging when BIST was enabled still leave
the combiner and can set it. While every lane is disabled the beam is zero and
the bit is never set.

From release 1.4, ``NO_LANE`` is set in every core cycle in which no lane is
active, which is every cycle in which a ``LANE_ACTIVE`` read would return 0,
and it reads as 1 from the next cycle on. Its reset value is 0, but every lane
is disabled after ``core_rst_n``, so the bit reads 1 from the first cycles
after the reset until a swap has made a lane active and a 1 has been written
to it. While a lane is active the bit keeps its value until a clearing write.
A clearing write in a cycle without an active lane leaves it set.
``core_rst_n`` clears the bit and ``cfg_rst_n`` leaves it.

4 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
register or resource in the same core cycle.

.. list-table:: Outcomes of requests in the same core cycle
   :header-rows: 1

   * - requests
     - outcome
   * - shadow write and swap
     - the swap loads the shadow value from before the write; the write then
       lands in the shadow register
   * - shadow write and swap, exact cycle
     - a write in the sampling cycle of the swap's sample, or earlier, is
       loaded by the swap, and a write in a later cycle lands after it
   * - arm write and swap
     - the swap takes place for the time armed before; the new arm is then in
       force (if accepted)
   * - ordinary arm and the counter, exact cycle
     - the arm is checked against the count of the first strobe whose
       sampling cycle is two or more core cycles after the write's cycle
   * - arm write and epoch strobe
     - the epoch acts first (cancel, or an epoch arm becomes ordinary); the
       write then arms, checked against count 0 for an ordinary arm
   * - ``STATUS`` write and a status event
     - the event's bit is set; a 1 written to it does not clear it
   * - ``STATUS`` read and a status event
     - the read returns the value from before the event
   * - ``STATUS`` write and a saturated output (from release 1.2)
     - as for any status event: a write in the sample's ``beam_valid`` cycle
       leaves ``SATURATED`` set, a write in any later cycle clears it
   * - swap and ``LANE_ACTIVE`` read
     - a read in the fourth core cycle after the sampling cycle of the swap's
       sample, or later, returns the new enables, and a read in an earlier
       cycle the old ones
   * - ``STATUS`` write and no active lane (from release 1.4)
     - a write in a cycle in which ``LANE_ACTIVE`` reads 0 leaves ``NO_LANE``
       set, and a write in the first cycle in which it reads non-zero clears it
   * - ``STATUS`` read and the first cycle without an active lane (from
       release 1.4)
     - a read in the first cycle in which ``LANE_ACTIVE`` reads 0 returns
       ``NO_LANE`` as it was before that cycle, and a read in the next cycle
       returns it as 1
   * - ``SWAP_TIME`` write while armed
     - the armed time does not change
   * - BIST access and functional access
     - BIST takes the banks; functional reads and writes are lost and every
       lane contributes zero while BIST is enabled and for 1,024 strobes after
   * - two lanes' shadow writes
     - impossible, the port performs one access at a time

5 Resets During a Transfer
==========================

The phases below follow section 2. Each reset is assumed to last at least its
minimum length (specification, section 10.2).

.. list-table:: Outcome of a reset in each phase of a transfer
   :header-rows: 1

   * - phase when the reset asserts
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - request raised, not yet performed
     - the request waits and is performed after the core leaves reset, on the
       reset register values
     - ``cfg_ack`` stays low; the access is performed whole or not at all
   * - performed, ``cfg_ack`` still low
     - either ``cfg_ack`` rises for the access performed before the reset
       (whose effect the reset then clears, while a read returns the word
       that it read, from release 1.5), or the request is performed again
       after the reset; both end with one acknowledge
     - ``cfg_ack`` stays low; the access was performed whole
   * - ``cfg_ack`` high, ``cfg_req`` high
     - the transfer is complete; ``cfg_ack`` falls after ``cfg_req`` falls
     - ``cfg_ack`` falls at once; the transfer was complete in the core
   * - ``cfg_req`` low, ``cfg_ack`` high
     - ``cfg_ack`` falls as usual
     - ``cfg_ack`` falls at once
   * - idle
     - no effect on the port
     - no effect on the core

A request raised in the first ``cfg_clk`` cycle after either reset ends is
held until both domains are out of reset and is then performed normally.
A request held over a core reset reaches the core only after the
configuration side has seen the core out of reset, at least two ``cfg_clk``
cycles after the core's reset synchronizer releases.
While ``core_rst_n`` is asserted the sample inputs and the BIST inputs are
ignored and every core register but the port's read word holds its reset
value. After ``core_rst_n``
ends, the BIST port ignores a request presented in the cycle that begins at
edge 0 (specification, section 2.1) and takes one from the next cycle on. A
BIST request presented in the cycle in which ``core_rst_n`` asserts, or in the
two cycles before it, is lost, because it is still in the port and pin
registers that the reset clears. While ``cfg_rst_n`` is asserted the core
keeps running and its registers keep their values. ``cfg_req`` must be low
while ``cfg_rst_n`` is asserted, because a request still high when the reset
ends is taken as a new one and a write can then be performed twice.
