=====================================
dmrs_jce Saturation Status ECO Plan
=====================================

1 Purpose
=========

Revision 1.1 of ``dmrs_jce`` adds one register, ``SATURATION``, that tells
the baseband software which narrowings of the datapath and of the tracker
saturated since it last cleared them. The software uses it to tell when the
front-end gain that feeds the block clipped a tile's estimates. Revision 1.1
is built as a functional ECO on the routed database of revision 1.0: the
floorplan, the pins, the outline and the placement of every unchanged cell
stay as they are, and revision 1.0 stays buildable from the same checkout.

This plan fixes the bits and the bounds behind them, the detectors, the
register and its crossing, the timing of set, clear and reset at the ports,
the scan and clock of the new flops, and the way the change reaches the
routed database.

2 Register
==========

``SATURATION`` is word address 0x0A. Access is W1C: a write of 1 to a bit
clears it, and a write of 0 leaves it. The reset value is 0, and bits 31:9
read 0 and ignore writes. ``ID`` reads 0x4A434502 in revision 1.1 (0x4A434501
in revision 1.0). Nothing else in the register map changes. A read of 0x0A
in revision 1.0 returns 0, as for any unmapped address.

3 Bits and bounds
=================

3.1 Rule
--------

A narrowing saturates when its exact result, rounded as the Block
Specification, Section 4.1 says, lies outside the range of its format, so
that the saturated value is returned in its place. A result that equals the
format's end value without clipping does not saturate. The divider of the
Tracker Numerics, Section 4 saturates when the high part of its dividend is
at or above the divisor (a zero divisor included, so 0/0 saturates) or when
its rounding increment reaches bit 17, and rho and the Kalman gains follow
that condition.

The values that count are those that the tile computes for its own slots:
the lag products of slots 1 to n-1, the powers of slots 0 to n-1 (for n = 1
too), rho, the filter updates and cos and sin of slots 1 to n-1, every step
of the gain recursion (all three positions and the covariance update after
the third, whatever n is, because the recursion runs at every tile start),
every derotated term and every smoothed output. Values that the block
computes for slots at or beyond n, and the lag products of slot 0, which
enter no C(s), set nothing.

Every narrowing of the datapath formats (Block Specification, Section 4.2)
and of the tracker (Tracker Numerics, Section 2) is listed below in
data-flow order, with its bit or the bound that shows that no legal tile
saturates it. The settings are part of a tile, and every value of the staged
registers is legal (Interface Specification, Section 6).

3.2 Narrowings with a bit
-------------------------

.. table:: Bits of SATURATION

   ====  ==================  ===============================================  ==============================================
   Bit   Name                Narrowing                                        Reached by, for example
   ====  ==================  ===============================================  ==============================================
   0     ``LAG``             Lag product per lane, re or im, sat12, for a     Two slots at -32768 - 32768j on one element;
                             product that enters C(s)                         both powers saturate too
   1     ``POWER``           Power per lane, sat12                            An element with ar^2 + ai^2 >= 2047.5 2^20
   2     ``RHO``             rho(s) of a slot pair below n, saturated at      Slot 0 all 724, slot 1 all 800: P(0) = 0,
                             0xFFFF                                           P(1) = 1,536 and C(1) = 1,536 give twice the
                                                                              ratio; an all-zero tile of 2 or more slots
                                                                              gives 0/0
   3     ``COVARIANCE``      A sum of the gain recursion saturated at         KALMAN_Q_PHASE = 0xFFFFFFFF
                             2^32-1, or a difference clamped at 0
   4     ``GAIN``            A Kalman gain saturated at 0xFFFF                KALMAN_R, KALMAN_Q_PHASE and KALMAN_P_STEP
                                                                              all 0, so that a' + R = 0
   5     ``FILTER``          The phase or step update sat32 of a slot         A gain of 0xFFFF (bit 4) with an innovation
                             below n                                          of at least 2^30 + 16,384, or at most
                                                                              -(2^30 + 16,385)
   6     ``COS_SIN``         cos or sin of a slot below n, Q1.11 sat12        A filtered phase within about 1.3 degrees of
                                                                              0 (every window start after slot 0), or a
                                                                              sine at +90 degrees
   7     ``DEROTATED``       Derotated estimate, re or im, sat16              Slot 0 all 16384, slot 1 all -32768: cos
                                                                              -2048 and sin 25 turn -32768 to +32768
   8     ``SMOOTHED``        Smoothed estimate, re or im, sat16               Taps whose gain is above one, for example
                                                                              c0 = c1 = c2 = 511
   ====  ==================  ===============================================  ==============================================

Two bits are never set alone, and a test that sets them sets the other too:

* ``LAG`` implies ``POWER``. By the Cauchy-Schwarz inequality the magnitude
  of a lag product is at most the product of the two magnitudes, so a lag
  product of 2047.5 2^20 or more in magnitude needs one of the two powers at
  2047.5 2^20 or more, and both slots are below n.
* ``FILTER`` implies ``GAIN``. A gain that did not saturate is at most
  2^15 (b' <= a' <= a' + R), so its product with a 32-bit innovation,
  divided by 2^15, stays within 32 bits.

``COS_SIN`` reports the full scale of the phase format, not the front-end
gain: the rotation of phase 0 gives 2048 2^18 before rounding, which
saturates to 2047 (Tracker Numerics, Section 2). The software may ignore
it.

3.3 Narrowings that no legal tile saturates
-------------------------------------------

.. table:: Narrowings without a bit

   =================================  ===================================================================
   Narrowing                          Bound
   =================================  ===================================================================
   Lag product sum, 33 bits           Within -2,147,418,112 to 2^31, inside 33 bits
   Cross-lane sum, 13 bits            Exact width (Block Specification, Section 4.3)
   C(s) and P(s), 40 bits             Below 2^22 within a tile (Block Specification, Section 4.4)
   Narrowed C, 24 bits                abs(C) below 2^22 (Section 4.4), far inside 2^23
   Narrowed P, 0 to 2^24-1            P(s) is at most 1,536 x 2,047 = 3,144,192, under 2^24, and a sum
                                      of powers is never negative
   Denominator D(s), 25 bits          At most 2 (2^24 - 1), the exact width
   CORDIC x and y, 32 bits            Vectoring stays below K sqrt(2) 2^22 2^6 < 2^29.3, and rotation
                                      ends near 2^29
   Double magnitude, 31 bits          x is below 2^29.3, and m = round(x 39797 / 2^15) < 2^29.6
   Derotation sum, 29 bits            At most 2^27 in magnitude (Block Specification, Section 4.3)
   Window sum, 19 bits                Exact width (Block Specification, Section 4.3)
   Joint estimate, sat16              The first slot of every window is derotated by cos 2047 and sin 0
                                      (slot 0 is constant, and a window start has phase 0), so its
                                      two terms lie within -32,752 to 32,751; with the other terms at
                                      the ends of 16 bits, the average lies within -32,764 to 32,763
                                      for every L
   Smoother pre-add, product, sum     Exact widths of 17, 27 and 29 bits (Block Specification, Section
                                      4.3)
   =================================  ===================================================================

The sums of angles (measurement, prediction, phase and step updates) wrap
modulo one turn by definition and are not narrowings.

4 Detectors
===========

Each detector is the saturation condition of its narrowing, taken in the
cycle in which the narrowing's result is registered, qualified by the valid
flag of that pipeline stage and by the rule of Section 3.1, and registered
there in a flag flop of its unit. A flag is a one-cycle event and never a
level: a unit whose clock gate closes holds its registers, so the flag is
written in every cycle of its unit's clock and is low once the unit is idle.
Every new flop takes its unit's synchronous core reset, so a reset of one
cycle leaves no flag behind. New flops are written in every cycle, never
under an enable, so synthesis gives them no clock gate of their own.

.. table:: Detectors

   ========  ==============  ===========================================================================
   Bit       Unit            Flag
   ========  ==============  ===========================================================================
   0, 1      u_correlator    Out-of-range rounded lag product (re or im) or power of any lane, in the
                             cycle its term is registered; lag products only for slots 1 and up
   2         u_tracker       Divider saturation of a rho division, registered with the quotient and read
                             in the window decision cycle of a slot below n
   3         u_tracker       Carry out of a saturating sum of the gain recursion, or the sign of a
                             clamped difference, in the cycle the result is registered
   4         u_tracker       Divider saturation of a gain division, in the cycle the gain is registered
   5         u_tracker       Out-of-range product in the phase or step update of a slot below n
   6         u_tracker       Out-of-range rounded cos or sin of a slot below n, in the cycle they are
                             registered
   7         u_combiner      Out-of-range rounded derotated term (re or im) of any lane, in the cycle
                             the term is registered with its valid flag
   8         u_smoother      Out-of-range rounded output (any of its estimates, re or im), in the
                             cycle the output is registered with its valid flag
   ========  ==============  ===========================================================================

The flags enter ``u_registers``, where each is taken into an event flop and
then into its sticky bit. Both are on the ungated ``clk``, and neither the
flags nor the events join the register file's ``busy``. A flag can be
unknown in four-state simulation when a tile reads memory words that no
tile wrote, and it must not reach a clock gate's enable, which would put
the register file on an unknown clock.

A narrowing registered at edge E0 sets its flag at E0, the event at E1 and
the sticky bit at E2. The smoother's last output of a tile is registered at
the earliest at E0, its beat is accepted at the earliest at E3 and the
tile's first information beat at E4, so every bit of a tile is set at least
two edges before its last output beat is accepted. The tracker's and the
correlator's flags come far earlier.

5 Crossing into cfg_clk
=======================

``SATURATION`` is read over the existing register port: the register file
in ``clk`` loads ``core_rdata`` from the read multiplexer in the access
cycle, and ``core_ack`` rises a cycle later, so the read data crosses into
``cfg_clk`` held stable under the acknowledge level, as every other register
does (Block Specification, Section 8.1). A W1C write crosses the other way
with the request level, as for ``ERROR``. No new crossing, synchronizer or
scheme is added.

6 Set, clear and reset at the ports
===================================

* A bit is set in the core a few ``clk`` edges after the narrowing, while
  the tile is processed, and not at the tile's end. Every bit of a tile is
  set by the ``clk`` edge that accepts the tile's last output beat, so a
  read whose ``cfg_req`` rises after that edge returns every bit that the
  tile set.
* A read whose ``cfg_ack`` rises before a tile's ``s_axis_tlast`` beat is
  accepted returns none of that tile's bits, because processing starts
  only once the tile is stored.
* A read during a tile, and a read after a tile while the next tile is in
  its passes, may or may not return bits of the tile that is still being
  processed. The next tile's correlation and gain recursion can set bits
  before the previous tile's last output beat. The order is free, and a
  testbench may not pick one.
* A W1C write to ``SATURATION`` that meets a set of the same bit behaves as
  for ``ERROR`` (Interface Specification, Section 8): the write takes effect
  at one ``clk`` edge between the rise of ``cfg_req`` and the rise of
  ``cfg_ack``, a bit set at that edge or later reads 1 afterwards, and a bit
  set before it is cleared. The order is free at the ports. A read that
  meets a set returns the bit before or after it is set.
* A core reset (``rst_n``) clears every bit and every flag. A tile cut off
  by the reset sets no bit after the reset ends. A configuration reset
  (``cfg_rst_n``) does not change them, as it changes nothing in the core.
  A short ``rst_n`` pulse that repeats a register write (Interface
  Specification, Section 3.4) repeats a W1C write to ``SATURATION`` as it
  does one to ``ERROR``.
* An errored tile (Interface Specification, Section 4.4) may set any bit.
  Its values are not specified (Section 5.5), so which bits it sets is
  free, and a testbench may not pick it. Its bits are set by the edge that
  accepts its last output beat like any other tile's, so a clear after
  that edge leaves no bit of it.

The Interface Specification of revision 1.1 adds the register's row to the
register map, the new ``ID``, the rules above, and the rows of its Section 8
for a W1C write and a read that meet a set.

7 Model and tests
=================

The reference model gives the bits of each tile as a 9-bit mask, from the
same arithmetic that gives the tile's outputs. It gives no mask for a tile
that reads memory words that no tile wrote, whose bits can be unknown in
four-state simulation. The testbench checks each bit with a tile that sets
it alone (``LAG`` with ``POWER``, and ``FILTER`` with ``GAIN``, as Section
3.2 shows), a tile that sets none, a W1C clear, the reset value, the new
``ID``, and the reads at the tile boundaries of Section 6. Unit tests cover
each detector. Each test that sets a bit is run once on the RTL of revision
1.0, where it must fail.

The review of this plan also asked for a core reset in the middle of a tile
with flags in flight, an access in the first cycle after each reset, a
configuration reset in each ``cfg_clk`` cycle of a W1C write, a short
``rst_n`` pulse that repeats that write, and tiles back to back that show
the free outcome. Which of these the testbench runs is recorded with the
runs of revision 1.1.

8 Scan and clock of the new flops
=================================

The new flops are the flags inside their units (on the unit's gated clock)
and the event flops and sticky bits in ``u_registers`` (ungated ``clk``).
With two lanes that is two flags in the correlator, five in the tracker,
one in the combiner and one in the smoother, and nine events and nine
sticky bits, 27 flops in all. Each is an ``SDFH`` scan flop with its scan
enable on ``scan_en``.

* Each new cell starts at the mean of the pins that it connects to and is
  legalized into free sites there. A new flop's clock pin joins the leaf of
  the nearest flop of revision 1.0 below the same root (its unit's clock
  gate, or the ``clk`` port for the event flops and sticky bits), with each
  new flop already on a leaf counted as 20 um more distance, so that they
  spread over the leaves. No new clock buffer or clock gate is added, so
  the clock tree check sees only new sinks on existing leaves.
* Each new flop enters the ``clk`` scan chain ahead of the nearest chain
  flop of the same clock, preferring one on the same leaf, and takes that
  flop's scan input, so the chain count and the scan ports stay as they
  are and that chain grows by one flop. The scan shift simulation reads the
  chains from the final netlist, so it follows the new lengths.
* The clock pin slew at both corners in both modes, shift hold at the fast
  corner and the skew of the leaves are checked on the final layout by
  sign-off and by the clock figures.

9 How the change reaches the database
=====================================

1. The patches in the repository are applied to a copy of the RTL, the
   model and the tests, and the patched RTL is synthesized with the frozen
   synthesis settings of revision 1.0. Register names follow the RTL.
2. The fan-in cones of the new registers, and of the registers whose
   function changes (the read data register ``core_rdata`` for bits 0 to 8,
   which the new address and the new ``ID`` change), are copied from the
   patched netlist into the netlist of revision 1.0, renamed apart, with
   each leaf joined to the same register, port or macro pin there. Every
   other register keeps its old cone and its old fine clock gate. The build
   stops with an error on a register of revision 1.0 that is gone, and on a
   new register clocked by anything but the root or its unit's clock gate.
3. Each register of revision 1.0 takes the scan flop master, scan input
   and scan enable that it has in the routed database, and each new flop
   becomes a scan flop with its scan input tied off until it is stitched.
4. The routed database takes on that netlist. Cells whose function still
   serves stay with their wires, the copied cones come in as new cells,
   and gates that no longer drive anything are removed.
5. Fill leaves the rows, every other cell is locked, and the new cells are
   legalized near the mean of their pins. The new flops' clock pins join
   their leaves and the new flops are stitched (Section 8).
6. Global routing is incremental, and the change is judged there (overflow,
   setup and hold at both corners in both modes). Repair reaches only the
   nets of new cells and the stitched scan inputs: slew and load, setup to a
   margin of 25 ps, then hold misses. Only the nets whose pins changed are
   routed again in detail, followed by repair on extracted wires of the same
   nets, fill of the rows, and the database, DEF, GDS and views of revision
   1.1.
7. The layout of revision 1.1 is signed off under its own configuration:
   equivalence with the patched netlist and the RTL check against the
   patched RTL, a frozen check against the final database of revision 1.0
   (ports, pins, pin order, outline and placement), timing, DRC, LVS,
   antenna, IR drop, power, the bench and mutants on the patched RTL, and
   the own checks (four-state reset, scan shift, gated flops, clock figures
   and idle power ratio) on its final netlist.
