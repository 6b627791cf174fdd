===========================
dmrs_jce Tracker Numerics
===========================

1 Function
==========

The tracker turns the correlation sums of one tile into window decisions and
one phase estimate per slot. For each slot pair s (1 to n-1) it takes the angle
and magnitude of C(s) with a CORDIC, forms the normalized magnitude rho(s), and
opens a new window at slot s when rho(s) is below the programmed threshold. A
two-state Kalman filter (phase and phase step per slot) then runs over the
slots, and a second CORDIC pass gives the cos/sin pair of each filtered phase.
Slot 0 always opens a window. The reference model in the repository defines
every value below bit-exactly, and the RTL matches it.

Rounding is half away from zero at every narrowing, and every narrowing
saturates. Angles are binary angles (2^32 is one turn, two's complement), and
sums of angles wrap modulo one turn.

2 Formats
=========

The formats of the inputs, the intermediate values and the results are listed
below.

======================  ============  ==========================================
Value                   Format        Notes
======================  ============  ==========================================
C(s) input              signed 40     Slot pairs 1 to 3.
P(s) input              signed 40     Slots 0 to 3. Negative values read as 0.
Narrowed C              signed 24     Saturated from 40 bits.
Narrowed P              unsigned 24   Clamped to 0 to 2^24-1.
CORDIC x, y             signed 32     Narrowed C times 2^6 (six guard bits).
CORDIC z                signed 32     Binary angle.
Denominator D(s)        unsigned 25   Narrowed P(s-1) plus narrowed P(s).
Double magnitude        unsigned 31   round(x * 39797 / 2^15), 2 abs(C) 2^6.
rho(s)                  UQ1.15        Saturates at 0xFFFF. 0 for slot 0.
Threshold               UQ1.15        rho(s) below it opens a window.
Covariance a, b, c      UQ16.16       Unit of the noise registers, saturating.
Kalman gains            UQ1.15        Saturates at 0xFFFF.
Phase, step             signed 32     Binary angle, step per slot.
cos, sin                signed Q1.11  Saturated, so phase 0 gives 2047 and 0.
======================  ============  ==========================================

3 CORDIC
========

One iterative CORDIC per slot pair runs 20 micro-rotations, one per cycle,
first in vectoring mode on C(s) and later in rotation mode on the filtered
phase of slot s. Iteration i adds or subtracts the other coordinate shifted
right by i bits and the table angle atan(2^-i). The shifts are arithmetic
(toward minus infinity) and are not rounded, which keeps each micro-rotation
to one add. The six guard bits of vectoring and the 29 fraction bits of
rotation absorb the truncation. The gain of 20 iterations is
K = 1.646760258.

The angle table holds round(atan(2^-i) 2^32 / 2 pi) as listed below.

===  ===========  ===  ===========  ===  ===========  ===  ===========
i    Angle        i    Angle        i    Angle        i    Angle
===  ===========  ===  ===========  ===  ===========  ===  ===========
0    536870912    5    21354465     10   667544       15   20861
1    316933406    6    10679838     11   333772       16   10430
2    167458907    7    5340245      12   166886       17   5215
3    85004756     8    2670163      13   83443        18   2608
4    42667331     9    1335087      14   41722        19   1304
===  ===========  ===  ===========  ===  ===========  ===  ===========

Vectoring starts from x = 2^6 re, y = 2^6 im and z = 0. When x is negative,
the vector is turned by half a turn first (x and y negated, z = 2^31). Each
step moves clockwise when y is at least 0 (z grows by the table angle), and
counter-clockwise otherwise. The final z is the angle of C(s), and the final x
is K abs(C(s)) 2^6.

A zero C(s) (narrowed re = im = 0) has no angle. From revision 1.2 on (the
RTL of release 3.0 is revision 1.3), vectoring keeps z at 0 for it through all 20 steps, so its
angle is 0 and x stays 0, as atan2(0, 0) = 0 of IEEE 754. A still,
noise-free channel of low level, whose lag products and powers all round to
0, therefore measures phase 0 and step 0 on every slot. In revisions 1.0 and
1.1 (releases 1.0 to 2.0) the steps above apply to a zero vector as well: y
stays 0, every step turns clockwise, and the angle is the sum of the table,
0x47071E7F (99.88 degrees). There such a tile is filtered as a phase step of
about 100 degrees per slot, and its joint estimates are derotated by it.

Rotation starts from x = 326016437 (2^29 / K, rounded), y = 0 and z equal to
the phase. A phase of a quarter turn or more away from zero (phase at least
2^30 or below -2^30) is turned by half a turn first (x negated, 2^31 added to
z). Each step moves clockwise when z is negative, and counter-clockwise
otherwise. cos and sin are the final x and y divided by 2^18, rounded and
saturated to 12 bits.

4 Normalized magnitude
======================

The gain is removed with one rounded product, which keeps twice the magnitude
to hold 16 bits of the factor.

    m = round(x * 39797 / 2^15)

    rho(s) = min(round(m * 2^9 / D(s)), 0xFFFF)

The divider is restoring. It first compares the dividend shifted right by 17
bits with D(s), which saturates the quotient when it would reach 2^17, then
forms 17 quotient bits of twice the ratio and rounds them with one increment.
A zero denominator therefore gives 0xFFFF, so a zero correlation over zero
powers, as in an all-zero tile, saturates rho(s) and opens no window, while
its angle is that of Section 3. A window opens at slot s when
rho(s) is below the threshold, so a threshold of 0 keeps one window over the
tile and a threshold of 0xFFFF opens one at every slot whose rho(s) is not
saturated.

5 Kalman filter
===============

The state is the phase and the phase step per slot, with the transition
phase' = phase + step and the phase as the measurement. A window opens with
phase, step and covariance cleared, except the step variance, which starts at
KALMAN_P_STEP. The measurement at slot s is the sum of the CORDIC angles of
the slot pairs from the window's first slot to s, so the phase of a window's
first slot is 0 by definition and the filtered phase is relative to it.

The gains depend only on the settings and on the position of the update in
its window (first, second or third), so they are computed once per tile,
right after tile start, while the correlation pass runs. The recursion for
each position, with every sum saturating at 2^32-1 and every difference
clamped at 0, is given below.

    a' = a + 2b + c + KALMAN_Q_PHASE,  b' = b + c,  c' = c + KALMAN_Q_STEP

    g_phase = a' / (a' + KALMAN_R),  g_step = b' / (a' + KALMAN_R)

    a = a' - g_phase a',  b = b' - g_phase b',  c = c' - g_step b'

The divisions use the divider of Section 4, which gives the quotient times
2^15, rounded and saturated to 16 bits. The products are round(g v / 2^15)
for a 16-bit gain g and a covariance term v. The covariance starts from
a = b = 0 and c = KALMAN_P_STEP.

Each slot that does not open a window is updated as follows, with all sums
of angles wrapping modulo 2^32.

    predicted = phase + step

    innovation = measurement - predicted

    phase = predicted + sat32(round(g_phase innovation / 2^15))

    step = step + sat32(round(g_step innovation / 2^15))

6 Noise registers
=================

The four noise terms are 32-bit registers in the unsigned UQ16.16 format, and
their addresses and reset values are given in the dmrs_jce Interface
Specification, Section 6.1. The gains depend only on their ratios, so any
common unit can be used. The reset values are listed below as numbers.

==============  ==========  ==============================
Register        Reset       Meaning
==============  ==========  ==============================
KALMAN_Q_PHASE  1/64        Process noise of the phase
KALMAN_Q_STEP   1/256       Process noise of the step
KALMAN_R        1           Measurement noise
KALMAN_P_STEP   256         Step variance at window start
==============  ==========  ==============================

The reset values give the gains listed below, as the reference model computes
them. With a step variance far above the measurement noise, the first update
takes nearly all of the measured step, so a pure phase ramp gives a steady
phase and step from the second slot of a window on.

========  ==============  ==============
Update    Phase gain      Step gain
========  ==============  ==============
First     32641 (0.996)   32639 (0.996)
Second    26220 (0.800)   13122 (0.400)
Third     21188 (0.647)   7105 (0.217)
========  ==============  ==============

7 Timing
========

Every register-to-register path holds at most one add of 32 to 34 bits in
series, or one 16 by 17 bit partial product. The datapath contains three
CORDICs, three dividers (the first also computes the gains) and one
multiplier of four stages shared by the gain removal, the gain recursion and
the filter.

The gains are ready 151 cycles after the tile_start cycle. From a corr_done
that comes at least 151 cycles after tile_start, track_done follows exactly 92
cycles later for every slot count and every window pattern. The schedule after
corr_done (cycle 0) is listed below.

=========  ==============================================================
Cycles     Step
=========  ==============================================================
0          Narrowing, pre-rotation and the power sums are loaded.
1 to 20    Vectoring iterations of the three slot pairs.
22 to 28   Gain removal of the three magnitudes, one per cycle.
26 to 47   Three rho divisions, staggered by one cycle.
46 to 69   Window decision and filter update, eight cycles per slot.
70 to 91   Rotation of the three filtered phases, rounding of cos and sin.
92         track_done.
=========  ==============================================================

A corr_done that comes earlier is held, and track_done then follows
92 + 151 - d cycles after it, where d is the distance from tile_start. The
correlation pass of the shortest tile takes 384 reads, which is 768 cycles at
2 lanes and 384 at 4, so this case does not arise in the block.

8 Interface rules
=================

The settings are sampled at tile_start and the slot count at corr_done. C and
P are read in the corr_done cycle, or in the cycle the gains become ready when
corr_done comes earlier, so they must stay unchanged until then. The results
are registers and stay unchanged from track_done until the next corr_done. The
values of slot 0 are constant (window start, phase 0, step 0, rho 0, cos 2047,
sin 0), and every result of a slot at or beyond the tile's slot count is 0.

busy is high from the cycle after tile_start until the cycle after
track_done, so it covers corr_done. The clock must also run in the
tile_start cycle.
