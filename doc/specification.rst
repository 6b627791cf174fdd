==============================
dmrs_jce Block Specification
==============================

1 Design
========

``dmrs_jce`` is the PUSCH DMRS-bundling joint channel estimator of the
coverage-enhanced base-station baseband, which carries four instances. It is
hardened flat as one ASAP7 macro with one sign-off level of the same name,
clocked at 1.35 GHz (740.7 ps) at the SS corner, 0.63 V and 100 C.

A cell-edge UE bundles DMRS over a window of up to four slots, and the block
estimates one channel per receive antenna over that window. Work arrives in
tiles of 4 PRBs (48 subcarriers), two DMRS symbols per slot, 16 antennas and 1
to 4 slots, so a full tile holds 6,144 least-squares estimates. The datapath
has LANES = 2 lanes, and each lane takes one estimate per cycle in each of two
passes over the stored tile, correlation and then combining. A memory word
holds four estimates, so a word is read every other cycle and passes through
the lanes over two cycles. The lane count is a parameter whose legal values
are 2 and 4, and Section 13 gives the reasons for 2.

The ports, stream formats, registers and the outcome wherever requests meet
are given in the dmrs_jce Interface Specification. Revision 1.1 adds the
``SATURATION`` register (Section 4.5) and is built as a functional ECO on the
routed layout of revision 1.0, as the dmrs_jce Saturation Status ECO Plan
describes. Revision 1.2 is revision 1.1 with a zero correlation given the
angle 0 (Section 6). Revision 1.3, the RTL of release 3.0, is revision 1.2
with the core reset sequencing of Section 8.2 mended, and is built in metal
on the spare cells of revision 1.2's layout (Section 17.8).

2 Function
==========

The block stores each tile and then makes two passes over it.

1. Ingest writes the tile's estimates into one half of sixteen memories, one
   memory per antenna, while the other half holds the previous tile.
2. The correlation pass multiplies each estimate by the conjugate of the
   previous slot's estimate at the same subcarrier, antenna and symbol, and
   sums the products of all antennas and subcarriers into one complex
   correlation C(s) per slot pair s = 1 to 3. It also sums the power P(s) of
   each slot.
3. The tracker takes the angle and normalized magnitude rho(s) of each
   correlation. A window closes before slot s when rho(s) is below the
   programmed threshold. Within each window a two-state Kalman filter tracks
   the phase and the phase step per slot, and gives one cos/sin pair per
   slot.
4. The combining pass derotates every stored estimate by its slot's phase and
   averages both symbols of every slot of a window into one joint estimate
   per antenna and subcarrier.
5. A five-tap symmetric smoother runs across the 48 subcarriers of each
   antenna and window, and the output stream carries the smoothed estimates
   followed by one information beat per slot.

No state passes from one tile to the next except the settings, the counters
of the register file and the memory words that a tile does not write.

3 Units and data flow
=====================

Each unit is one module in its own file, and the top ``dmrs_jce`` holds them
under the instance names given below. The units are listed in the order in
which the data passes through them.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 24 58

   * - Instance
     - Module
     - Function
   * - ``u_ingest``
     - ``jce_ingest``
     - Two-entry skid buffer on the ungated clock, TUSER decode, write
       requests, beat count, slot count, errors and half ownership.
   * - ``u_tile_memory``
     - ``jce_tile_memory``
     - Sixteen ``jce_sram`` wrappers of ``fakeram_256x128`` in one row, the
       registered request bus and the two registered OR chains of the read
       path. Resolves a write that meets a read.
   * - ``u_sequencer``
     - ``jce_sequencer``
     - Owns the halves handed over by ingest, issues the reads of both
       passes, delays their tags by the memory latency, and holds the reads
       against the output FIFO's free space.
   * - ``u_correlator``
     - ``jce_correlator``, ``jce_corr_lane``
     - Lag product and power per lane, registered cross-lane sums, and the
       saturating 40-bit accumulators C(s) and P(s).
   * - ``u_tracker``
     - ``jce_tracker`` and its submodules
     - CORDIC angle and magnitude, rho, window decisions, Kalman filter and
       the cos/sin pair of each slot. The only control-heavy unit.
   * - ``u_combiner``
     - ``jce_combiner``, ``jce_comb_lane``
     - Derotation per lane, window accumulation and the 1/(2L) scale.
   * - ``u_smoother``
     - ``jce_smoother``
     - Five-tap FIR across subcarriers, mirrored at the band edges, with two
       interleaved antenna streams and a small output queue.
   * - ``u_output``
     - ``jce_output``
     - 32-entry FIFO, slot information beats and the ``m_axis_`` master.
   * - ``u_cfg_port``, ``u_registers``
     - ``jce_cfg_port``, ``jce_registers``
     - Four-phase register port in ``cfg_clk``, register file, staged and
       active settings in ``clk``.
   * - ``u_reset``, ``u_gate_<unit>``
     - ``jce_reset``, ``jce_clock_gate``, ``jce_sync``
     - Reset synchronizers, the reset handshake between the domains, core
       reset distribution, and one coarse clock gate per unit.

Every unit has a ``busy`` output that is high while it has work or a pipeline
draining, and that level drives the unit's coarse clock gate. Every unit
takes the synchronous active-high reset of its domain from ``jce_reset``.
In revision 1.1 the correlator (two), the tracker (five), the combiner (one)
and the smoother (one) also drive saturation flags, one-cycle events that
``u_registers`` collects into ``SATURATION`` (Section 4.5).

The sequencer is the only unit that waits. Ingest hands a half over with
``tile_valid``, its slot count and its error flag. The sequencer accepts it,
issues the correlation reads, waits for ``track_done``, and issues the
combining reads. Every read word arrives at the lanes with its tags (pass,
slot, antenna, group, window, first and last flags) exactly ``MEM_LATENCY``
cycles after issue. The correlator signals ``corr_done`` when C and P are
final, the tracker answers with ``track_done``, and the combiner, smoother and
output then run without any hold. The sequencer returns a half to ingest when
it issues the half's last combining read.

4 Numerics
==========

4.1 Rounding and saturation
---------------------------

Every narrowing rounds half away from zero and saturates. A division by 2^k is
rounded as sign(x) floor((abs(x) + 2^(k-1)) / 2^k). Every saturating sum adds
its terms in the read order of Section 5.2, one registered term per cycle. At
2 lanes a word gives two cross-lane sums, estimates 0 and 1 in the first cycle
and estimates 2 and 3 in the second. The RTL is bit-exact with the project's
reference model in the model folder, which fixes every width, rounding point
and order of addition.

4.2 Formats
-----------

The formats of the datapath are listed below in data-flow order.

.. list-table:: Datapath formats
   :header-rows: 1
   :widths: 28 40 32

   * - Quantity
     - Computation
     - Format
   * - Estimate, input and output
     - I and Q
     - signed 16 bits, Q1.15
   * - Lag product sum per lane
     - re = ar br + ai bi, im = ai br - ar bi
     - signed 33 bits
   * - Lag product per lane
     - sat12(round(sum / 2^20))
     - signed 12 bits
   * - Power per lane
     - sat12(round((ar^2 + ai^2) / 2^20))
     - signed 12 bits, 0 to 2047
   * - Cross-lane sum
     - sum of 2 lanes, registered
     - signed 13 bits (Section 4.3)
   * - Correlation C(s), s = 1 to 3
     - saturating sum of cross-lane sums
     - complex, signed 40 bits
   * - Power P(s), s = 0 to 3
     - saturating sum of cross-lane sums
     - signed 40 bits
   * - cos/sin pair of slot s
     - from the tracker
     - signed 12 bits, Q1.11
   * - Derotation sum
     - yr = xr c + xi s, yi = xi c - xr s
     - signed 29 bits
   * - Derotated estimate
     - sat16(round(sum / 2^11))
     - signed 16 bits
   * - Window sum
     - 2 L terms, saturating
     - signed 19 bits (Section 4.3)
   * - Joint estimate
     - sat16(round(sum19 R[L] / 2^16))
     - signed 16 bits
   * - Smoother pre-add, product, sum
     - x[k-1] + x[k+1], c1 times pre-add, three products
     - 17, 27 and 29 bits
   * - Smoothed estimate
     - sat16(round(sum / 2^9))
     - signed 16 bits, Q1.15

The scale factors R[L] = 32768, 16384, 10923 and 8192 for L = 1 to 4 are
2^16 / (2 L) rounded to the nearest integer. Only L = 3 is inexact, with a
gain error of 3 parts in 100,000. The smoother taps c0, c1 and c2 are signed
Q1.9, and the band edges are mirrored (x[-1] = x[1], x[-2] = x[2],
x[48] = x[46], x[49] = x[45]). One band is the 48 subcarriers of one antenna
in one window.

4.3 Carry widths
----------------

The guard bits of the cross-lane sum and of the window sum follow the exact
carry width of a multi-operand sum (Design and Implementation of Accelerators
for Application Specific Neural Processing, Chapter 6, Sections 6.1.1 to
6.1.3). The carry of N operands is at most N - 1, so it needs as many bits as
N - 1 takes. The widths that follow are listed below.

.. table:: Exact sum widths

   ==================  ========  =================  =============  ==============
   Sum                 Operands  Operand width      Carry bits     Sum width
   ==================  ========  =================  =============  ==============
   Cross-lane sum      2         12                 1              13
   Window sum          8         16                 3              19
   Smoother sum        3         27                 2              29
   Derotation sum      2         28                 1              29
   ==================  ========  =================  =============  ==============

The extreme values confirm the signed widths. Two lanes at -2048 give -4096,
the most negative 13-bit value, and eight terms at -32768 give -2^18, the most
negative 19-bit value. The window accumulator therefore cannot saturate, and
its saturation arm is built but unreachable. At 4 lanes the cross-lane sum
takes four operands and 14 bits.

4.4 Accumulator bounds
----------------------

One slot pair of a full tile sums 16 antennas, 2 symbols and 12 groups, which
is 1,536 lane products, added as 768 cross-lane sums at 2 lanes. Each product
is at most 2,048 in magnitude, so the sum stays below 1,536 x 2,048 =
3,145,728, under 2^22. The 40-bit accumulators keep 17 bits of headroom, so
saturation cannot occur within one tile. The saturation arms are built because
the requirements ask for saturation at every narrowing.

4.5 Saturation status (revision 1.1)
------------------------------------

Revision 1.1 records in ``SATURATION`` which narrowings saturated (dmrs_jce
Interface Specification, Section 6.4). A narrowing saturates when its exact
result, rounded as Section 4.1 gives, lies outside the range of its format, so
that the end value is returned in its place. A result that equals the end
value without clipping does not saturate. The divider of rho(s) and of the
gains (dmrs_jce Tracker Numerics, Section 4) saturates when its dividend
shifted right by 17 bits is at or above the divisor, a zero divisor included,
or when its rounding increment reaches bit 17. A 0/0 division therefore
saturates. Only the values that a tile computes for its own slots count
(Interface Specification, Section 6.4), and the gain recursion counts in full
for every tile, because it runs at every tile start (dmrs_jce Saturation
Status ECO Plan, Section 3.1).

Every narrowing of Section 4.2 and of the tracker (Tracker Numerics, Section
2) either has a bit or is bounded so that no legal tile saturates it, for
every value of the staged registers. The narrowings with a bit are listed
below, each with a tile that sets it.

.. table:: Narrowings with a bit in ``SATURATION``

   ====  ==============  ==========================================  ==============================================
   Bit   Name            Narrowing                                   Reached by, for example
   ====  ==============  ==========================================  ==============================================
   0     ``LAG``         Lag product per lane, sat12, of a product   Two slots at -32768 - 32768j on one element,
                         that enters C(s)                            which saturates both powers too
   1     ``POWER``       Power per lane, sat12                       An element with ar^2 + ai^2 >= 2047.5 2^20
   2     ``RHO``         rho(s) of a slot pair below n, 0xFFFF       Slot 0 all 724, slot 1 all 800 (P(0) = 0,
                                                                     P(1) = C(1) = 1,536 give rho(1) = 2),
                                                                     or an all-zero tile of 2 or more slots (0/0)
   3     ``COVARIANCE``  Gain recursion sum at 2^32-1, or a          KALMAN_Q_PHASE = 0xFFFFFFFF
                         difference clamped at 0
   4     ``GAIN``        Kalman gain, 0xFFFF                         KALMAN_R, KALMAN_Q_PHASE and KALMAN_P_STEP all
                                                                     0, so that a' + R = 0
   5     ``FILTER``      Phase or step update, sat32, of a slot      A gain of 0xFFFF with an innovation of at
                         below n                                     least 2^30 + 16,384 or at most
                                                                     -(2^30 + 16,385)
   6     ``COS_SIN``     cos or sin, Q1.11 sat12, of a slot below n  A filtered phase within about 1.3 degrees of
                                                                     0, as at every window start after slot 0, or
                                                                     a sine at +90 degrees
   7     ``DEROTATED``   Derotated estimate, re or im, sat16         Slot 0 all 16384, slot 1 all -32768, where cos
                                                                     -2048 and sin 25 turn -32768 into +32768
   8     ``SMOOTHED``    Smoothed estimate, re or im, sat16          Taps whose gain is above one, for example
                                                                     c0 = c1 = c2 = 511
   ====  ==============  ==========================================  ==============================================

``LAG`` implies ``POWER``. By the Cauchy-Schwarz inequality a lag product of
2047.5 2^20 or more in magnitude needs one of its two powers at that value or
above, and both of its slots are below n. ``FILTER`` implies ``GAIN``. A gain
that did not saturate is at most 2^15 (b' <= a' <= a' + R), so its product
with a 32-bit innovation, divided by 2^15, stays within 32 bits. ``COS_SIN``
reports the full scale of the phase format rather than the front-end gain,
because the rotation of phase 0 gives 2048 2^18 before rounding, which
saturates to 2047.

The narrowings without a bit are listed below with the bound that keeps every
legal tile inside their range.

.. table:: Narrowings without a bit

   ===============================  ===================================================================
   Narrowing                        Bound
   ===============================  ===================================================================
   Lag product sum, 33 bits         -2,147,418,112 to 2^31
   Cross-lane sum, 13 bits          Exact width (Section 4.3)
   C(s) and P(s), 40 bits           Below 2^22 within a tile (Section 4.4)
   Narrowed C, 24 bits              abs(C) below 2^22, far inside 2^23
   Narrowed P, 0 to 2^24-1          At most 1,536 x 2,047 = 3,144,192, and never negative
   Denominator D(s), 25 bits        At most 2 (2^24 - 1), the exact width
   CORDIC x and y, 32 bits          Below K sqrt(2) 2^22 2^6 < 2^29.3 in vectoring, near 2^29 at the
                                    end of rotation
   Double magnitude, 31 bits        Below 2^29.6, since x is below 2^29.3
   Derotation sum, 29 bits          At most 2^27 in magnitude (Section 4.3)
   Window sum, 19 bits              Exact width (Section 4.3)
   Joint estimate, sat16            The first slot of every window is derotated by cos 2047 and sin 0,
                                    so the average lies within -32,764 to 32,763 for every L
   Smoother pre-add, product, sum   Exact widths of 17, 27 and 29 bits (Section 4.3)
   ===============================  ===================================================================

Sums of angles wrap modulo one turn by definition and are not narrowings.

Each detector takes the saturation condition of its narrowing in the cycle in
which the narrowing's result is registered, qualified by the valid flag of
that stage and by the slot rule above, and registers it in a flag flop of its
unit. The detectors are listed below (dmrs_jce Saturation Status ECO Plan,
Section 4).

.. table:: Saturation detectors

   ========  ==============  ===========================================================================
   Bit       Unit            Flag
   ========  ==============  ===========================================================================
   0, 1      u_correlator    Rounded lag product (re or im) or power of any lane out of range, lag
                             products of slots 1 and up only
   2         u_tracker       Divider saturation of a rho division, read in the window decision cycle
                             of a slot below n
   3         u_tracker       Carry out of a saturating sum of the gain recursion, or the sign of a
                             clamped difference
   4         u_tracker       Divider saturation of a gain division
   5         u_tracker       Out-of-range product in the phase or step update of a slot below n
   6         u_tracker       Out-of-range rounded cos or sin of a slot below n
   7         u_combiner      Out-of-range rounded derotated term (re or im) of any lane
   8         u_smoother      Out-of-range rounded output (any estimate, re or im)
   ========  ==============  ===========================================================================

A flag is a one-cycle event. It is written in every cycle of its unit's
clock and never under an enable, so synthesis gives it no clock gate of its
own, and it is low once its unit is idle. In ``u_registers`` each flag is
taken into an event flop and then into its sticky bit, both on the ungated
``clk``. Neither the flags nor the events join the register file's ``busy``,
because a flag can be unknown in four-state simulation when a tile reads
memory words that no tile wrote, and it must not reach a clock gate's enable.
Every new flop takes its unit's synchronous core reset, so a core reset of
one cycle leaves no flag behind. At two lanes the change adds 27 ``SDFH``
scan flops: two flags in the correlator, five in the tracker, one each in the
combiner and the smoother, nine event flops and nine sticky bits. Their
placement, clock leaves and scan order are given in the dmrs_jce Saturation
Status ECO Plan, Sections 8 and 9.

A narrowing registered at edge E0 sets its flag at E0, its event at E1 and
its sticky bit at E2. The last narrowing of a tile is the smoother's last
output. When it is registered at E0, its estimate beat is accepted at E3 at
the earliest and the tile's first information beat at E4, so every bit of a
tile is set at least two edges before the tile's last output beat is
accepted. The flags of the correlator and the tracker come far earlier.

5 Memory and passes
===================

5.1 Organization
----------------

Macro m of the row (counted from the west) holds antenna m. Each macro is a
``fakeram_256x128`` of 256 words of 128 bits, and a word holds four adjacent
subcarriers of one antenna, slot and symbol. The word address is
{half, slot[1:0], symbol, group[3:0]}, where group is the subcarrier divided
by four. A half uses 96 words of its 128 (4 slots, 2 symbols, 12 groups), and
groups 12 to 15 are unused. The figures that rest on the macro's timing and
power model are estimates, because ``fakeram_256x128`` is an abstract model.

5.2 Read order
--------------

Both passes read one word every other cycle and alternate the two antennas of
a pair (a and a + 8) on every word. Estimates 0 and 1 of a word enter the two
lanes in the cycle after it arrives and estimates 2 and 3 in the next, from a
copy of the word. The loops are listed below from outer to inner.

.. table:: Read order

   ===========  ===================================================================
   Pass         Loops, outer to inner
   ===========  ===================================================================
   Correlation  pair p, symbol, group, slot 0 to n - 1, antenna (p, p + 8)
   Combining    window w, pair p, group, symbol, slot in window, antenna (p, p + 8)
   ===========  ===================================================================

Each correlator lane keeps a history of the estimates it has taken in the
correlation pass. Because the reads alternate a and a + 8 on every word, the
estimate of the previous slot at the same antenna, symbol and subcarrier is
always a fixed number of estimates back, four at 2 lanes (two at 4 lanes).
The lane therefore takes it from the end of the history without a select,
and the lag product of slot s is formed when the estimate of slot s arrives.
A slot 0 word gives power only.

In the combining pass each lane keeps one window sum for each antenna of the
pair and each of the two estimates that it takes from a word. The word that
completes a group (last symbol, last slot of the window) releases the sums to
the scale stage, and a register holds estimates 0 and 1 of the group until
estimates 2 and 3 follow a cycle later.

Reads come every other cycle, and consecutive reads always belong to the two
different antennas of a pair. The last read of a pair and the first of the
next also belong to different antennas. A macro is therefore read at most
every fourth cycle, and the same holds across the boundary between the passes
and between tiles.

5.3 Write and read conflicts
----------------------------

Ingest writes the fill half while the sequencer reads the other half of the
same macros. Reads and writes are issued from one issue register, and a write
to the macro that is read in the same issue cycle waits. The read wins,
because stopping the read path would need a hold at every stage behind it.
No read is issued in the next cycle, so the write goes out then, and the
wait is exactly one cycle. The tile memory signals this
with ``wr_ready = !(rd_valid && rd_antenna == wr_antenna)``.

5.4 Read path and memory latency
--------------------------------

The issue register sits at the middle of the row. The request bus (address,
antenna select, read and write flags and 128 bits of write data) runs outward
to both ends of the row in four registered stages and serves the macros on
its way back toward the middle, through an input register at each macro. Two
registered OR chains, one register per channel, bring the read words inward
to one join register at the middle. A chain stage ORs a macro's word only
under its own registered read select, so an unselected macro's output, which
the model drives unknown when its enable is low, never reaches the chain.

The way out, the way back to a macro's channel and the chain back to the
middle add to the same number of stages for every channel, so every macro's
word reaches the join register ``MEM_LATENCY`` = 11 cycles after issue. The
tile memory's source gives the stage-by-stage count. A fixed latency lets the
sequencer delay the tags of each read by 11 cycles and lets a conflict be
resolved once, at issue.

5.5 Tile handling
-----------------

Ingest fills one half. When the ``s_axis_tlast`` beat is written, it hands the
half to the sequencer with the slot count n (one more than the highest slot
index of the tile's beats) and the error flag, and opens the other half for
the next tile as soon as that half is free. After a core reset ingest starts
in half 0. The beat counter saturates, so no tile length can wrap it to a
legal count. The tile rules and error outcomes are those of the dmrs_jce
Interface Specification, Section 4.

5.6 Output credit
-----------------

Output backpressure never stops the read path. Instead, the sequencer issues
a group-completing combining read only when
``fifo_free > groups_in_flight + 4``, where ``groups_in_flight`` counts the
issued group-completing reads that have not yet produced a FIFO write. Four
FIFO entries are always kept for the slot information beats (n is at most 4).
The output loads a tile's slot information from the tracker at the tile's
combining start, and the sequencer starts no combining pass while
information beats of the previous tile are pending, so a later tracker run
cannot replace them.

``fifo_free`` is a register. A FIFO write is taken off it at once, but a read
is credited back one cycle late, from a registered copy of the read decision.
``m_axis_tready`` therefore reaches only the read decision, the read pointer
and the stream registers, and not the adder of the room count. The room then
reads at most one entry low, because at most one beat leaves per cycle. A low
reading can delay a memory read by a cycle but can never let the FIFO
overflow, and the budget below counts it as one more entry.

With windows of one slot, the densest case, a group completes every second
read, which is every fourth cycle at 2 lanes, and the output drains one beat
per cycle while ``m_axis_tready`` is high. A pipeline of D cycles from the
issue of a group-completing read to the return of its credit then holds
about D / 4 groups, and the smoother holds one more group for each of its two
antenna streams. The credit rule never holds the reads at full rate while
D / 4 + 2 groups, the 4 reserved entries and the 1 entry of the late read
credit stay below the FIFO depth of 32, which is D below 100 cycles (50 at
4 lanes). The stages of D are listed below.

.. table:: Read-to-credit pipeline at 2 lanes

   ========================================  ========
   Stage                                     Cycles
   ========================================  ========
   Read request register                     1
   Memory latency                            11
   Combiner                                  8
   Smoother, from its input to its output    5
   FIFO write to ``fifo_push``, and count    2
   Total D                                   27
   ========================================  ========

D = 27 holds about 7 groups, so the count needs about 7 + 2 + 4 + 1 = 14 of
the 32 entries, and the depth keeps a margin of 18 entries against full-rate
reads.

6 Tracker
=========

The tracker is defined bit-exactly by its model and described in Tracker
numerics, which gives its formats, angle table, rounding points, gain
recursion and schedule. Its main points are these.

* C(s) is narrowed by saturation to 24 bits signed and P(s) to 24 bits
  unsigned before the CORDIC.
* A 20-iteration CORDIC in vectoring mode, after a pre-rotation into the
  right half plane, gives the angle of C(s) as a 32-bit binary angle and its
  magnitude, whose gain is removed by a constant multiply. A zero C(s) gives
  the angle 0 from revision 1.2 on (release 3.0) and 99.88 degrees, the sum of
  the angle table, in revisions 1.0 and 1.1 (Tracker Numerics, Section 3).
* rho(s) = abs(C(s)) / ((P(s-1) + P(s)) / 2) is formed by a divider and
  saturates at 0xFFFF in unsigned Q1.15. A window opens at slot s when rho(s)
  is below the threshold.
* The Kalman state (phase and phase step per slot) is cleared when a window
  opens. Its measurement is the phase accumulated from the correlation
  angles within the window. The gains of the first, second and third update
  of a window depend only on the noise registers, so they are computed during
  the correlation pass.
* A 20-iteration CORDIC in rotation mode gives the cos/sin pair of each
  slot's filtered phase in Q1.11.

The latency from ``corr_done`` to ``track_done`` is exactly 92 cycles for
every slot count and window pattern, within the turnaround budget of Section
7. The gains
are ready 151 cycles after ``tile_start``, well before the shortest
correlation pass ends (384 reads of a one-slot tile, 768 cycles at 2 lanes).
The tracker samples the settings at ``tile_start`` with the rest of the active
set. The tracker is built from three iterative CORDICs, three restoring
dividers and one shared four-stage multiplier, and no register-to-register
path holds more than one add of up to 34 bits or one 16 by 17 bit partial
product.

7 Throughput
============

A full tile takes 1,536 reads in each pass, one every other cycle, so the
lanes take 6,144 cycles per full tile, as the requirements give for 2 lanes.
The sustained tile spacing is at most 6,144 + 128 = 6,272 cycles for any
arrival order, for the reasons given in the dmrs_jce Interface Specification,
Section 9. The sign-off goal on the tile spacing (``bench_tile_cycles``)
holds this 2-lane bound. The 128 cycles between the passes are budgeted as
listed below.

.. table:: Turnaround budget between the passes

   ===============================================  ================
   Step                                             Cycles
   ===============================================  ================
   Read request register after the last issue       1
   Memory latency of the last correlation read      11
   Correlator lanes, cross-lane sum, accumulator    7
   Tracker, ``corr_done`` to ``track_done``         92
   Sequencer restart after ``track_done``           2
   Total                                            113 (128 allowed)
   ===============================================  ================

The workload run of signoff-9 measures a spacing of 6,255 cycles, the two passes'
2 x 3,070 cycles from first to last issue, the 113 cycles between them and 2
cycles from the last combining issue to the next tile's first.

The combiner (8 cycles at 2 lanes), the smoother and the output add the same
delay to the completion of every tile, so they do not add to the spacing. At
4 lanes the reads come every cycle, the lanes take 3,072 cycles per full tile
and the bound is 3,072 + 128 = 3,200 cycles.

8 Clocks, resets and modes
==========================

8.1 Clocks and crossings
------------------------

The two clocks are asynchronous. Their figures are listed below.

.. table:: Clocks

   ===========  ===========  ===========  ===========================
   Clock        Mode         Period       Uncertainty, setup / hold
   ===========  ===========  ===========  ===========================
   ``clk``      ``func``     740.7 ps     22 ps / 10 ps
   ``clk``      ``shift``    10 ns        22 ps / 10 ps
   ``cfg_clk``  both         10 ns        0.3 ns / 0.3 ns
   ===========  ===========  ===========  ===========================

The transition on every pin of both clock trees is at most 74 ps, a tenth
of the core period, at every corner and in both modes. A slow edge widens
the spread of the flops' clock-to-output delay and hold times, and the
delay of a tree stage grows with the transition it receives. The tree is
built to 50 ps at SS on the placement's wire estimate, which leaves 24 ps
for what the routed wires add. Each tree driver whose net also feeds a macro
clock buffer takes the root buffer's size, because those buffers add long
wires to the net. On route-18 the worst tree pin is 64.1 ps at SS and 52.3 ps
at FF (Reset, scan shift and gated-flop checks, Section 6).

Every signal that crosses between the clocks goes through a ``jce_sync``
two-flop synchronizer. The register port passes the request, the write flag,
the address and the write data into ``clk`` through synchronizers, and the
acknowledge and the read data back into ``cfg_clk`` the same way. The data
bits are held stable under the request level. The configuration side sets
them one ``cfg_clk`` cycle before it raises the request and changes them
only while the request is low, so every synchronized data bit has settled
before the synchronized request is seen. In the other direction the core
sets the read data one cycle before it raises the acknowledge and holds it
until the next read. The crossings are listed below.

.. table:: Clock domain crossings

   ======================================  ============  ========================================
   Signals                                 Direction     Form
   ======================================  ============  ========================================
   ``rst_n``                               in to clk     two-flop synchronizer, then distribution
   ``cfg_rst_n``                           in to cfg     two-flop synchronizer, no distribution
   Request, write flag, address, data      cfg to clk    two-flop synchronizers, 42 bits, data
                                                         held stable under the request level
   Acknowledge and read data               clk to cfg    two-flop synchronizers, 33 bits, data
                                                         held stable under the acknowledge level
   Core reset request                      clk to cfg    two-flop synchronizer of a level
   Blocked answer                          cfg to clk    two-flop synchronizer of a level
   ======================================  ============  ========================================

8.2 Reset sequence
------------------

Both resets are asynchronous inputs, and every flop uses a synchronous reset.
The core reset reaches the units through a registered distribution tree. The
flops of the configuration side take the output of the ``cfg_rst_n``
synchronizer directly, with no tree, so that the reset clears them by the
fourth ``cfg_clk`` edge after the fall. The domain is small and sits near its
pins, so the synchronizer output reaches every flop within the 10 ns period.
The core reset runs as a handshake with the configuration side, so that no
register access is acknowledged while the register file is in reset.

1. ``rst_n`` falls and is synchronized into ``clk``.
2. The synchronized request crosses into ``cfg_clk``. The configuration side
   stops acknowledging, holds any request in progress, and raises its
   blocked level.
3. The blocked level crosses back into ``clk``, and only then does the
   internal core reset start. It clears every core flop, including the
   coarse gate enable registers, which are forced on while the reset is
   asserted so that every gated flop sees clock edges.
4. After ``rst_n`` rises, the core reset ends and the core reset request is
   released. The units leave reset 6 ``clk`` cycles after ``rst_n`` rises.
   The core side of the register port leaves reset waiting for a low request
   level, so a level that stayed high through the reset is not served a
   second time. The configuration side then unblocks and replays a held
   request.

While ``cfg_rst_n`` is asserted the blocked level reads as blocked, so a core
reset never waits for a configuration side in reset, and the block register
resets to blocked. The blocked level shows the reset notice as it was two
``cfg_clk`` edges earlier, so a core reset that starts shortly after a
configuration reset or after another core reset can start on a level left
from that reset, which can then fall while ``rst_n`` is low. In revision
1.3 the reset root holds itself from its rise until the synchronized request
ends, so a core reset runs without a break until after ``rst_n`` rises, and
the port takes or resumes an access only while the synchronized notice is
low as well as the blocked level (dmrs_jce Design Review, D7).

The configuration reset alone clears the configuration side and leaves the
core running. Because the port registers clear at the fourth ``cfg_clk`` edge
after ``cfg_rst_n`` falls, ``cfg_ack`` can rise only at the first 3 edges, and
the access was then performed once. Any other access in progress is dropped.
Its request level falls when the port clears, and a core that has already
taken it completes it and lowers its acknowledge before ``cfg_rst_n`` rises
(Section 8.3). Two rules of the port keep the next access in step. The
configuration side raises a new request level only while the synchronized
acknowledge is low, and the core side raises its acknowledge only for a
request level that it has seen rise. No acknowledge of a dropped access
therefore reaches ``cfg_ack`` after the reset, and the first access after it
takes its own. The outcomes seen at the ports are given in the dmrs_jce
Interface Specification, Sections 3 and 8.

8.3 Reset lengths
-----------------

The core reset root is formed from the synchronized ``rst_n`` and the blocked
answer, so ``rst_n`` must stay low until the answer has come back and the
root has been set. That is the longest path from the fall of ``rst_n`` to the
root, counted with T = 740.7 ps for ``clk`` and C = 10 ns for ``cfg_clk``.
Each synchronizer counts one period more than its two flops, for the wait
until the first edge that samples the level. The core's distribution tree and
the gate enable registers need no extra length, because the release passes
through the same registers as the assertion, so every copy of the reset is
held as long as the root.

The configuration reset must last until an access that it drops has finished
on both sides of the crossing. Its synchronizer takes up to 3 C and the port
registers clear at the next edge. The request level of the dropped access,
now low, then takes up to 3 T to reach the core, and a core that had just
seen the request rise completes the access and lowers its acknowledge at most
3 T later. The return of that low acknowledge into ``cfg_clk`` needs no extra
length, because the port leaves reset only after the rise of ``cfg_rst_n``
has passed its own synchronizer, and by then the synchronized acknowledge is
low. The lengths are listed below, and the testbench applies exactly these
lengths.

.. table:: Minimum reset lengths

   ==============================  ====================  ==========================================
   Reset                           Minimum length        Made up of
   ==============================  ====================  ==========================================
   ``rst_n`` alone                 8 T + 4 C = 45.9 ns   3 T synchronizer into clk, 1 T notice
                                                         register, 4 C crossing and blocked
                                                         register, 3 T synchronizer back,
                                                         1 T reset root
   ``cfg_rst_n`` alone             4 C + 6 T = 44.5 ns   3 C synchronizer into cfg_clk, 1 C port
                                                         registers, 3 T dropped request into
                                                         clk, 3 T core completes the access and
                                                         lowers its acknowledge
   ``rst_n`` and ``cfg_rst_n``     45.9 ns and 44.5 ns   each as alone
   ==============================  ====================  ==========================================

In ``shift`` T is 10 ns, so ``rst_n`` must be held for at least 120 ns and
``cfg_rst_n`` for at least 100 ns.

8.4 Modes and scan
------------------

The block has two modes. In ``func`` ``scan_en`` is 0 and both clocks run at
their functional periods. In ``shift`` ``scan_en`` is 1 and ``clk`` runs at
10 ns. Scan is full scan with ASAP7 ``SDFH`` flops, swapped in after the
floorplan and stitched by location after global placement. There are 16
chains, and chain 15 holds the flops of the ``cfg_clk`` domain, so no chain
mixes the two clocks.

Once the clock trees are built, each domain's flops are restitched in the
order of its tree, so that neighbours on a chain hang on the same leaf
wherever they can, and by location within a leaf. A link between flops on
different clock gates carries the skew of their uncommon clock paths and the
5% derate on them. On the tree of route-11 before repair, 1,772 scan inputs
missed hold at FF in ``shift`` on the placement's estimate, and 3,861 had
under 5 ps; restitched along the tree, 237 had under 5 ps, 149 of them on the
``cfg_clk`` chain (Hold repair and scan order, Section 2). The ``cfg_clk`` chain cannot avoid hold padding, because its 0.3 ns hold
uncertainty applies to every link, which therefore takes about 0.3 ns of
delay cells at FF.

9 Clock gating
==============

Each unit has a coarse ``jce_clock_gate`` near the clock root, wrapping an
``ICGx1_ASAP7_75t_L`` or ``ICGx2_ASAP7_75t_L`` cell whose scan enable pin is
tied to ``scan_en``. Its enable is the unit's ``busy`` level registered one
cycle ahead, so the enable path starts at a flop next to the gate. While its
domain's reset is asserted every enable is forced on. Synthesis adds fine
gates below the coarse ones.

The ingest skid buffer, the synchronizers and the register request logic stay
on the ungated clock, because they must capture a transfer that arrives
without notice. At least 90% of the flops must sit behind a gate, and the
standard-cell power at idle (clocks running, no tiles) must be at most 15% of
the power at full load. The gated-flop check finds 98.96% of the 18,950
flops behind a gate in route-18 (Reset, scan shift and gated-flop checks,
Section 6).

10 Floorplan
============

10.1 Outline
------------

The die is a 2:1 rectangle at 62% utilization, counting cells, taps and
macros over the core, and the outline is fixed at RTL freeze from the placed
cell area. The sixteen macros of 16.72 um by 84.0 um cover 22,472 um2. ASAP7
blocks of this kind were taken to place at about 0.12 um2 per cell (synth-2
later measured 0.153 um2, First synthesis at full size, Section 2), so the
85,000 planned
cells take about 10,200 to 11,500 um2. The outline follows as listed below.

.. table:: Outline from the placed cell area

   ==============================  ==============  ==============
   Quantity                        10,200 um2      11,500 um2
   ==============================  ==============  ==============
   Core area at 62%                52,697 um2      54,794 um2
   Core height (2:1)               162.3 um        165.5 um
   Core width                      324.6 um        331.0 um
   Width left beside the macros    57.1 um         63.5 um
   Channel width (8 channels)      7.1 um          7.9 um
   Datapath band height            78.3 um         81.5 um
   ==============================  ==============  ==============

Two macros stacked would be 168 um high, more than either core height, so the
macros stand in one row along the north edge, flush with it.

The outline was fixed at RTL freeze from the placement of route-7, the
2-lane block with port buffers, whose placed area is listed below. The core
height is rounded up to whole rows of 0.27 um, and the core keeps a margin
of 1.08 um on every side so that the die is exactly 2:1. The floorplan script
takes these values as they stand, and the floorplan check holds every placed
design to them and to 61% to 63% utilization.

.. table:: Fixed outline

   ==================================  ======================
   Quantity                            Value
   ==================================  ======================
   Standard cells at placement         80,242, 13,811.9 um2
   Taps                                7,757, 226.2 um2
   Macros                              16, 22,471.7 um2
   Placed area                         36,509.8 um2
   Core area at 62%                    58,887 um2
   Core height (634 rows)              171.18 um
   Core width                          344.52 um
   Die                                 346.68 um by 173.34 um
   Utilization at placement            61.91%
   ==================================  ======================

10.2 Macro row and channels
---------------------------

The ``fakeram_256x128`` pins all lie on one 84 um edge on M4, and the macro
blocks M1 to M4 over its whole area. The macros therefore face in pairs, the
western one of each pair mirrored (MY) and the eastern one in R0, across eight
channels, which open south into the datapath band. Macros of neighbouring
pairs stand back to back.

Each channel holds the input registers of its two macros (address, enable and
write flag), one 128-bit write data register, one 128-bit stage of a read
chain and its OR gates. That is about 280 scan flops of 0.36 um2 and 128 OR
gates, about 115 um2 of the 600 um2 of a 7.1 um channel (the channels were
built 9.524 um wide, Layout flow in make, Section 2.1), so about four fifths
of the channel is left for hold buffers, which the macro inputs need (about
50 ps at every corner), and for taps. The channel rows are too short for the
stock tap placement, so the flow places their taps by script.

The signals along the row run on M6, which is horizontal and free over the
macros. Between neighbouring channels pass the request bus out and back
(about 2 x 142 wires) and one read chain (128 wires), about 410 wires. An
84 um macro offers 1,312 M6 tracks at the 0.064 um pitch, so the row uses
about a third of them.

10.3 Datapath band and pins
---------------------------

The datapath band runs west to east below the row. The ingest registers sit
at the west edge near the input pins. The correlator and combiner lanes sit
under the middle of the row, where the issue register and the join register
are, with the tracker beside them. The smoother, the output FIFO and the
output registers follow toward the east edge and the output pins. The
configuration domain sits at the south edge near its pins, and the clock root
near the south centre.

The pin sides are listed below.

.. table:: Pin sides

   =========  ================================================================
   Edge       Ports
   =========  ================================================================
   West       ``s_axis_*``
   East       ``m_axis_*``
   South      ``clk``, ``rst_n``, ``cfg_*``, ``scan_*``
   =========  ================================================================

11 Power grid and IR drop
=========================

The grid has M1 and M2 rails and straps up to M9. M8 and M9 carry only power,
and signal routing uses M1 to M7. Straps cross the macros on M5 and above and
drop onto the macros' M4 supply pins.

Static IR drop is at most 3% of the supply on each rail, which is 18.9 mV at
0.63 V. The block is one level, so the whole budget is its own. The
macros are taken at 1.5 mW each, 24 mW for the sixteen, which is about 38 mA
at 0.63 V. The cell power comes from the workload run's activity. Because the
macros draw their current in the north half and the lanes in the band below
the middle of the row, the straps over the row and over the lanes set the
drop. The straps are listed below, VDD and VSS interleaved evenly at each
pitch, with pins along every M9 strap.

.. table:: Power straps

   =====  ===========  ==================  ==========================================
   Layer  Width        Pitch of one net    Reason
   =====  ===========  ==================  ==========================================
   M5     0.216 um     2.16 um             Cuts of every M2 to M5 stack
   M6     0.288 um     10.8 um             Every other strap left free for the buses
   M7     0.544 um     5.4 um              Drop along M7 between M8 crossings
   M8     1.600 um     5.4 um              Chip grid and lateral spread
   M9     1.600 um     5.4 um              Pins of the chip grid
   =====  ===========  ==================  ==========================================

M6 had the fewest free tracks at global route, and with straps at 5.4 um it
kept 5 to 13 tracks over the capacity held for detailed routing (route-11,
grt-10). At 10.8 um the flow's own estimate at SS with the default activity,
which is about twice the workload's power, reads 2.73% on route-18, against
1.74% on route-11 (Hold repair and scan order, Section 5). Sign-off reads
the drop from the workload's activity, which is the figure that this section
limits.

12 Timing budgets and Vt mix
============================

The core period is 740.7 ps. Less 22 ps of setup uncertainty and 5% OCV on
the path delays, about 680 ps remain for a register-to-register path at SS. Placed timing at
the slow corner, with scan flops, clock gates, OCV and uncertainty in, must
come within 5% of the period (37 ps) before the flow goes further.

The port budgets are counted from the mean clock arrival. Each port is driven
by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. The budgets are listed below.

.. table:: Port budgets

   ==========================================  =========  ==========  =========================
   Ports                                       Mode       Budget      Left inside the block
   ==========================================  =========  ==========  =========================
   ``s_axis_*`` inputs and ``s_axis_tready``   ``func``   330 ps      about 390 ps
   ``m_axis_*`` outputs and ``m_axis_tready``  ``func``   300 ps      about 420 ps
   ``cfg_*``                                   ``func``   5 ns        about 5 ns
   ``scan_*``                                  ``shift``  2.5 ns      about 7.5 ns
   ==========================================  =========  ==========  =========================

Every output comes from a register through its port buffer. Most inputs go
straight into a register, while ``s_axis_tvalid`` and ``m_axis_tready`` pass
the skid buffer and the output read logic first.

The known long paths and their plan are listed below.

.. list-table:: Long paths
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Plan
   * - Macro read
     - Registered in the channel beside the macro after at most a two-input
       select and the chain OR.
   * - 40-bit saturating accumulate
     - One add per cycle from a registered cross-lane sum.
   * - cos/sin pair and pass controls to every lane
     - Registered copies per lane.
   * - Coarse gate enables near the root
     - Enables registered one cycle ahead.
   * - Read chain along the row
     - One register per channel, 128 wires between neighbours on M6.

Hold is met at FF with the clocks' hold uncertainty, 10 ps on ``clk`` and
0.3 ns on ``cfg_clk``. The routed repair keeps 3 ps of hold slack on register
paths, where the flow extracts and times as sign-off does, and 6 ps on port
paths, whose budgets count from a register that each timing session picks
near the mean clock arrival, over both corners in the flow and at one corner
in sign-off. The macros are clocked from their own buffers four tree levels
above the nearest leaf. On route-18 their mean clock arrival at SS is 56.3 ps
ahead of the registers' mean (Reset, scan shift and gated-flop checks,
Section 6), which covers most of the 50 ps of hold that the memory's inputs
need. Delay cells pad the write data inputs where it does not (Hold repair
and scan order, Section 7).

Flops and clock buffers are LVT. Logic is LVT, with SLVT only where timing
needs it, and SLVT stays at or below 28% of the cells. The share is counted
on each release's handed-off netlist, after the clock tree, repair and the
routed ECO, less fill, decoupling and tap cells, by the project's own check
(``make check-vt``), which also fails on an SLVT flop or clock gate.

13 Sizing
=========

The lane count is set to the legal value whose placed cell count comes
nearest the 85,000 placed cells of the requirements, which accept 2 to 4
lanes. The choice was made on the figures of the first runs, a 4-lane
placement and a 2-lane synthesis. At 4 lanes the placed block was already
about 12,000 cells above 85,000 before the clock tree and hold buffers were
added, while the 2-lane synthesis came about 9,000 cells below it, so the
block is built with LANES = 2. The correlator and combiner lanes are the only
units whose size follows the lane count.

The figures are listed below, each with the run that gave it. Cells count
standard cells without taps and fill.

.. table:: Cell counts by lane count

   ============================================  ============================  ============================
   Figure                                        4 lanes                       2 lanes
   ============================================  ============================  ============================
   Synthesized cells, first synthesis            91,807 (synth-2)              76,312 (synth-4)
   Synthesized cells, current flow                                             76,809 (synth-5)
   Placed cells, before the clock tree           97,626 (synth-3 placed)       79,841 (place-7)
   Routed cells, with tree, hold and repair      113,519 (route-1)             95,777 (route-6)
   Placed cells, final flow                                                    80,578 (route-18)
   Routed cells, final flow                                                    91,648 (route-18)
   Lane cycles per full tile                     3,072                         6,144
   Tile spacing bound                            3,200                         6,272
   ============================================  ============================  ============================

At 2 lanes, in place-7 and route-6, placement adds 3,032 cells to the
synthesized count, and the clock tree, hold repair and timing repair add
15,936 more. The routed block holds 12,561 delay cells. The block stays flat, because sign-off fits about 110,000
synthesized cells in one ASAP7 level and a flat block keeps the lanes'
one-cycle paths out of partition budgets.

In the final flow (route-18) placement adds 3,769 cells to the synthesized
count of synth-5, and the clock tree and repairs add 11,070 more, 91,648 in
all. Of these, 7,189 are delay cells. Hold repair inserted 2,119 cells on
scan inputs, 1,408 of them on the ``cfg_clk`` chain, 1,053 on ``cfg_clk``
data paths and 1,986 on the macros' write data inputs (Hold repair and scan
order, Sections 6 and 7). Route-11, whose chains were stitched before the
tree, held 14,753 delay cells, and 11,293 inserted cells fed scan inputs.

14 Verification plan
====================

14.1 Testbench
--------------

The self-checking top-level testbench is written from the dmrs_jce Interface
Specification and the reference model, not from the RTL. It
compares every output beat bit-exactly and in order against the model, checks
the handshake rules of both streams, and reads every register against the
register map. An errored tile is checked by beat count and flags only. The
runs are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - workload
     - Sustained full 4-slot tiles with both streams never held. Prints the
       tile spacing (``FIGURE tile_cycles``, at most 6,272), then an idle
       stretch, and the times of both windows for the power measurement.
   * - orders
     - Time-ordered and antenna-fastest arrival. Each prints its tile spacing
       against 6,272.
   * - adversarial
     - Beats alternating a and a + 8 of the pair being read. Prints its tile
       spacing against 6,272.
   * - sizes
     - 1-slot and 4-slot tiles, a short and a long tile, a subcarrier error.
   * - backpressure
     - One-slot windows with ``m_axis_tready`` dropped at every cycle offset
       and for long stretches, including a stall of more than 1,800 cycles
       across a tile boundary.
   * - idle
     - A tile and a register access after a long idle gap.
   * - core_reset
     - The core reset alone in mid-traffic, then a beat and an access in the
       first cycle after it ends.
   * - cfg_reset
     - The configuration reset alone in mid-traffic, first with no access
       open and then at its minimum length in each ``cfg_clk`` cycle of a
       write and of a read, each followed by an access at once. A dropped
       write must be applied once with its own data or not at all, and the
       next access must be performed once with its own ``cfg_ack``.
   * - reset_min
     - Both resets at their minimum lengths, alone and together, from a
       random start state, and a core reset at each ``cfg_clk`` offset of a
       write and of a read.
   * - windows
     - Windows closing at every slot, thresholds 0 and 0xFFFF.
   * - registers
     - Staged writes during a tile, commit timing, readback, W1C, unmapped
       addresses.

Revision 1.1 adds the saturation run of the testbench, in which the
reference model gives the ``SATURATION`` bits of each tile as a 9-bit mask
from the same arithmetic as its outputs. The run sets each bit with a tile
that sets it alone (``LAG`` together with ``POWER``, and ``FILTER`` together
with ``GAIN``), sends a tile that sets none, and checks a W1C clear, the
reset value and the reads at the tile boundaries of the dmrs_jce Interface
Specification, Section 6.4. Detector unit tests cover each detector of
Section 4.5. Each test that sets a bit is also run once on the RTL of
revision 1.0, where it must fail (dmrs_jce Saturation Status ECO Plan,
Section 7).

Revision 1.2 adds a still case to the windows run, played after the windows
case, which checks the output against the channel itself as well as against
the model. The bench keeps twelve runs, the most that sign-off takes. Two
tiles of four slots, under
the reset settings and at ``THRESHOLD`` 0, hold one value per antenna whose
I and Q lie within -480 to 480, so every lag product and power rounds to 0.
Every slot information beat must carry phase 0 and step 0, and the joint
estimates must lie within 1% RMS of the channel. The tracker unit test
adds zero correlations at each slot pair. The run fails on the RTL of
revision 1.1 (Zero correlation angle, Section 2).

14.2 Other checks
-----------------

Unit testbenches check the datapath units and the tracker against the
reference model. The control testbench (control_top) drives the whole block
and reaches inside it. Among its cases it resets the configuration side at
its minimum length in each ``cfg_clk`` cycle of a write and of a read, early
and late in the cycle, and checks that the dropped access was performed at
most once and that the next access is performed once with its own
acknowledge. Its runner plants faults in a copy of the RTL, among them a
configuration reset through a register tree, and expects each to fail.

The port timing testbench measures the reset, handshake and error timing
that the dmrs_jce Interface Specification states from simulation (the rise
of ``s_axis_tready`` and of ``cfg_ack`` after ``rst_n``, the acknowledge
latency, the short ``rst_n`` pulse bands, the ``ERROR`` set edge and the
hold of back-to-back one-beat tiles) and fails on any figure that differs
(Port timing probes).

Short scripts of the project cover what the sign-off command does not
measure: a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, the idle to
full-load power ratio and the share of gated flops from the workload run's
activity, and a check of the placed design against the floorplan and scan
targets (utilization, keep-outs, pin sides, macro orientation, chains and
routing layers). Each of them is shown to fail once on a bad input (First
placement, Section 4; Clock gate test enables and flop Vt, Section 2.4;
Reset, scan shift and gated-flop checks, Sections 2 to 5; Hand-off views,
clock figures and idle power ratio, Sections 3 and 4).

14.3 Sign-off
-------------

Sign-off runs the testbench on the RTL and the netlists, with coverage and
mutants, and checks equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets, slew, capacitance and fanout, placement, routing, antennas, the
power grid and static IR drop, DRC and LVS. CI runs the design and testbench
checks, the mutants, the port timing testbench and the flow to its final
stage with the reset, scan shift, gated-flop and floorplan checks on every
change. The design is
signed off when one full run from a clean checkout passes at every level
together with the scripts of Section 14.2. Until then each miss stands in the
sign-off pending list with its figure.

15 Power and area recovery (release 1.2)
========================================

15.1 Aim
--------

Release 1.2 lays revision 1.1 out again from synthesis so that the block
draws less power and holds fewer cells, with the pins, the abstract and the
function of revisions 1.0 and 1.1. The RTL, the constraints and the
testbench are those of revision 1.1, and only the settings and scripts of
the layout differ. Releases 1.0 and 1.1 keep their own settings and are
rebuilt unchanged beside it.

15.2 Causes
-----------

The records of release 1.0 name the following causes of the spent power and
area (Hold repair and scan order, Sections 4, 5 and 7; First synthesis,
Section 3).

.. list-table:: Causes and their share in release 1.0
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Cause
   * - 7,189 delay cells (7.8%)
     - 2,461 pad ``cfg_clk`` data paths and scan links against the 0.3 ns
       hold uncertainty of that clock, and 1,986 pad the macros' write data
       inputs, whose drivers setup repair made faster than the 50 ps hold
       time of the macro view allows.
   * - Clock tree power, 16.5 mW of 41.5 mW at TT
     - The tree builder starts each gated net with the root buffer, so a
       ``BUFx16f`` stands behind each of the 2,122 clock gates and draws
       1.9 mW. The ``BUFx12f`` leaf drivers draw 7.1 mW, most of it the
       registers' clock pins.
   * - Sizing
     - Setup repair behind the tree resized 21,287 cells, most of them on
       paths that met, and 21,490 buffers and inverters draw 4.2 mW.
   * - Leakage at SS
     - The cells are LVT and SLVT only. The 15.8% of SLVT cells give 38% of
       the cells' leakage at SS, and no cell with spare slack is moved to a
       slower flavour.
   * - Default-activity drop of 2.73%
     - M6 keeps every other strap, so the M5 straps run twice as far to an
       M6 strap, and the clock tree, which toggles at full rate in the
       estimate, draws most of its 251 mW.

The breakdown of power by cell class comes from the final database of
route-18 priced with the workload's full-load activity at TT (power
breakdown run pwr-1).

15.3 Strategy
-------------

The recovery keeps the floorplan, the macro row, the pins, the scan
structure and the constraints of release 1.0, and changes the steps listed
below. Each was judged on full trials of the flow (Power and area recovery
trials, Section 1).

.. list-table:: Recovery steps
   :header-rows: 1
   :widths: 22 78

   * - Area
     - Step
   * - Threshold voltage
     - RVT joins LVT and SLVT in every step behind synthesis, flops
       included, so the statement of Section 12 that flops are LVT holds
       for releases 1.0 and 1.1 only. Setup repair picks each cell's
       flavour by slack and leakage, and most cells with slack come out
       RVT. SLVT stays under the limit of 28%. The RVT implant layers are
       left out of the abstract, whose whole-die M1 obstruction already
       keeps the chip's cells off the block, so that it stays that of
       release 1.0.
   * - Hold
     - Hold repair uses the RVT delay cells, which give about a fifth more
       delay each at FF than the LVT ones, and pads to 3 ps behind the tree
       instead of 5 ps, since the routed repair pads again on extracted
       wires.
   * - Sizing and power
     - Setup repair behind the tree changes only the cells of failing
       paths, and the repairs and placement price the cells' power under
       random inputs. The margin at global route is 20 ps.
   * - Clock tree
     - The trees take a ``BUFx4`` as root buffer, so that no gated net
       starts with a ``BUFx16f``. The drivers of the macro clock buffers
       keep the large buffer, since their wires set the clock transition.
   * - Grid and placement
     - M6 gets every strap back (5.4 um pitch), and M7 straps run at
       2.7 um. The target density falls from 0.60 to 0.50, and each SLVT
       cell is padded by one site, which spreads the clusters of SLVT gates
       where the default-activity estimate peaks. The strip under the macro
       row is held to 40% in global placement.

15.4 Targets and their measurement
----------------------------------

Each target is measured on revision 1.1 and on release 1.2 in the same way,
by sign-off where it gives the figure and else by the project's recovery
check, which reads the final netlists, the power runs and the layout's own
reports of both. The definitions are listed below.

.. list-table:: Recovery targets and their measurement
   :header-rows: 1
   :widths: 26 16 58

   * - Target
     - Limit
     - Measured as
   * - Delay cells
     - 5% of final cells
     - ``HB`` cells over all instances of the final netlist less taps,
       fill, decaps and macros, each delay cell classed by the pins that it
       finally feeds through delay cells, buffers and inverters
       (``cfg_clk`` data, ``cfg_clk`` scan link, ``clk`` scan link, ``clk``
       data, macro input, output port, logic).
   * - Standard-cell power, TT
     - 8% below 1.1
     - Power of the final database over the workload's full-load window at
       TT, with the activity of the final netlist's run, less the macros.
       Revision 1.1 gives 41.55 mW (eco-signoff-1).
   * - Standard-cell leakage, SS
     - 20% below 1.1
     - Leakage of the standard cells at SS, 100 C, over the workload's idle
       window, where it is three quarters of their power. Revision 1.1
       gives 2.53 mW.
   * - Static drop, default activity
     - 1.5% on each rail
     - The layout's own estimate at SS on the final database, default
       activity, macros at 1.5 mW each, fed over the M9 pins, worst node
       of each rail. Sign-off's figure with the workload stays reported.
   * - Global route
     - No track over
     - Tracks over the kept capacity, summed over the edges of the final
       congestion report of the global route stage.
   * - Router and DRC markers
     - None
     - Sign-off's router and DRC figures.
   * - Setup at SS in ``func``
     - At least +20 ps
     - Sign-off's worst setup slack, a goal of the sign-off configuration.
       Hold is held by the limits at every corner.

The budgets were set again from the trials, as findings P4, P5 and P7 of
the dmrs_jce Design Review asked. The delay cells of the ``cfg_clk`` domain
are fixed by its 0.3 ns of hold uncertainty, and about 1,700 remain with
the RVT delay cells. No single step gives 8% of the standard-cell power,
since the clock tree's buffers, the largest class, drew the same internal
power with the smaller root (Power and area recovery trials, Section 2).

15.5 Results
------------

The figures of release 1.2 against revision 1.1 are listed below. They come
from the final layout of trial r12-t6a, which the clean sign-off run
signoff-9 rebuilt byte for byte, and from the recovery check of that run
(r12-recovery-1). Power and leakage rest on the typical-only macro view and
are estimates.

.. table:: Recovery targets against revision 1.1

   ================================  ===============  =================  ==========  ======
   Target                            Revision 1.1     Release 1.2        Limit       Met
   ================================  ===============  =================  ==========  ======
   Delay cells of the final cells    7,197 (7.84%)    3,675 (4.15%)      5%          yes
   Standard-cell power, TT           41.55 mW         39.42 mW (-5.1%)   -8%         no
   Standard-cell leakage, SS, idle   2.53 mW          1.93 mW (-23.6%)   -20%        yes
   Drop, default activity, VDD       2.74%            1.41%              1.5%        yes
   Drop, default activity, VSS       2.37%            1.52%              1.5%        no
   Global route tracks over          1 (of 1.0)       3                  0           no
   ================================  ===============  =================  ==========  ======

The delay cells by the class of pin that they feed are listed below.

.. table:: Delay cells by class

   =====================  ============  ============
   Class                  Revision 1.1  Release 1.2
   =====================  ============  ============
   ``cfg_clk`` data       1,063         688
   ``cfg_clk`` scan link  1,402         1,027
   ``clk`` scan link      717           77
   ``clk`` data           1,635         1,322
   Macro input            1,984         173
   Output port            339           323
   Logic                  57            65
   =====================  ============  ============

The power target is missed by 2.9 points. The clock tree's buffers stay the
largest class, and the steps that would cut their number, removing the root
buffers behind the clock gates with each gate sized for its net's spread or
a looser transition aim, were not carried through. The VSS drop misses by
0.02 points, and the estimate moved by up to 0.8 points between trials of
one grid. Three single tracks stay over the kept capacity at the channels'
mouths, where rerouting their nets gave the same routes.

16 Speed grade 2.0 (1.5 GHz)
============================

16.1 Aim
--------

Release 2.0 runs ``clk`` at 666.6 ps (1.5 GHz) for a baseband card that
clocks its datapath at 1.5 GHz and keeps the block where it is. The
outline, the pins, the abstract and the port budgets in picoseconds are
those of release 1.0, so the grade is a drop-in at the same neighbours. The
function is that of revision 1.1, bit-exact against the unchanged model, and
the locked testbench passes unchanged on the grade's sources. The grade is
built from its own change set on the patched sources of revision 1.1 and
laid out from the flow of release 1.2 with an overlay of its own. Releases
1.0, 1.1 and 1.2 keep their sources and settings.

16.2 Timing budget
------------------

Less 22 ps of setup uncertainty and 5% OCV on the path delays, about 610 ps
remain for a register-to-register path at SS, against 680 ps at 1.35 GHz
(Section 12). The port budgets keep their picoseconds, so the share left
inside the block shrinks by the whole 74 ps, as listed below.

.. table:: Port budgets at 1.5 GHz

   ==========================================  =========  ==========  =========================
   Ports                                       Mode       Budget      Left inside the block
   ==========================================  =========  ==========  =========================
   ``s_axis_*`` inputs and ``s_axis_tready``   ``func``   330 ps      about 315 ps
   ``m_axis_*`` outputs and ``m_axis_tready``  ``func``   300 ps      about 345 ps
   ``cfg_*``                                   ``func``   5 ns        about 5 ns
   ``scan_*``                                  ``shift``  2.5 ns      about 7.5 ns
   ==========================================  =========  ==========  =========================

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in,
must come within 5% of the period (33 ps) before the flow goes past
placement, and the grade's setup goal at SS in ``func`` is +10 ps after
routing.

16.3 Long paths
---------------

The routed database of release 1.2, timed at 666.6 ps with its SS
parasitics, misses at 1,200 endpoints by up to 41.2 ps, and 1,569 endpoints
lie below +10 ps (timing probe g15-probe-1). The classes are the known long
paths of Section 12 and the arithmetic around them: the lanes' 16 by 16 and
16 by 12 bit products, the smoother's tap products and tap select, the
tracker's multiplier, CORDIC and divider steps and Kalman update, the
cross-lane sums and 40-bit accumulates, the combiner's scale and round, the
clock-gate enables, the output FIFO credit and the paths behind
``s_axis_tvalid`` and ``m_axis_tready``. That layout was sized for
740.7 ps, however. Revision 1.1 synthesized at 666.6 ps misses by 6 ps
before placement, comes to +10.8 ps after placement with ideal clocks, and
laid out with the flow of release 1.2 closes every class in both modes at
every corner: sign-off gives +26.7 ps of setup at SS and +2.2 ps of hold at
FF (trial g15-t0, sign-off run g15-so-1). No class therefore needs a
pipeline stage, and the grade's RTL is that of revision 1.1. The paths are
closed by sizing and by SLVT cells, whose share rose from 19.5% to 27.4%
with the repair margin of release 1.2, and came to 21.3% with the grade's
margin (Section 16.5, trial g15-t5a).

16.4 Cycle budget
-----------------

With the RTL unchanged, the turnaround stays 113 of its 128 cycles (Section
7), the tracker's latency stays 92 cycles, its gains are ready 151 cycles
after ``tile_start``, and the tile spacing stays 6,255 cycles. The latency
of the output stream and of the register port are those of revision 1.1 in
cycles and shrink by a tenth in nanoseconds. The reset lengths of the
dmrs_jce Interface Specification, Section 3.4, count cycles of ``clk`` and
are shorter at 666.6 ps, as the dmrs_jce Integration Notes, Section 15,
give them.

16.5 Physical plan
------------------

The outline, the macro row, the channels, the band and the pins stay those
of release 1.0, and the layout starts from the settings of release 1.2. The
points that change are listed below.

.. list-table:: Physical plan of the grade
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Plan
   * - Clock tree
     - Transition at most 66 ps, a tenth of the period, on both trees at
       every corner and mode. On trial g15-t0 the wire of the tree net that
       feeds the macro clock buffers of two channel pairs, 144 um, brought
       two buffer inputs to 68.2 ps at SS. A tree net that feeds macro
       clock buffers over more than 100 um gets a repeater halfway to them,
       and each macro buffer hangs five tree levels above the nearest leaf
       instead of four, so that the repeater does not clock the macros
       later. With four levels the macros came 15 ps later and hold repair
       added 940 delay cells on their inputs (g15-t1), and twice the width
       and spacing on those nets left 70.5 ps (g15-t3a).
   * - Repair margin
     - The repair at global route keeps 8 ps instead of 20 ps, which took
       the SLVT share from 27.4% to 21.3% (g15-t5a) against the limit of
       28%, and the routed slack still meets the goal of +10 ps.
   * - Utilization
     - Placement ends at 62.7% (g15-t0), within the floorplan check's band
       of 61% to 63%.
   * - Grid
     - The grid of release 1.2. The macros are taken at 1.67 mW each in the
       layout's drop estimate. M6 straps at 2.7 um lowered the drop by a
       sixth but kept 6 to 8 tracks over at global route and cost up to
       28 ps of setup (Speed grade trials, Section 3).
   * - Global route
     - No track over the kept capacity.

16.6 Targets and their measurement
----------------------------------

The grade is held to every limit of its sign-off configuration in both
modes at every corner, to every target of release 1.0 (tile spacing, SLVT
share, idle power share, gated flops, clock transition, floorplan, scan
shift and four-state reset on the final netlist) and to the budgets listed
below.

.. table:: Budgets of the grade

   ============================================  ===========  =====================================
   Budget                                        Limit        Measured by
   ============================================  ===========  =====================================
   Setup slack at SS in ``func``                 +10 ps       Sign-off goal
   Standard-cell power, TT, full-load window     48.2 mW      Sign-off goal and own budget check
   Delay cells of the final cells                5%           Own budget check, final netlist
   Drop, default activity, each rail             2%           Own budget check, layout's estimate
   Global route tracks over the kept capacity    0            Own budget check, congestion report
   Router and DRC markers                        0            Sign-off goals
   ============================================  ===========  =====================================

The power budget is the 39.42 mW of release 1.2 scaled by 1.5/1.35, plus
10% for the registers that pipelining was expected to add. The figures rest
on the typical-only macro view and are estimates.

16.7 Results
------------

The figures of release 2.0 against its targets are listed below. They come
from the final layout of trial g15-t5a, which ``make g15-flow`` rebuilt
byte for byte, from its whole sign-off run g15-signoff-1 and from the
project's own checks and budget check of that run. The clean ``make
signoff`` run signoff-11 wrote the same sign-off figures and verdict (Speed
grade trials, Section 5). Power and the drop rest on the typical-only macro
view and are estimates.

.. table:: Targets of release 2.0

   ============================================  ==============  ==========================  ======
   Target                                        Limit           Release 2.0                 Met
   ============================================  ==============  ==========================  ======
   Setup slack at SS in ``func``                 +10 ps          +18.1 ps                    yes
   Hold slack at FF, TT and SS                   0               +2.0, +15.5, +26.4 ps       yes
   Setup slack in ``shift`` at SS                0               +214.2 ps                   yes
   Tile spacing                                  6,272 cycles    6,255 cycles                yes
   SLVT share of the final cells                 28%             21.3%                       yes
   Idle to full-load power, SS and TT            15%             7.57%, 2.93%                yes
   Flops behind a clock gate                     90%             98.87%                      yes
   Clock tree transition, SS and FF              66 ps           58.5 ps, 43.9 ps            yes
   Standard-cell power, TT, full load            48.2 mW         46.00 mW (sign-off 45.43)   yes
   Delay cells of the final cells                5%              4.42%                       yes
   Drop, default activity, VDD and VSS           2%              2.22%, 2.09%                no
   Global route tracks over the kept capacity    0               1                           no
   Static drop with the workload                 3%              0.25%                       yes
   Router and DRC markers                        0               0 and 0                     yes
   Floorplan, scan shift, four-state reset       pass            pass                        yes
   ============================================  ==============  ==========================  ======

The worst setup paths at SS in ``func`` are listed below, those of release
1.2 at 740.7 ps (r12-signoff-1) beside those of release 2.0 at 666.6 ps.

.. table:: Worst setup paths at SS

   ================================================================  ==========  ==========
   Path                                                              1.2         2.0
   ================================================================  ==========  ==========
   Correlator accumulator to the tracker's CORDIC input              +32.9 ps
   Correlator power accumulator to the tracker's denominator         +36.6 ps
   Combiner total to its scaled sum                                  +39.2 ps
   Combiner scaled sum to its output register                                    +18.1 ps
   ``s_axis_tdata`` to the ingest skid buffer (330 ps budget)                    +18.5 ps
   ================================================================  ==========  ==========

At 666.6 ps the correlator's paths into the tracker, the worst of release
1.2, were closed by sizing, and the combiner's scale and round and the
ingest inputs, whose budget keeps its 330 ps, bind. The drop and global
route budgets are missed. The denser M6 straps that would meet the drop
cost the routing that the track budget needs (Speed grade trials,
Section 3).

17 Square derivative 3.0
========================

17.1 Aim
--------

Release 3.0 places the block in a square slot of another chip. It keeps the
clock, the port budgets and the edge of each interface of release 2.0. Its
layout is that of revision 1.2, which is revision 1.1 with the grade's
change set and the angle 0 for a zero correlation (Section 6; Tracker
Numerics, Section 3), synthesized at 666.6 ps. Its RTL is revision 1.3,
which also mends the core reset sequencing (Section 8.2) and was made in
metal alone on that layout's spare cells (Section 17.8). Its function
differs from release 2.0's for a zero correlation and for a core reset that
closely follows another reset. The outline is a square of release 1.0's
area, and the floorplan, the pins, the grid and the clock tree are laid out
again for it. Releases 1.0 to 2.0 keep their sources, settings and
layouts.

17.2 Outline
------------

A core of 900 rows of 0.27 um and 4,500 sites of 0.054 um is 243.0 um a
side. With the margin of 1.08 um of every release the die is 245.16 um a
side, 60,103 um2, against 60,094 um2 of release 1.0. The core area, 59,049
um2, is 0.1% larger than release 2.0's, and release 2.0's placed area
(Section 10.1) gives 61.8% before placement.

17.3 Macro arrangement
----------------------

The sixteen macros of 16.72 um by 84.0 um need 267.5 um in one row, more
than the core's 243 um, and the pins of a macro lie on one 84 um edge on M4,
so the macros cannot turn. Two rows of eight, one along the north edge and
one along the south edge, leave a band of 75.0 um between them for the
datapath, which runs west to east as in release 1.0 (Section 10.3). A row of
eight facing pairs takes 133.8 um of macro width, and the 109 um left form
four channels and a corridor.

The request bus and the read chains of ``u_tile_memory`` run outward from
the issue register and inward to the join register through two sides of
four channels each (Section 5.4). The two sides become the two rows. The
north row holds channels 0 to 3 (antennas 0 to 7) and the south row
channels 4 to 7 (antennas 8 to 15), and in both rows the channel nearest
the middle of the chains (3 and 4) stands at the west end. The issue and
join registers then sit at the west end of the band, between the two rows
and beside the ingest, which writes every macro. The join register feeds the
two lanes, and the correlator, tracker, combiner, smoother and output
follow east along the band to the output pins.

Within each channel the even antenna stands west with its pins east and
the odd one east with its pins west, as in release 1.0. The south row is
mirrored top to bottom (``R180`` and ``MX``), so that in both rows the read
pins face the band and the write and control pins the die's edge, where the
request bus registers sit. The mirror also puts the pins of both rows on
the same M4 tracks: their centres are 75.12 um apart, 1,565 pitches of
0.048 um, where the unmirrored row would stand half a pitch off.

The arrangement is listed below. Pairs stand back to back 0.074 um apart.
The corridor between the second and third pairs of each row keeps 14 um,
and the channels take the rest of the row's width.

.. table:: Macro rows of release 3.0

   ==========================  ===================================================
   Item                        Value
   ==========================  ===================================================
   North row, west to east     channels 3, 2, 1, 0 (antennas 6, 7, 4, 5, 2, 3, 0, 1)
   South row, west to east     channels 4, 5, 6, 7 (antennas 8 to 15)
   Orientations                north ``MY`` and ``R0``, south ``R180`` and ``MX``
   Channel width               23.726 um
   Corridor                    14.168 um, x 115.49 to 129.65 um
   Band                        75.0 um, y 85.08 to 160.08 um
   ==========================  ===================================================

Each channel carries the same wiring as in release 1.0 (Section 10.2), about
540 macro pins, the registers of its two macros and one stage of each chain,
which need about 7.5 um. The channels are wider because the row is shorter,
and their extra area takes the datapath that the shorter band cannot hold:
the band holds 18,200 um2 of the 36,500 um2 outside the macros, against
30,000 um2 in release 2.0.

17.4 Wire length of the memory paths
------------------------------------

Three groups of nets are compared with release 2.0, as listed below. The
estimates count the distances of the register stages of Section 5.4 on each
floorplan. In release 2.0 the ingest's write data crosses half the die to
the issue register (about 170 um), and the bus stages step 43 um from
channel to channel. In release 3.0 the issue register is about 30 um from
the ingest, the stages step 57 um (71 um across the corridor), and the
first stage of each side climbs about 100 um from the band to the row's
outer end in both layouts. The read nets run from the pins to the chain
stage in the same channel in both layouts.

.. table:: Estimated wire length against release 2.0

   ==================================================  =================
   Group                                               Estimate
   ==================================================  =================
   Read nets, macro outputs to the chain stages        about equal
   Write nets, ingest to the macro inputs              about equal
   Lanes to the output pins (smoother and output)      about 20% shorter
   ==================================================  =================

The write nets lose about 18,000 um between the ingest and the issue
register and gain about the same in the longer bus stages. The measured
figures are given in Section 17.10.

17.5 Pins
---------

Every interface keeps its edge and the order of its pins along that edge,
which the pin script reads from release 1.0's abstract. ``s_axis_*`` stand
on the west edge and ``m_axis_*`` on the east edge, both along the band
between the rows (y 86.6 to 158.5 um), and the clock, reset, register and
scan ports on the south edge. The south edge is open only in the channel
mouths and the corridor. The clock, reset and shift enable pins stand
within 1 um of the south centre, and the register port pins fill the rest
of the corridor's mouth. Spread over the corridor's two macros as well, the
register port kept 10 to 22 global route tracks over at the macros' edges
by the die's edge (trials sq-t3 to sq-t11), and within the corridor 4
(sq-t13). The scan pins of each chain stand in the channel mouth nearest
the middle of its stretch of the core, in chain order, with the
configuration chain at the east end as in release 1.0. The chains are
reordered along the clock tree after it is built, and each core chain then
starts at its flop nearest to its scan input, so that its ports' wires stay
short. The abstract is new, and the ports (names, directions, widths) are
those of release 1.0.

17.6 Power grid and clock tree
------------------------------

The grid is that of release 2.0 (straps on M5 to M9, macro straps on M5
over each macro's supply pins), laid over the new arrangement by the same
script, with the macros at 1.67 mW each. The drop at placement (0.92% on
VDD and 1.11% on VSS, trial sq-t1) does not foretell the routed drop, which
read 2.24% and 2.58% on sq-t1 with the tree and the repairs in. Its worst
cells were the correlator's multipliers at the band's west end, beside the
join register, so placement holds the west 60 um of the core to 35%
density. M6 straps at 2.7 um lowered the drop to 1.84% and 2.19% but kept
85 global route tracks over (sq-t2), so the grid stays that of release
2.0.

The clock pin stands at the south centre, and the tree is built by release
2.0's script with each macro's clock buffer five levels above the nearest
leaf and a repeater on each tree net that feeds macro clock buffers over
more than 100 um, one repeater for each group of buffers within 40 um. On
the square's first trees those five levels clocked the macros only 8 to 48
ps ahead of the registers, and hold repair then added 5.3% to 5.8% delay
cells on their inputs (sq-t1, sq-t4, sq-t6, sq-t7). A macro whose clock
comes less than 40 ps ahead of the registers' mean therefore hangs one
level higher, where that keeps the net within 120 um. Lifted further, the
macro buffers' inputs reached 90 to 290 ps of transition (sq-t20, sq-t23,
sq-t24). The tree builder's slew aim is 45 ps against release 2.0's 50 ps,
since at 50 ps one tree buffer input reached 66.6 ps at SS after routing
(sq-t26, sq-t27). With that aim every macro came 40 ps or more ahead
without a lift (sq-t28, and sq-t29 of revision 1.2), and the worst tree
transition was 60.5 ps and 57.1 ps. The
transition limit is 66 ps at every corner and mode.

17.7 Placement and budgets
--------------------------

Placement targets 62% utilization, within the floorplan check's band of 61%
to 63%, at release 1.2's density of 0.50 and with its channel-end and
band-edge blockages, now at both rows. The write ends of the channels lie
at the die's edges, beside the macros' write and control pins. The
corridors take a blockage of 30% to 30 um at their write end, where the
request bus crosses them, and the channels' mouth blockage at the band.
Facing the band instead, the write pins brought the read chains and the
register port together at the die's edge, and global route kept 151 tracks
over (sq-t10). Placed timing at SS with scan flops, clock gates, OCV and
uncertainty must come within 33 ps of the period before the flow goes past
placement. The Vt rules and the grade's budgets are those of release 2.0
(Section 16.6).

17.8 Spare cells
----------------

The change of revision 1.1 is the size that the spares must serve. It
added 27 registers and changed 9, and took 194 cells from the netlist and
27 more from repair (Saturation Status ECO Record, Sections 1 and 4): 27
scan flops, 54 inverters, 19 buffers, 8 delay cells and 113 gates, most of
them OR-AND and AND-OR gates of three to eight inputs. Built from two-input
gates and two-by-two AND-OR-invert gates, those 113 gates need about 280
spare gates and, with the change's own inverters, about 200 inverters. The
spares come in 80 clusters of the mix listed below, so that the change fits
about three times over in flops, twice in gates and one and a half times in
inverters.

.. table:: Spare cell mix

   ==============  ==============  =======  ==============================
   Cell            In a cluster    Total    Serves
   ==============  ==============  =======  ==============================
   ``SDFHx1``      1               80       new registers
   ``NAND2x1``     2               160      logic
   ``NOR2x1``      2               160      logic
   ``AOI22x1``     1               80       logic
   ``OAI22x1``     1               80       logic
   ``INVx2``       4               320      polarity
   ``BUFx4f``      1               80       buffering and hold
   ``TIELOx1``     1               80       holds every spare input low
   ==============  ==============  =======  ==============================

All cells are LVT. Each cluster is one run of cells in one row, 5.18 um
long and 1.40 um2, so the 1,040 spare cells take 112 um2, 0.19% of the
core. The cluster centres are picked farthest first on a 2 um grid of the
area outside the macro halos, which bounds the largest distance from any
point of that area to its nearest cluster (18.9 um). The grid keeps 3 um
from the core's edge, so the cells farthest from a spare are the port
buffers at the edge: 26.3 um on the final layout (sq-t29). Every cluster
holds every kind, and the project check holds every standard cell to 27 um
from a spare of each kind. The clusters
are spread evenly, so a change confined to one unit draws on the clusters
around it: revision 1.1's 18 flops in the register file would reach spare
flops up to about 90 um away.

Spare gates and ties are placed ``FIRM`` and held from repair, with their
outputs open. The spare flops are scan flops of the core clock with the
data input tied low. They are created before the first placement, so the
scan scripts stitch them into the core chains, the shift enable tree
reaches them, and the tree builder clocks them from the ungated ``clk``.
They are timed as every other register: the tied data input has no path,
and their scan output is timed in ``shift`` and for hold in both modes. A
later change frees a spare flop's data input from the tie and reads its
output, and keeps it on its chain.

The checks take the spares as follows. Scan shift and the floorplan check
find the spare flops on their chains. The gated-flop share counts them as
free-running, 80 of 19,057 flops. Cell counts, the delay-cell share and the
SLVT share count them as cells. Utilization at placement counts them, and is
0.19 points lower without them. Power counts their leakage and the clock
pins of the spare flops. Equivalence compares the final netlist with the
synthesized one and with the RTL, in which the spare flops have no
function: with the shift enable held low they feed only the next flop's
scan input. A project check (make sq-spares) holds the count and mix, the
ties and open outputs, the scan links of the spare flops and the largest
distance from every standard cell to a spare of each kind, on the layout
before any change.

Revision 1.3 was the first change made on the spares (Section 8.2). It took
two ``NAND2x1``, one ``INVx2`` and one ``OAI22x1`` of one cluster, 8 to 11
um from the gates that they serve, and moved five inputs of existing gates
onto their outputs. No cell was added, removed or moved, and 14 nets were
routed again (sq-metal-2), so 1,036 spares remain free. One change file
lists the gates and the moved inputs. The change script checks the start
netlist that it was worked out on, picks the nearest free spare of each
kind, and writes no database if a cell moved or the router left an open, a
short or a marker. The same file patches revision 1.2's synthesized
netlist, which is proved equal to revision 1.3 synthesized, and sign-off
proves the changed layout against that patched netlist and holds its base
layers to those of revision 1.2's layout.

17.9 Targets and their measurement
----------------------------------

Release 3.0 is held to every limit of its sign-off configuration in both
modes at every corner, with hold met at every corner, to every target of
release 1.0 (SLVT share, idle power share, gated flops, clock transition,
the floorplan check with the new sides and outline, scan shift through
every chain and the four-state reset on the final netlist), to the grade's
budgets (Section 16.6) and to the spare cell plan, as listed below.

.. table:: Targets of release 3.0

   ============================================  ==================  =====================================
   Target                                        Limit               Measured by
   ============================================  ==================  =====================================
   Die area, width less height                   60,000 to 60,200    Sign-off goals
                                                 um2, within 0.5 um
   Setup slack at SS in ``func``                 +10 ps              Sign-off goal
   Standard-cell power, TT, full-load window     48.2 mW             Sign-off goal and own budget check
   Delay cells of the final cells                5%                  Own budget check, final netlist
   Drop, default activity, each rail             2%                  Own budget check, layout's estimate
   Global route tracks over the kept capacity    0                   Own budget check, congestion report
   Router and DRC markers                        0                   Sign-off goals
   Spare cells: mix, ties, spread                Section 17.8        Own spare cell check
   ============================================  ==================  =====================================

17.10 Wire length of the memory paths, measured
-----------------------------------------------

The three groups of Section 17.4 were measured on the routed layouts of
release 2.0 (g15-t5a) and release 3.0 (sq-t29), as listed below (run wl-3,
routed wire without vias). The read group holds the nets of the macros'
read outputs, the write group the nets of the macros' write data inputs and
of the write data bus registers' inputs, and the output group every net of
the smoother and the output unit and of the ``m_axis_*`` ports, their clock
nets among them.

.. table:: Wire length of release 3.0 against release 2.0

   ==========================  ===============  ===============  ========
   Group                       2.0              3.0              Change
   ==========================  ===============  ===============  ========
   Read                        36,416 um        56,374 um        +54.8%
                               (2,048 nets)     (2,048 nets)
   Write                       89,656 um        101,474 um       +13.2%
                               (3,688 nets)     (3,631 nets)
   Output                      192,554 um       188,816 um       -1.9%
                               (30,657 nets)    (30,402 nets)
   ==========================  ===============  ===============  ========

The read estimate was wrong. In the channels of 9.5 um of release 2.0 the
chain stages stand at the macros' read pins, and in the channels of 23.7 um
of release 3.0 they spread across the channel and below its mouth
blockage, so a read net averages 27.5 um against 17.8 um. The write
estimate rested on a wrong premise: in release 2.0 the issue register
stands 15 um from the ingest, and the long hop is the first bus stage. In
release 3.0 the timing-driven placement put the ingest's skid buffer and
the issue register near the middle of the band (x 109 um and 139 um), not at
its west end as Section 17.3 planned (x 113 um and 141 um on sq-t29), so
the stream inputs cross about 100 um and the first bus stage climbs from the
band's middle. The output path is 1.9% shorter, against the estimated 20%,
because the output unit spreads into the eastern channels.

17.11 Results
-------------

The figures of release 3.0 against its targets are listed below. They come
from the final layout sq-t29, revision 1.2 laid out with the settings of
trial sq-t28, with revision 1.3's change in metal (sq-metal-2), from the
sign-off run sq-signoff-3 of that layout and from its own checks and budget
check. The SLVT share is that of the own check of the handed-off netlist.
Power and the drop rest on the typical-only macro view and are estimates.

.. table:: Targets of release 3.0

   ============================================  ==============  ===============================  ======
   Target                                        Limit           Release 3.0                      Met
   ============================================  ==============  ===============================  ======
   Die area, width less height                   60,000 to       60,103 um2, 0 um                 yes
                                                 60,200 um2,
                                                 0.5 um
   Setup slack at SS in ``func``                 +10 ps          +22.4 ps                         yes
   Hold slack at FF, TT and SS                   0               +5.0, +15.0, +27.9 ps            yes
   Setup slack in ``shift`` at SS                0               +205.9 ps                        yes
   Tile spacing                                  6,272 cycles    6,255 cycles                     yes
   SLVT share of the final cells                 28%             23.62% of 94,511 cells           yes
   Idle to full-load power, SS and TT            15%             9.91%, 5.23%                     yes
   Flops behind a clock gate                     90%             98.45%                           yes
   Clock tree transition, SS and FF              66 ps           57.1 ps, 46.4 ps                 yes
   Standard-cell power, TT, full load            48.2 mW         49.71 mW (sign-off 49.05)        no
   Delay cells of the final cells                5%              3.77%                            yes
   Drop, default activity, VDD and VSS           2%              1.85%, 1.91%                     yes
   Global route tracks over the kept capacity    0               8                                no
   Static drop with the workload                 3%              0.18%, 0.24%                     yes
   Router and DRC markers                        0               0 and 0                          yes
   Floorplan (sides, order, outline), scan       pass            pass                             yes
   shift, four-state reset
   Spare cells: mix, ties, reach of 27 um        pass            pass, 26.3 um                    yes
   ============================================  ==============  ===============================  ======

The worst setup paths at SS in ``func`` are listed below against those of
release 2.0 (g15-signoff-1).

.. table:: Worst setup paths at SS, release 2.0 against 3.0

   ================================================================  ==========  ==========
   Path                                                              2.0         3.0
   ================================================================  ==========  ==========
   Combiner scaled sum to its output register                        +18.1 ps
   ``s_axis_tdata`` to the ingest skid buffer (330 ps budget)        +18.5 ps
   Smoother inner product to its rounding register                               +22.4 ps
   Combiner lane's estimate input to its product register                        +24.3 ps
   Tracker CORDIC's y sign to its angle register                                 +25.4 ps
   ================================================================  ==========  ==========

Against release 2.0 the square keeps the timing and the tile spacing, moves
the clock and the register port to the corridor and holds its spare cells
at no timing cost. The standard cells draw 3.6 mW more than in release 2.0
by sign-off, about 2.5 mW of it in the clock tree, which spans both macro
rows and is built at a slew aim of 45 ps; at release 2.0's 50 ps one tree
pin exceeded the transition limit (sq-t26). Global route keeps 8 tracks
over, so that budget and the power budget stay open. The layout of
revision 1.1 with the same settings (sq-t28) kept 3 tracks over and a VDD
drop of 2.16%, so neither figure is a property of the settings alone.
Neither the square's grid nor its channel plan answers release 2.0's drop
or its one track over: the square's grid is release 2.0's, its density cap
acts on the correlator at the band's west end, which release 2.0 places
mid-band, and its corridor blockages have no counterpart in a single row.
Release 2.0 is therefore left as it is.
