=========================
Zero correlation angle
=========================

1 Fault
=======

In revisions 1.0 and 1.1 the vectoring CORDIC of the tracker turns clockwise
whenever y is at least 0. A zero correlation starts it from x = y = 0, so
every one of the 20 steps turns clockwise and the angle is the sum of the
table, 0x47071E7F (99.88 degrees). The model defined the same angle, so the
bench, which compares the block with the model, could not see it. A still,
noise-free channel whose estimates all have I^2 + Q^2 below 2^19 gives lag
products and powers that round to 0, so C(1) to C(3) and P(0) to P(3) are
0. rho is 0/0 and saturates, no window opens, and the Kalman filter takes
99.88, 199.76 and 299.65 degrees as the phases of slots 1 to 3. The joint
estimates are then derotated by about 100 degrees per slot before they are
averaged.

Revision 1.2 keeps z at 0 while it vectors a zero input, in the one CORDIC
module that each of the tracker's three slot-pair units instantiates, and
the model returns the angle 0 for a zero correlation (dmrs_jce Tracker
Numerics, Section 3). Releases 1.0, 1.1, 1.2 and 2.0 keep revisions 1.0 and
1.1 and so keep the fault. Release 3.0 takes revision 1.2.

2 The still-channel test
========================

The bench of revision 1.2 plays a still case in its windows run
(``+test=windows +seed=10``), after the windows case, from both resets, as
the saturation run plays its cases. Sign-off takes twelve bench runs at
most, so the case joined a run rather than making a thirteenth. The case
generator writes two full tiles of four slots in time order, under the
reset settings and then at ``THRESHOLD`` 0. For each
antenna a, every estimate of the tile holds one value h(a) whose I and Q are
drawn uniformly from -480 to 480, and the generator writes h(a) beside the
case. Besides the comparison with the model, the bench checks the block's
output against the channel itself. Every slot information beat must carry
phase 0 and step 0, each tile must give one slot beat per slot and all 192
antenna and group pairs, and the joint estimates must lie within 1% RMS of
h(a): the RMS over all antennas and subcarriers of the estimate less h(a),
divided by the RMS of h(a).

The runs below were made with the simulator in copies of release 3.0's
sources with the test added, with the RTL and model of revision 1.2 or of
revision 1.1. still-1 to still-3 played the case in a run of its own
(``+test=still``, which the bench keeps for work but design.json does not
list), and still-4 and still-5 in the windows run.

.. table:: Runs of the still-channel test

   ========  ======================================  ==========  ==========================================
   Run       RTL, model of the cases                 Outcome     Figures, each tile
   ========  ======================================  ==========  ==========================================
   still-1   revision 1.2, revision 1.2              BENCH PASS  phase 0, step 0, 0.251% RMS, 392 of 392
                                                                 beats equal to the model
   still-2   revision 1.1, revision 1.1              BENCH FAIL  worst step 99.85 degrees, worst phase
                                                                 -160.39 degrees (+199.6 wrapped), 90.49%
                                                                 RMS; 4 errors,
                                                                 all of the channel checks, while the
                                                                 beats equal the model's
   still-3   revision 1.1, revision 1.2              BENCH FAIL  12 beats differ from the model from
                                                                 output beat 0, an estimate beat, on
   still-4   revision 1.2, revision 1.2              BENCH PASS  windows case passes, then each still
                                                                 tile phase 0, step 0, 0.251% RMS; 12 of
                                                                 12 bench runs pass
   still-5   revision 1.1, revision 1.1              BENCH FAIL  windows case passes, then each still
                                                                 tile worst phase -160.39 degrees, worst
                                                                 step 99.85 degrees, 90.49% RMS; the
                                                                 other 11 runs pass
   ========  ======================================  ==========  ==========================================

The 0.251% of still-1 is the gain of the path, not noise: cos of phase 0
saturates at 2047 of 2048 and the smoother's taps sum to 511 of 512, which
give 0.244%, and the rest is rounding. The windows run takes 0.7 s in the
simulator with the still case, against 0.66 s without it.

Each check of the still case was run once on a bad input in the windows
run and failed, while the windows case passed: one antenna's h(a) off by
40 in I (2.529% RMS), a missing channel file and one cut to 31 entries, a
phase and a step off by one LSB, one slot beat of tile 1 not counted (3 for
4 slots), antennas 8 to 15 not recorded (96 of the 192 pairs), the last
beat of tile 1 not counted (1 of 2 tiles checked) and one output bit
unknown over a whole beat. In its own run the checks had also failed on a
fading channel (Doppler 0.05: phase 54.05 degrees and 1,329% RMS while the
beats equalled the model).

The case generator draws the same random numbers for every other case, and
every other case file came out byte for byte as before. The tracker unit
test has 12 more cases of zero correlations (in the first pair, the last
pair or all three, with and without power, at thresholds 0, 0x2000 and
0xFFFF). It passed 3,000 cases on revision 1.2 and on revision 1.1, where
RTL and model share the angle, and 9 failed with revision 1.1's RTL against
revision 1.2's model. ``make sq-test`` on release 3.0's copy passed the
model self-test, the unit tests, the 12 bench runs and the port timing run
(sq-test-2).

3 Weaknesses found
==================

* The lag products and powers round at 2^20, so every channel with
  I^2 + Q^2 below 2^19 (a magnitude below about 724, near -33 dBFS) gives
  C = P = 0 and the tracker sees nothing. Revision 1.2 makes a still
  channel at that level come out right, but a channel of that level that
  moves is combined without derotation.
* ``hold_angle`` in the CORDIC has no reset and is set by each vectoring and
  rotation load. It is read only while a load's micro-rotations run, so it
  has no effect at the ports, but it holds an unknown value in four-state
  simulation until the first load. The four-state reset check of the final
  netlist passed (make sq-checks on sq-t29).
* The bench stops a case after 12 reports, so when the beats differ from
  the model early, as in still-3, the channel figures are not printed, and
  a windows case with 12 misses ends the run before the still case plays.
* The record of which antenna and group pairs a still tile covered is not
  cleared before the first tile. Simulation of the RTL starts it at 0, but
  the gate-level runs of sign-off, which fill such variables at random or
  with ones, can let the first tile's coverage check pass with pairs
  missing. The second tile is checked in full.
* The Verilator recipe of tests/bench.mk writes its build log into a folder
  that it does not create, so ``bench-verilator`` fails in a clean tree. No
  target of the Makefile or CI uses it.
* The still case uses one order of beats and tiles of four slots. Windows and
  rho of a zero correlation at other slot counts are checked by the tracker
  unit test and, through the model, by the bench.
