.. ===========================================================================
.. spec.rst : delay resampler and beam combiner specification
.. ===========================================================================

=========================================================
Delay Resampler and Beam Combiner (dbr): Specification
=========================================================

1 Design
========

The ``dbr`` block delays each of four antenna sample streams by a slowly
moving programmed amount, interpolates each stream to a fractional sample
position, removes each antenna's fringe phase, applies a lane weight and sums
the lanes into one beam. It is one flat IHP SG13G2 hard macro clocked by
``core_clk`` at 115 MHz, with a 25 MHz configuration clock ``cfg_clk`` that is
asynchronous to it. The customer's requirements are in the document
"Requirements of the delay resampler and beam combiner". The port and
register tables are in the interface document (``doc/interface.rst``).

Samples arrive at 57.5 MS/s, one every two core cycles. Each lane has one
datapath that handles I and Q of a sample on alternate cycles. The lane count
is the parameter ``LANES``, which is 4 in this design. Every figure below is
given for ``LANES`` = 4.

1.1 Number formats
------------------

The formats below are used throughout. Q\ *m.f* is a two's-complement number
with *f* fraction bits, U\ *m.f* an unsigned one.

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - format
     - range
   * - input sample I, Q
     - signed 8 bit
     - -128 to 127
   * - delay D(n), samples
     - U10.30
     - 0 to 1023.999...
   * - phase phi(n), turns
     - U0.40
     - 0 to 1
   * - fractional position mu
     - U0.10
     - 0 to 1023/1024
   * - sine table entry
     - signed 12 bit, 11 fraction bits
     - -2047 to 2047
   * - lane weight W
     - unsigned 8 bit
     - 0 to 255
   * - combined output I, Q
     - signed 16 bit
     - -32768 to 32767

Throughout this document ``floor(a / 2^k)`` is an arithmetic right shift by
*k* bits, and every sum is exact unless a width is named.

2 Sample Timing
===============

2.1 Sample strobe
-----------------

The core runs on a sample strobe, which occurs in every second core cycle.
The strobe starts after the core leaves reset and then runs without a break,
whether or not any valid arrives. With edge 0 the first rising edge of
``core_clk`` at which ``core_rst_n`` is sampled high, the first strobe's output
(count 0) is on the ports with ``beam_valid`` in the cycle that begins at edge
26. The cycles in which a
strobe samples the input ports are the *sampling cycles*, and the cycles
between them are the *off cycles*. A sample presented on ``ant_*`` in a
sampling cycle belongs to that strobe.

Each strobe produces exactly one output sample, so ``beam_valid`` runs every
second cycle after reset even when no lane is enabled. The sampling cycles
have the opposite parity to the cycles in which ``beam_valid`` is high, because
the latency (section 9) is odd.

At every strobe, each enabled lane takes the sample on its ports if its
``ant_valid`` bit is high. If the bit is low, the lane writes a zero sample
(I = Q = 0), and a live lane (section 7.3) sets its ``MISSING`` status bit. A
high ``ant_valid`` bit of a live lane in an off cycle sets its ``PHASE_ERR``
status bit, and that sample is ignored. The ``ant_valid`` bits of disabled
lanes never move the strobe, the counter or the status, so a stowed antenna
can never take over the strobe. While a lane's write path runs after a
disable (section 7.4), it keeps writing the samples on its ports, or zero
where ``ant_valid`` is low, so the outputs before the disable are complete.

2.2 Phase acquisition
---------------------

Enabled downconverters must present their samples in one common phase. The
strobe phase is acquired once, when a swap (section 8) turns the set of
enabled lanes from empty to non-empty. Valids are counted from the fourth
core cycle after the sampling cycle of that swap's sample, which is the first
cycle in which ``LANE_ACTIVE`` shows the swap, and the first cycle from then on
in which ``ant_valid`` of an enabled lane is high decides the phase. A lane
that a later swap enables while acquisition waits is counted from the same
cycle of its own swap.

* If that cycle is a sampling cycle, nothing changes.
* If it is an off cycle, one of the next three strobes is delayed by one
  cycle, so that the sampling cycles fall on that lane's valids from then on.
  Strobes then follow every second cycle again. The samples presented in the
  meantime may be lost, and ``beam_valid`` shows exactly one gap of three
  cycles.

Acquisition then ends until the enabled set becomes empty and non-empty again.
A lane contributes nothing until 1,024 strobes after its enable took effect
(section 7.3), so the lost sample never reaches the beam.

2.3 Sample counter and epoch
----------------------------

The 48-bit sample counter gives every strobe a count. The first strobe after
core reset has count 0, and each later strobe has the previous count plus one,
modulo 2^48.

The ``epoch`` input zeroes the counter. A strobe whose sampling cycle, or any
off cycle since the previous sampling cycle, has ``epoch`` high has count 0.
The next strobe has count 1. The epoch does not touch the delay buffers, so
their history stays continuous across an epoch.

3 Delay Buffers
===============

3.1 Banks and addresses
-----------------------

Each lane owns two RM_IHPSG13_1P_512x16_c2_bm_bist banks. The sample written
at a strobe goes to buffer address *a* (10 bits), which is bank *a*\ [0] (0 is
the even bank) at word *a*\ [9:1]. The word holds Q in bits [15:8] and I in
bits [7:0]. The address advances by one at every strobe at which the lane's
write path runs. The read pointer (section 5) is computed from the same count,
so the absolute address is internal and is not visible at the ports. Below,
x[m] is the sample of strobe m of the lane, and a zero for a missing sample.

3.2 Slot schedule
-----------------

Cycles are counted from the cycle in which sample n is presented at the ports
(cycle 0). The bank schedule is fixed:

.. list-table:: Bank slots for sample n
   :header-rows: 1

   * - cycle
     - access
   * - 1
     - sample n in the input register, write staged
   * - 2
     - write of x[n] at the bank pins, SRAM clock edge at the end of the cycle
   * - 7
     - reads for output n at the bank pins (at most one per bank)
   * - 8
     - read data captured at the bank pins

Writes therefore fall in even cycles and reads in odd cycles. Each bank
serves at most one write and two reads in every four cycles. A read in the
cycle after the write of the same address returns the new sample. The reads
for output n take place after x[n+2] is written and before x[n+3] is written.

The SRAM's memory enable is driven only in the bank's own write slot and for
a scheduled read, so an idle bank draws no access power.

4 Polynomial Evaluators
=======================

4.1 Arithmetic
--------------

Each lane has two evaluators, one for the delay D(n) and one for the phase
phi(n). Each holds three registers:

.. list-table:: Evaluator registers
   :header-rows: 1

   * - register
     - width
     - format
   * - value V
     - 56 bit
     - unsigned, modulo 2^56
   * - first difference D1
     - 56 bit
     - two's complement, modulo 2^56
   * - second difference D2
     - 32 bit
     - two's complement, sign-extended to 56 bits when added

All three share one LSB, which is 2^-16 of the output's LSB. The output is the
top 40 bits, Y(n) = V(n)[55:16]. The delay output is D(n) in U10.30 samples
and the phase output is phi(n) in U0.40 turns.

For each output n, the state is either loaded from the shadow set at a swap
(section 8) or stepped from the state of output n - 1::

    V(n)  = V(n-1)  + D1(n-1)          (mod 2^56)
    D1(n) = D1(n-1) + sext(D2(n-1))    (mod 2^56)
    D2(n) = D2(n-1)

At a swap on output n, V(n), D1(n) and D2(n) are the shadow values, so the
swap's own output uses the shadow value V directly.

4.2 Segment length and error
----------------------------

The longest supported segment is 2^17 samples (2.28 ms). Over such a segment
the quantization of D1 and D2 adds at most 2^17 x 2^-16 + (2^17)^2 / 2 x 2^-16
LSB of V, which is under 2^18 LSB of the 40-bit output, so under 2^-12
samples of delay and 2^-22 turn of phase. The delay error is a quarter of the
LSB of mu, which sets the 16 extra fraction bits.

5 Read Pointer and Window
=========================

5.1 Pointer
-----------

The delay is clamped first. If D(n) is above 1,020 samples
(D(n) > 1020 x 2^30), D(n) is replaced by exactly 1,020 samples, and a live
lane sets its ``CLAMP`` status bit. With *a(n)* the buffer address of sample
n, the pointer is::

    P(n)  = (a(n) x 2^30 - Dc(n))  mod 2^40
    p(n)  = P(n)[39:30]            integer read position
    mu(n) = P(n)[29:20]            truncated fraction

Output n is the interpolated value at position n - Dc(n) between x[p] and
x[p+1], computed from the taps x[p-1], x[p], x[p+1] and x[p+2]. With
Dc(n) = 0 the newest tap is x[n+2], so output n is computed two strobes after
sample n arrives. With Dc(n) = 1,020, the oldest tap x[n-1021] is still in the
buffer at the read in cycle 7, which holds x[n-1021] to x[n+2]. This is the
upper delay bound. The two banks of a lane hold the 1,024 samples of the
requirements, and the four taps leave a delay range of 0 to 1,020 samples
(17.74 us at 57.5 MS/s).

5.2 Window and reload
---------------------

The window holds the four taps. Its state after output n is EMPTY, HALF(q) or
FULL(w), with *q* and *w* 10-bit read positions. With s = (p(n) - w) mod 1024
or s = (p(n) - q) mod 1024, each output is handled by the first matching row:

.. list-table:: Window update for output n with read position p
   :header-rows: 1

   * - state before
     - condition
     - fetch at this strobe
     - taps valid
     - state after
   * - FULL(w)
     - s = 0, 1 or 2
     - the top s taps: none, x[p+2], or x[p+1] and x[p+2]
     - yes
     - FULL(p)
   * - HALF(q)
     - s = 0, 1 or 2
     - the two taps of x[p-1..p+2] not among x[q+1], x[q+2]
     - yes
     - FULL(p)
   * - any
     - otherwise
     - x[p+1] and x[p+2]
     - no
     - HALF(p)

Every row fetches at most one even and one odd address, so each bank sees at
most one read per strobe. A pointer step of 0, 1 or 2 samples per output
therefore costs nothing. A larger or backward step reloads the window over two
strobes, and the output with invalid taps contributes zero. A live lane sets
its ``RELOAD`` status bit at such an output. The fetch order of a reload
(newest two taps first) makes the second strobe need exactly one even and one
odd tap after a following step of 0, 1 or 2.

The window is set to EMPTY after core reset, at the swap at which the lane's
enable turns from 0 to 1, and while BIST is enabled (section 11).

6 Datapath
==========

6.1 Farrow interpolator
-----------------------

The interpolator is the four-tap piecewise-parabolic one with alpha = 1/2. I
and Q are processed alike and independently. With the taps xm1 = x[p-1],
x0 = x[p], x1 = x[p+1], x2 = x[p+2] of one component, and m = mu(n) as an
integer from 0 to 1023::

    v2 = xm1 - x0 - x1 + x2                 10 bit signed
    v1 = 3 x1 - x0 - xm1 - x2               11 bit signed
    a  = floor((v2 x m + v1 x 1024) / 1024)  12 bit signed
    y  = x0 x 2048 + a x m                  exact
    F  = floor(y / 128)                     13 bit signed, 4 fraction bits

Because a is truncated before a x m and F is floored, F / 16 lies below the
alpha = 1/2 interpolation at mu = m / 1024 by less than m / 2048 + 1/16
sample, which is 0.562 sample at m = 1,023. With m = 0, F = 16 x0.

6.2 Sine table and rotator
--------------------------

The phase index is k = phi(n)[39:30], the top 10 bits of the phase. A
quarter-wave table of 256 entries holds::

    S[i] = round(2047 x sin(2 pi (i + 0.5) / 1024)),  i = 0 .. 255

The half-step offset makes the table symmetric, so no entry is special. With
the quadrant d = k[9:8] and i = k[7:0]:

.. list-table:: Cosine and sine from the quarter-wave table
   :header-rows: 1

   * - d
     - c (cosine)
     - s (sine)
   * - 0
     - S[255 - i]
     - S[i]
   * - 1
     - -S[i]
     - S[255 - i]
   * - 2
     - -S[255 - i]
     - -S[i]
   * - 3
     - S[i]
     - -S[255 - i]

The rotator removes the fringe phase, multiplying by c - js::

    RI = floor((FI x c + FQ x s) / 2048)      14 bit signed
    RQ = floor((FQ x c - FI x s) / 2048)      14 bit signed

The table is generated by ``rtl/gen_sine_rom.py``.

6.3 Lane weight
---------------

A lane that contributes to output n gives GI = RI x W(n) and GQ = RQ x W(n),
22 bits signed. A lane that does not contribute gives exactly zero. The
operands of the lane's multipliers are held, not zeroed, while the lane is
idle, so idle multipliers do not toggle.

6.4 Combiner
------------

The combiner sums GI and GQ of all lanes into 24-bit sums SI and SQ and
rounds half up and saturates::

    beam_i = sat16(floor((SI + 32) / 64))
    beam_q = sat16(floor((SQ + 32) / 64))

sat16 limits to -32,768 and 32,767. A full-scale real sample (127) at zero
phase and weight 255 gives about 8,100 per lane, so four such lanes stay
within range. Interpolator overshoot on a rotated complex sample can still
reach saturation.

From release 1.2 the combiner reports saturation to ``STATUS`` bit 20
(``SATURATED``). I is decided in the cycle of its sum and kept beside the held
I value, Q in the next cycle. A register then carries a one-cycle pulse, high
exactly in the ``beam_valid`` cycle of a sample whose I or Q was limited, so
the event never stays high between outputs or after the input stops. The
register file sets the bit at the end of that cycle. A sum that rounds exactly
to 32,767 or -32,768 is not saturated.

7 Lane Control
==============

7.1 Enable and weight
---------------------

Each lane's enable and weight are shadowed like its coefficients and take
effect at a swap. The active enable E(n) and weight W(n) of output n are the
values in force at that output's swap state, so the new values apply from the
swap's own output onward, on I and Q alike.

The active enables are read back in ``LANE_ACTIVE``, which shows a swap from
the fourth core cycle after the sampling cycle of the swap's sample (cycle 0 of
the schedule in section 9). From release 1.4 the register file sets
``STATUS`` bit 21 (``NO_LANE``) at the end of every core cycle in which none
of them is 1, so a beam recorded while every antenna is stowed is flagged.
The set term is the NOR of the four ``lane_active`` inputs of the register
file, and like every status event it wins over a clearing write in the same
cycle, so the bit can be cleared only while a lane is active. Because every
lane is disabled after ``core_rst_n``, the bit reads 1 from the first cycles
after that reset.

7.2 Contribution
----------------

Lane k contributes to output n only if all of the following hold. Otherwise
its GI and GQ are zero.

* E(n) = 1.
* The lane is live at output n (section 7.3).
* The window's taps are valid for output n (section 5.2).
* ``bist_en`` was low at the port in every cycle from the read-staging cycle
  (cycle 6, section 3.2) of output n - 1,024 up to, but not including, that of
  output n, which is 2,048 cycles at the regular cadence (section 11).

7.3 Warm-up and live lanes
--------------------------

A lane is *live* at output n when its enable took effect at a swap on output
T with n >= T + 1024, and the enable stayed 1 since. Until then the lane is in
warm-up and contributes zero, so no output depends on buffer contents written
before the enable, or on evaluator state from before the swap. The per-lane
status bits are set only by live lanes. ``MISSING``, ``CLAMP`` and ``RELOAD``
take the liveness of the output of the sample concerned, and ``PHASE_ERR``
that of the latest strobe's output.

7.4 Lane clock
--------------

A lane's clock runs while its enable is 1, for one edge at every swap, while
BIST is enabled, and for 24 cycles after the swap that disables it, until the
lane's pipeline has drained.
Outside those times the lane's clock is stopped, and its write path, banks,
evaluators and datapath do not toggle.

8 Segment Swaps
===============

8.1 Shadow set
--------------

Each lane has a shadow set: both evaluators' V, D1 and D2, the enable and the
weight. Shadow registers are written through the control port at any time,
whether the lane is enabled or not.

8.2 Arming
----------

A swap is armed by a write to ``SWAP_CTRL`` (interface document, section 3).
The swap time T is taken from ``SWAP_TIME`` at the arm write, so later writes
to ``SWAP_TIME`` do not move an armed swap.

* **Ordinary arm.** Accepted only if T lies ahead of the counter. The write
  takes effect at the first strobe whose sampling cycle is two or more core
  cycles after the write's cycle, after that strobe's epoch and swap, and C is
  that strobe's count. The arm is accepted if (T - C) mod 2^48 is at least 2
  and below 2^47. A refused arm leaves the previous arm state unchanged and
  sets ``LATE_ARM``.
* **Epoch arm.** Waits for the next epoch, with no check against the counter.
  At the epoch strobe it becomes an ordinary armed swap for time T, compared
  from that strobe (count 0) onward.
* **Disarm.** Cancels any armed swap.

An accepted arm or an epoch arm replaces any armed swap. An epoch strobe
cancels an ordinary armed swap, even one for T = 0, and sets ``EPOCH_CANCEL``.

8.3 Swap
--------

At the strobe whose count equals the armed T, every lane loads its whole
shadow set, enabled or not, the arm is cleared and ``SWAPPED`` is set. The
first output that the swap affects is the output of that strobe's own sample.

8.4 Requests in the same cycle
------------------------------

The outcome of requests that meet in one core cycle is given in the interface
document, section 4.

9 Latency and Throughput
========================

Output n leaves on ``beam_i``, ``beam_q`` and ``beam_valid`` exactly 23 core
cycles after sample n was presented on ``ant_*``. The latency is the same in
every lane and does not depend on the delay, the enables or gaps in the
input. The reads for output n are timed from the strobe of sample n + 2, so
across the single stretched gap of a phase acquisition (section 2.2) a few
outputs leave one cycle later, and the cadence is then regular again. The programmed delay adds to it as the read position n - Dc(n). One
output leaves every two cycles, so the sustained throughput is 2.0 cycles per
output.

The pipeline schedule below places each step. The RTL may move registers
between steps as long as the total stays at 23.

.. list-table:: Pipeline schedule for output n (cycle 0: sample n at the ports)
   :header-rows: 1

   * - cycles
     - step
   * - 1 to 2
     - input register, write staging, SRAM write of x[n]
   * - 1 to 3
     - count compare and swap flag, distribution to the lanes, evaluator step
   * - 4
     - clamp and pointer
   * - 5 to 6
     - window decision, read address at the bank pins
   * - 7 to 9
     - SRAM read, capture at the pins, window
   * - 10 to 12
     - Farrow: branch sums, two multiply-add stages
   * - 13 to 15
     - rotator: products, sums
   * - 16 to 18
     - weight, lane output register, transit to the combiner
   * - 19 to 22
     - combiner: lane sums, round and saturate, output register
   * - 23
     - output at the ports

10 Control Port and Resets
==========================

10.1 Control port
-----------------

The control port is a four-phase request and acknowledge port on ``cfg_clk``
with an 8-bit word address and 32-bit data. Its protocol, the register map
and the outcome of every collision are in the interface document. A transfer
is carried to the core by a two-flop synchronized request and returned by a
two-flop synchronized acknowledge. The address, direction and write data are
held in ``cfg_clk`` registers without reset while the request is up, so a
write that the core performs is always whole. From release 1.5 the core's
read word has no reset either. It is loaded only when the core performs a
read, so it holds from the core's acknowledge until the configuration side
takes it, also when a core reset overtakes the read. A transfer takes about
14 samples.

10.2 Resets
-----------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer on their own clock. Each must stay asserted for
at least 160 ns (four ``cfg_clk`` periods) while both clocks run, which covers
both synchronizers and the handshake that it clears.

* ``core_rst_n`` clears every core register but the read word (section
  10.1). While it is asserted the sample inputs are ignored, ``beam_valid``
  is low, ``beam_i``, ``beam_q`` and ``bist_dout`` are zero, and the control
  port acknowledges no request that the core has not performed before the
  reset. An acknowledge for an access performed just before the reset can
  still rise within three ``cfg_clk`` cycles of the reset's assertion, and
  for a read it returns the word that the read took.
  The configuration side sees the core reset through a two-flop synchronizer
  and holds a pending request until the core is out of reset.
* ``cfg_rst_n`` clears the ``cfg_clk`` half of the port. ``cfg_ack`` and
  ``cfg_rdata`` go low at once. The core keeps running with its registers
  unchanged. It sees the reset through a two-flop synchronizer and clears its
  half of the handshake synchronously, so no core register is written by a
  partial transfer.

The interface document, section 5, gives the outcome of each reset in each
phase of a transfer.

11 Memory BIST
==============

The ``bist_*`` inputs are registered at the north edge on ``core_clk`` and
broadcast to every bank through the SRAMs' own BIST pins. While the
registered ``bist_en`` is high, every bank takes its BIST pins, and the bank
named by ``bist_bank`` (lane ``bist_bank[2:1]``, even bank when
``bist_bank[0]`` is 0) is accessed when ``bist_wen`` or ``bist_ren`` is high:
a write of ``bist_din`` under the bit mask ``bist_bm``, a read, or both, in
which case the read returns the stored word after the masked write
(``bist_din`` where ``bist_bm`` is 1, the old bits elsewhere). The read word
appears on ``bist_dout`` in the sixth cycle after the request was presented (a
request in cycle c is seen in cycle c + 6), and ``bist_dout`` holds it until
the next read.

The bank's clock gate and the lane's clock gate open for BIST, so BIST works
with every lane disabled, which is the state after reset. While BIST is
enabled, and for 1,024 strobes after it ends, every lane contributes zero and
its window is emptied, because BIST writes overwrite the delay history. BIST
is inactive (``bist_en`` low) in both signed-off modes.

12 Test
=======

Full scan uses mux-D scan flip-flops, inserted after synthesis, in ten chains.
Chains 0 to 8 hold ``core_clk`` registers and chain 9 holds the ``cfg_clk``
registers, so no chain mixes clocks. A chain takes the flip-flops of one clock
branch (those behind one clock gate, or on the root) in a row, in order of
location, and the branches follow each other across the lane bands. Every
shift step from one branch to the next passes a lockup latch
(``sg13g2_dllrq_1`` with its reset tied inactive), clocked by the launching
branch and placed beside the launching flip-flop. The latch is open while that
clock is low, so the next branch takes the shifted bit half a period after it
was launched, and the step holds for any skew between the two trees below
half a period. A delay cell would cover only the skew that the flow
estimates, and on such steps the estimate was 0.27 to 0.30 ns off in run 06.
The 7,189 scan flip-flops sit on 201 branches, which gives 200 latches (runs
09 and 10). No chain ends on a synchronizer's first stage. ``scan_mode`` forces every clock
gate on through its test enable, bypasses the reset synchronizers and
disables every SRAM (memory enable and BIST enable low). In the ``shift``
mode both clocks run at 40 ns and ``scan_en`` and ``scan_mode`` are 1. In the
``func`` mode both are 0.

13 Clocking and Power
=====================

13.1 Clock structure
--------------------

``core_clk`` enters on the north edge. Below the root are the four lane
gates, one per lane, each with its lane's whole subtree. Inside a lane each
bank has a gate placed at its SRAM clock pins, enabled only in the bank's
write slot, for a scheduled read and for a BIST access to it. Each evaluator
has a gate enabled once per strobe. The shadow registers hang on their own
write gates beside the lane gates. Other register enables become clock gates
in synthesis. ``cfg_clk`` has its own small tree on the north edge.

The SRAM clock pins lead the lane's registers by 0.4 to 0.6 ns at the slow
corner, which gives the 6.31 ns slow-corner read access more of the period
and eases the SRAM's input hold times. The lead is part of the tree's design
(section 13.2).

13.2 Clock tree
---------------

The ``core_clk`` tree is built by the flow's own script
(``flow/clock_build.tcl``) ahead of the tool's tree builder, which builds
only the small ``cfg_clk`` tree. The design follows from four facts of the
kit and the floorplan. Every cell, clock gates included, may drive at most
eight loads, which sign-off applies to clock nets. The only clock gate,
``sg13g2_slgcp_1``, is a weak cell, so each gate drives one buffer. Wire is
cheap against a buffer stage. With the flow's clock wire estimate
(0.9 ohm/um and 0.13 fF/um) one millimetre of unbuffered wire adds about
0.06 ns, while a ``sg13g2_buf_8`` stage takes 0.10 to 0.30 ns at the slow
corner. Finally, the registers behind one gate are often spread over most of
a lane band (1,862 by 306 um).

The sinks of ``core_clk`` are given in the table below, from the placed
design.

.. list-table:: Sinks of core_clk
   :header-rows: 1

   * - branch
     - clock gates below it
     - registers and SRAM pins
   * - root
     - 4 lane gates, 48 shadow and control gates (12 a lane), 33 shared
       gates
     - 288 registers (ports, timebase, BIST)
   * - each lane gate
     - 2 evaluator gates, 2 bank gates, 24 other gates
     - 447 registers
   * - each evaluator gate
     - 1 gate of 33 registers
     - 113 registers
   * - each bank gate
     - none
     - 1 register and 1 SRAM clock pin
   * - the 33 shared gates
     - none
     - 711 registers

The deepest path has three gates: lane gate, evaluator gate and the
evaluator's own gate. Its least number of buffer stages follows from the
fanout limit. A gate drives one head buffer, and a group of n sinks below a
buffer that also drives the next buffer of its spine needs the smallest
number of levels k with 7 x 8^k >= n, so 33 registers need one level, 113
and 447 need two. From the pin that gives a head near the pin, the lane
gate, its head, the evaluator gate, its head, the inner gate, its head and
one level: eight stages, about 1.9 ns at the slow corner with the gates'
0.2 ns each. Every other sink is later in the tree's order and is given
delay to meet that path, never the other way round.

The tree is built in these steps.

1. Placement of the gates. Each clock gate is moved to the centroid of the
   registers below it, found by query, before its tree is built. Its tree
   then spreads from the middle of its registers, and the enable wire grows
   instead, which has most of the period to spare. The lane gates end at
   x = 910 to 960 um in the middle of their bands.
2. Gates from the deepest up. A gate's output drives one head buffer
   (``sg13g2_buf_8``) beside it. Its sinks are grouped by the delay that
   brings each in line with its deepest sink, where a register counts 0, an
   SRAM clock pin the lead of 0.5 ns, and a gate the latency of its own
   tree, timed on the built tree with the fitted estimate (halfway between
   the mean and the latest register). A spine of buffers at the centroid of
   the sinks carries the delay. Each group hangs on the spine buffer at
   which its own fanout tree ends on time, with one buffer at the centroid
   of each equal part of the group and the same depth to every sink. The
   nominal delays are 0.19 ns a spine buffer and 0.28 ns a fanout level at
   the slow corner, read off the timed tree. The deepest group takes the
   spine buffer's own pins where it fits.
3. The root. The same build from a head 20 um below the pin. The four lane
   gates are its deepest sinks and take the head's own pins. The shadow,
   control and shared gates and the 288 root registers share one spine, so
   the shallow groups are delayed by where they hang, not by chains of their
   own.
4. Latency trim. After the root, every register later than 2.02 ns
   on the flow's slow estimate gets ``sg13g2_buf_16`` at the slowest
   ``sg13g2_buf_8`` stage of its clock path, a round at a time, until none
   is late. The stages that run long are fanout levels on the heavy nets
   of a lane gate's tree (0.2 to 0.3 pF), which take 0.26 to 0.33 ns
   against the nominal 0.28 ns. On run 15, trimmed to 2.08 ns, sign-off
   read the latest register 0.123 ns after the estimate, of which the
   estimate's mean error on the lane registers was 0.069 ns
   (``make clock-rc-fit``, standard deviation 0.040 ns), and the target
   held by 0.002 ns. The aim is therefore 0.06 ns earlier on the same wire
   values, for a latest register at or before 2.15 ns at sign-off, which
   leaves 0.05 ns of the 2.2 ns budget.
5. The SRAM lead. After the tree, each bank whose lead over its lane's mean
   register lies outside 0.40 to 0.52 ns on the flow's estimate (see below)
   has its gate moved to the net of its lane's tree that brings the lead
   nearest 0.46 ns and has a load to spare, each of the four nearest
   candidates timed in place, and the buffer on its SRAM clock pin is then
   sized (``sg13g2_buf_4``, ``_8`` or ``_16``) for the rest.

6. The routed trim. The ECO stage after detailed routing times the tree
   on sign-off's extraction. Every register later than 2.12 ns there gets
   ``sg13g2_buf_16`` at the slowest ``sg13g2_buf_8`` of its clock path, a
   round at a time, before the stage's hold and setup repairs, and the
   touched nets are routed again. On run 22 the extraction read the lane
   registers 0.10 ns later than the estimate on average and up to 0.20 ns
   on registers far from their gate, and the SRAM lead step had put lane
   2's latest register 0.055 ns past the trim. On run 24 five buffers took
   the latest register from 2.228 to 2.102 ns.

No inverter is in the tree, and no delay cell. The tool's dummy loads (746
inverters on run 10's tree) and its latency balancing (chains of up to 30
buffers ahead of the root registers on run 10's tree) are off
(``-dont_use_dummy_load``, ``-no_insertion_delay``). Its long-wire repair
adds one ``sg13g2_buf_16`` on the root's net to the lane gates.

The clock nets are routed on Metal2 to Metal5 with the signals, at the
minimum width. A double-width rule (``-apply_ndr``) would save under 0.03 ns
on the longest net while taking routing tracks, and own clock layers
(``set_routing_layers -clock``) would change the wire's resistance and
capacitance, which the estimate was fitted to (``make clock-rc-fit``). The
tool's cluster options (``-sink_clustering_max_diameter``) apply to the
``cfg_clk`` tree only, which keeps its clusters of eight within 50 um, and
``-balance_levels`` is obsolete in the installed tool (CTS-0132). The
``core_clk`` pin stays where it was on the north edge (x = 1,448 um). The
head's wires to the four lane gates are 0.5 to 1.6 mm long, and a pin above
the lane gates would shorten them by 0.5 mm, worth about 0.03 ns.

The latency budget at the slow corner is 2.2 ns from the pin to every
register. The tree's figures by group, from ``make clock-tree`` on
sign-off's parasitics, are given in the table below.

.. list-table:: Clock tree by group, run 10 against run 15 (sign-off parasitics)
   :header-rows: 1

   * - group
     - sinks
     - levels (run 10, 15)
     - buffers, run 10
     - buffers, run 15
     - latency slow, run 10 (ns)
     - latency slow, run 15 (ns)
     - latency fast, run 15 (ns)
     - spread in a branch, run 15 (ns)
   * - root registers
     - 288
     - 30, 10
     - 369 buf_8, 43 inverters
     - 52 buf_8, 15 buf_16
     - 3.614 to 3.833
     - 1.874 to 2.026
     - 0.720 to 0.783
     - 0.152
   * - shared gates
     - 711
     - 3, 3 below the gate
     - 199 buf_8, 92 inverters
     - 133 buf_8
     - 3.580 to 3.967
     - 1.711 to 2.037
     - 0.649 to 0.770
     - 0.048
   * - each lane (registers)
     - 1,575 to 1,576
     - 15 to 16, 5 to 6 below the lane gate
     - 568 to 584 buf_8, 144 to 155 inverters
     - 285 to 294 buf_8, 1 to 8 buf_16, up to 1 buf_4
     - 3.227 to 3.910
     - 1.629 to 2.198
     - 0.597 to 0.842
     - 0.079 to 0.209
   * - each lane (SRAMs)
     - 2
     - 2, 1 below the bank gate
     - none of their own
     - 1 (its head)
     - 3.084 to 3.191
     - 1.426 to 1.511
     - 0.544 to 0.601
     - -
   * - ``cfg_clk``
     - 87
     - 7, 2
     - 29 buf_8, 15 inverters
     - 21 buf_8
     - 0.855 to 0.890
     - 0.354 to 0.878
     - 0.130 to 0.332
     - 0.016

The ``core_clk`` tree of run 15 holds 1,343 ``sg13g2_buf_8``, 34
``sg13g2_buf_16`` (the trim, the long-wire repair and the SRAM heads) and
two ``sg13g2_buf_4``, against 2,899 ``sg13g2_buf_8`` and 746 inverters in
run 10. Its latest register is 2.198 ns from the pin at the slow corner
(lane 2), within the 2.2 ns budget, and its mean 1.951 ns. Without the trim
(run 13) the latest was 2.374 ns. The SRAM clock pins lead their lane's
mean register by 0.424 to 0.530 ns at the slow corner.
In release 1.3 (run 25), after the routed trim, the registers lie 1.676 to
2.114 ns from the pin at slow, and the SRAM clock pins lead by 0.450 to
0.581 ns.

The combiner and the output registers sit behind gates enabled by the
strobe, not by any lane enable, so their clock keeps running while every
lane is disabled. A lane's tree stops with its lane gate (section 7.4).
Shift steps between branches pass lockup latches (section 12).

The flow estimates clock wires at 0.9 ohm/um and 0.13 fF/um before
extraction, fitted to sign-off's extraction of run 07's tree
(``make clock-rc-fit``). The platform's values put run 07's lane sinks
0.28 ns late at the slow corner. On run 12's tree, whose wires are longer
and whose buffers are fewer, the fitted values read the lane registers
0.070 ns and the SRAM clock pins 0.021 ns early at the slow corner, and
every group within 0.010 ns at the fast corner. The flow therefore keeps
each bank's lead between 0.40 and 0.52 ns on its own estimate, which is 0.45
to 0.60 ns at sign-off. A refit to run 12 (1.0 ohm/um and 0.14 fF/um) puts
every group within 0.041 ns, but the tree's nominal delays were read on the
older values, and with the refit alone the leads fell to 0.25 to 0.47 ns at
the tree stage, so it is not used in this release.

13.3 Power targets
------------------

The standard-cell power with every lane disabled must be at most 15% of
full load, and with two of four lanes enabled at most 60%. Both are measured
from the testbench's idle, half-load and full-load runs on the final netlist
with extracted parasitics and the SRAMs' Liberty models. At least 90% of the
flip-flops must sit behind a clock gate. Run 15 gives 10.0% idle and 55.0%
at half load (5.58, 33.14 and 60.56 mW at the typical corner, SRAMs
included in the totals and excluded from the ratios), with 95.9% of the
flip-flops gated. Its clock tree draws 2.48 mW at idle, 8.15 mW at half
load and 13.80 mW on the workload, against 5.53, 15.02 and 24.47 mW in
run 10, and the standard cells draw 5.48 mW at idle, against 8.57 mW.
Release 1.3 (run 25) gives 10.0% idle and 54.9% at half load (5.59, 33.04
and 60.51 mW), 95.8% of its 7,192 functional flip-flops gated, 13.91 mW in
the clock tree on the workload and 5.48 mW of standard-cell power at idle.
The 720 spare cells draw about 0.1 uW and are left out of these figures.

14 Floorplan
============

14.1 Outline
------------

The die is a rectangle of 1.5:1, long side west to east, sized at 54%
utilization, where utilization is standard-cell area (no fill, decap or tap)
plus SRAM area over core area on the placed, scan-inserted design. The core
sits 10.08 um inside the west edge, 10.50 um inside the east edge and
11.34 um inside the north and south edges. Its height is a whole number of
3.78 um rows and its width a whole number of 0.48 um sites.

The outline was derived from the placed area expected of the frozen design:
run 07's 1,233,411 um2 (870,937 um2 of cells and 362,474 um2 of SRAM) plus
200 lockup latches and their tie cells (7,258 um2), 1,240,669 um2 in all.
At 54.0% this needs 2,297,535 um2 of core. One row more or less moves the
utilization by about 0.33 points. Of the row counts whose 1.5:1 die lies
inside the locked die area of 2,310,000 to 2,375,000 um2, 326 rows came
nearest (54.07% expected).

.. list-table:: Outline
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,882.50 x 1,254.96 um (2,362,462 um2, aspect 1.5000)
   * - core
     - 1,861.92 x 1,232.28 um (3,879 sites by 326 rows, 2,294,407 um2)
   * - lane bands
     - four of 81 rows (306.18 um) from the north edge, two rows below them
   * - placed utilization
     - 53.8% in runs 10 and 13 (872,304 um2 of cells and 362,474 um2 of
       SRAM); 54.10% in run 25 with the spare cells (878,866 um2 of cells,
       9,580 um2 of them spares), 53.69% without them

The placed area of runs 09 and 10 came out about 5,900 um2 below the
expectation, because the wire-length repair after placement added 440
buffers where run 07 added 532.

14.2 Placement
--------------

The core is divided into four horizontal lane bands of 81 rows (306.18 um),
lane 0 at the north, and two rows along the south edge that belong to no
band. Each band holds its two banks (236.8 x 191.34 um) side by side at its
west end, flush with the west core edge and the top of the band, in R0
orientation, so that their pins face south into a channel of 114.84 um. The
channel holds the bank interfaces and read capture registers, and the lane's
sample pins enter it from the west edge. Every cell that drives an SRAM input
must lie in its lane's channel, in a row that starts below the SRAM pins and
at most 60 um east of the bank pair, so that no SRAM input net is routed
round a macro. East of the banks each band holds its lane's evaluators,
Farrow, rotator and weight in data-flow order. The combiner sits about
100 um short of the east edge at mid-height beside the output pins. The
control port, register file, clock entry, scan and BIST pins are on the
north edge east of lane 0's banks.

14.3 Power grid and layers
--------------------------

The grid has Metal1 rails, horizontal Metal5 straps that also cross every
SRAM's Metal4 supply pins, and vertical TopMetal1 straps, which are the
block's supply pins. TopMetal2 belongs to the chip and holds nothing of the
block. Signals use Metal1 to Metal5. Pins are on Metal3 on the west and east
edges and on Metal4 on the north edge. Static IR drop is at most 3% per rail.

14.4 Spare cells
----------------

The layout holds 40 clusters of spare cells, so that a small functional
change can be made by a metal-only ECO. Each cluster is a block of two rows
about 34 um wide, placed on legal sites and fixed. Its cells are listed in
the table below.

.. list-table:: Cells of a spare cluster ``spare_cNN``
   :header-rows: 1

   * - instance suffix
     - cell
     - count
   * - ``_dff``
     - ``sg13g2_sdfrbp_1``
     - 1
   * - ``_icg``
     - ``sg13g2_slgcp_1``
     - 1
   * - ``_nand2_a``, ``_nand2_b``
     - ``sg13g2_nand2_1``
     - 2
   * - ``_nor2_a``, ``_nor2_b``
     - ``sg13g2_nor2_1``
     - 2
   * - ``_inv_a``, ``_inv_b``
     - ``sg13g2_inv_1``
     - 2
   * - ``_xor2``, ``_mux2``, ``_a21oi``, ``_o21ai``
     - ``sg13g2_xor2_1``, ``_mux2_1``, ``_a21oi_1``, ``_o21ai_1``
     - 4
   * - ``_buf4``
     - ``sg13g2_buf_4``
     - 1
   * - ``_diode``
     - ``sg13g2_antennanp``
     - 1
   * - ``_tielo_a`` to ``_tielo_d``
     - ``sg13g2_tielo``
     - 4

Every input of a spare cell, clock, reset, scan enable and scan input
included, is tied to one of its cluster's tie-low nets ``spare_cNN_lo_a`` to
``_lo_d``. The 30 inputs are taken in the order of the table, eight to a tie
cell, so no tie net has more than eight loads. Every output and the diode's
pin are open. A spare flip-flop therefore sits in reset with its output low,
and a spare clock gate's output stays low. The diode is kept for antenna
repair by metal, because a metal-only change can add no cell.

Each lane band holds eight clusters. Four lie at the channel's mid-height in
a row from the west end of the channel below the banks to the band's east
end, and four a
quarter band below the band's top across the lane logic east of the banks.
Each is centred in one of four equal columns of its row's span. The band's
east end is where its lane's cells end after global placement (lane 3 ends
about 190 um short of the core's edge). Eight more sit among the register
file, control port and combiner, where functional changes land most often.
Their cells are taken in four groups of equal count by height, each group is
halved by x, and a cluster goes to each half's median point. No lane cell is
then further than about 250 um from a cluster (220 um on run 24).

The clusters are made by ``flow/spares.tcl`` after the scan chains are
stitched, so no spare joins a chain or a clock net, and before detailed
placement, which legalizes the logic around them. Every spare cell but the
flip-flop is ``dont_touch``, so repair and buffer removal keep them. The
flip-flops are not, because a ``dont_touch`` flip-flop stops the clock tree
builder. The project's own scan, clock-gate and power counts leave the
spares out by their name pattern ``spare_c*``. The 720 cells take about
9,600 um2, 0.42 points of utilization.

The all-layer ECO script (``eco/eco.tcl``) skips ``spare_c*`` where it
removes start cells left with no load, where it holds start cells from
repair and releases them, and where it picks reset and scan-enable nets for
a new flip-flop, so an ECO leaves every unused spare as placed. ``make
eco-trial`` runs it with a patch that changes no function on the routed
database and compares all 720 spare cells with the start: master, place,
orientation, placement status, ``dont_touch``, the net on every pin and the
pins on every spare net.

14.5 Metal-only change
----------------------

Release 1.4 adds ``STATUS`` bit 21 (section 7.1) on release 1.3's routed
database by rewiring spare cells, with every base layer and every mask from
Via4 up kept. No tool maps a change onto spares, so ``eco/no_lane_map.tcl``
names each spare cell and each net that it joins or leaves, checks every
joined net's load count against the kit's eight, and writes the list of
used spares and of touched nets. The table gives the mapping.

.. list-table:: Spare cells of ``NO_LANE``
   :header-rows: 1

   * - cell
     - function
     - inputs
   * - ``spare_c37_nor2_a``, ``spare_c36_nor2_a``
     - lanes 0 and 1, lanes 2 and 3 inactive
     - the ``lane_active`` nets at the register file
   * - ``spare_c37_nand2_a``
     - NOT set
     - the two NOR outputs
   * - ``spare_c36_mux2``
     - clear = write select ? ``access_wdata[21]`` : 0
     - ``_41275_`` (NOT write select), ``access_wdata[21]``, tie low
   * - ``spare_c36_o21ai``
     - flag data = set OR (flag AND NOT clear)
     - ``Q_N``, clear, NOT set
   * - ``spare_c36_dff``
     - the flag, on leaf ``clktree_net_762`` of ``STATUS``'s gate
     - reset and scan enable of ``status[2]``, scan input from ``status[2]``
   * - ``spare_c37_a21oi``, ``spare_c37_inv_b``
     - event = set OR clear
     - the two NOR outputs, clear
   * - ``spare_c37_mux2``
     - gate enable = old enable OR event (select and A1 on event)
     - ``_01856_``, event
   * - ``spare_c37_nand2_b``, ``spare_c35_mux2``
     - bit 21's count and swap-time read term masked by NAND(``STATUS``
       select, flag)
     - ``_41273_``, flag, ``_41464_``, tie low

The flag's output feeds the scan input of ``status[1]``, so it sits between
two flip-flops of the same leaf and needs no lockup latch. The read term is
the gate input that holds bit 21's other read sources, masked where bit 20
adds the saturation flag, so no gate of the read path is replaced.

``eco/mo_route.tcl`` routes the touched nets with every other net held. A
scratch session read from DEF turns every other net into special wiring,
each piece of a touched net's old wiring goes onto a special net of its own
with the pins that it reaches, and the router connects only the new
branches, on Metal1 to Metal4. The stubs of old wiring to pins that left a
net are cut first. The new wiring is spliced into the database, which is
then checked for opens, router markers and antenna violations in a fresh
session, and every untouched net's wiring is compared with the start. The
finishing stage, GDS and fill then run as for the release. Fill depends only
on each layer's own shapes, so ``flow/fill.py`` gives release 1.3's fill on
every unchanged layer.

14.6 Second metal-only change
-----------------------------

Release 1.5 takes the core reset off the read word (section 10.1) on release
1.4's routed database, with every base layer and every mask from Via4 up
kept, in the way of section 14.5. ``eco/read_hold_map.tcl`` finds the 32
flip-flops of ``access_rdata`` and their reset nets. A reset net with other
loads gives up the word's pins. A net whose every load is a flip-flop of the
word keeps its pins, and the buffer that drives it takes the constant
instead, so that no buffer is left without loads. Each moved pin goes to the
output of an unused spare cell whose inputs are tied low and which therefore
gives a constant 1, at most eight pins to a spare, from the nearest cluster
with room. A spare output that other nets' Metal2 covers at half its area
or more is left out, since the router cannot reach such a pin (section
14.5). The table gives the mapping.

.. list-table:: Spare cells of the read word's reset pins
   :header-rows: 1

   * - cell
     - ``RESET_B`` of ``access_rdata`` bits
     - reset nets left
   * - ``spare_c36_nand2_a``
     - 1, 4
     - ``net11620``, ``net11622``
   * - ``spare_c37_o21ai``
     - 6, 10, 24, 26, 27, 29, 30, 31
     - ``net11622``, ``net11625``, ``net11634``
   * - ``spare_c39_inv_a``
     - 0, 2, 3, 5, 7, and through buffer ``fanout11638`` (net ``net11637``)
       8, 9, 11 to 15 and 17
     - ``net11635``, ``net11636``, ``net11639``
   * - ``spare_c39_o21ai``
     - 20, 21, 23, 25, 28, and through buffer ``fanout11639`` (net
       ``net11638``) 16, 18, 19 and 22
     - ``net11634``, ``net11635``, ``net11639``, ``net11641``

The word's flip-flops lie in the north of the register file, 80 to 276 um
from their spares. ``eco/mo_route.tcl`` routes the 12 touched nets as in
section 14.5, and also cuts a reset net's own Metal2 within 0.3 um of a pin
that left it, since Metal2 passing over the pin would short the new via.
The pieces are joined again as branches.

15 Timing Budgets
=================

The budgets below are the specification's.

.. list-table:: Timing budgets
   :header-rows: 1

   * - item
     - figure
   * - core clock
     - 8.695 ns at slow (1.08 V, 125 C), 40 ns in shift
   * - configuration clock
     - 40 ns, asynchronous to the core clock
   * - uncertainty
     - 0.26 ns setup, 0.05 ns hold, on every clock
   * - on-chip variation
     - 5% derate, early and late
   * - ``ant_*`` input delay
     - 3.5 ns
   * - ``epoch`` input delay
     - 4.3 ns
   * - ``beam_*`` output delay
     - 3.5 ns
   * - ``cfg_*`` input and output delay
     - 18 ns on ``cfg_clk``
   * - ``bist_*`` and other core-clock ports
     - 3.5 ns
   * - every port in shift
     - 18 ns
   * - clock crossings and asynchronous inputs
     - at most 8.695 ns

16 Size
=======

16.1 Planned size
-----------------

The requirements estimate about 32,000 cells and eight 512x16 SRAMs. The
locked limits set 64,000 cells, twice the estimate, as the planned size, and
sign-off's size check accepts a synthesized count of up to 1.5 times that.
The design is planned at about 45,000 standard cells and the eight SRAMs,
with the four lanes of section 1.

The count is the one that sign-off's size check takes: every cell of the
synthesized netlist except buffers and tie cells, because the floorplan
removes the buffers that technology mapping leaves and places its own ties.
With the eight SRAMs and the two tie cells, the flow's own count after
synthesis is 45,053. A cell that synthesis left unnamed is counted in the
unit of the registers, clock gates and SRAMs that it feeds. Where these lie
in several units of one lane, the cell is counted with the lane's pointer,
strobes and shadow bus, and where they lie in several lanes or top-level
units, with the one unit that drives it.

.. The table below is written by make size from the synthesized netlist.

The table below counts run 07's synthesized netlist (commit 6f7369c), whose
SHA-256 begins fbc8a4904b635f08. Each lane row is summed over the four
lanes.

.. list-table:: Synthesized size by unit
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - input registers
     - 365
     - 140
     - 8,711
   * - bank interfaces
     - 926
     - 480
     - 28,341
   * - delay and phase evaluators
     - 11,525
     - 2,768
     - 216,659
   * - pointer, strobes and shadow bus
     - 4,071
     - 1,236
     - 87,277
   * - windows
     - 1,867
     - 552
     - 38,484
   * - Farrow interpolators
     - 7,303
     - 324
     - 85,070
   * - sine tables
     - 2,194
     - 140
     - 24,480
   * - rotators
     - 10,765
     - 512
     - 123,872
   * - weights
     - 3,160
     - 180
     - 37,389
   * - four lanes
     - 42,176
     - 6,332
     - 650,282
   * - combiner
     - 757
     - 230
     - 16,271
   * - timebase and swaps
     - 1,281
     - 286
     - 22,950
   * - register file
     - 524
     - 127
     - 9,931
   * - control port
     - 150
     - 131
     - 6,644
   * - BIST port
     - 149
     - 78
     - 4,587
   * - reset synchronizers
     - 5
     - 4
     - 214
   * - top-level registers
     - 1
     - 1
     - 49
   * - standard cells
     - 45,043
     - 7,189
     - 710,930
   * - SRAMs
     - 8
     - 0
     - 362,474

Lanes 0 to 3 hold 10,550, 10,589, 10,483, 10,554 cells. The counts leave out
the 8,967 buffers that the floorplan removes and the 2 tie cells.

.. End of the table written by make size.

Running ``make synth`` at commit 3bd90ba gives the same netlist as run 07,
apart from the checkout path in its source attributes.

16.2 Size against the estimate
------------------------------

The count is 41% over the estimate, for two reasons.

* Four lanes are built, not three. The lanes hold 94% of the cells, so three
  lanes would come to about 34,500, near the estimate. Three lanes cannot
  meet the power ratio with two lanes enabled (design review, R7).
* The evaluators were widened after review (design review, S6). The value
  and first difference are 56 bits and the second difference 32 bits, where
  40 bits were first planned. The 56-bit sums are split at bit 28 for
  timing, which adds 58 registers. Each evaluator has 346 flip-flops,
  against 240 for 40-bit registers and their shadow set. Scaled by register
  bits, 40-bit evaluators would take about 8,000 cells, so the widening costs
  about 3,500. This figure is an estimate by proportion and was not
  synthesized.
