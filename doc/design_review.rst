=======================
dmrs_jce Design Review
=======================

1 Scope
=======

The architecture of ``dmrs_jce`` was reviewed twice against the block
requirements, each time by working concrete cases through it. The cases
covered area and pin counts against the floorplan, timing budgets, clock and
reset plans, and the hazards of the design itself. Only faults that could be
shown with a failing case were kept. The first review covered the plan
(findings R1 to R10), and the second covered the detailed design that
followed (findings D1 to D6). D7 and D8 were found while the interface
specification was written, and D10 by the cfg_reset run of the testbench.
Section 3 works these three through. D9 records the lane count set after the
first synthesis and placement, the case that R10 foresaw.

Revision 1.1 changes the design, so its plan, the dmrs_jce Saturation Status
ECO Plan (ECO Plan below), was reviewed in the same way against the
requirements, both specifications, the Tracker Numerics, the RTL and the
reference model. That third review gave findings E1 to E12, and the plan was
changed for each of them.

Release 1.2 lays revision 1.1 out again for power (Block Specification,
Section 15). Its plan was reviewed against the requirements and both
specifications, with the records and the first trial's databases, and gave
findings P1 to P11.

Release 2.0 is the 1.5 GHz speed grade (Block Specification, Section 16).
Its first plan pipelined every long path class. It was reviewed against the
requirements, both specifications, the Tracker Numerics, the grade's limits,
the RTL of revision 1.1 and the first trial's databases, and gave findings
G1 to G13. G1 showed that the grade closes timing without a pipeline stage,
so the plan was rewritten without the RTL changes, and G5 to G9, G11 and
G12, which concern those changes, need no fix.

Release 3.0 is the square derivative of release 2.0 with spare cells (Block
Specification, Section 17). Its plan was reviewed against the requirements,
both specifications, the square's limits, release 2.0's records and the
databases of its first trial, sq-t1, and gave findings S1 to S9.

Severity is serious where the fault breaks the function, the throughput or a
target, and moderate where it gives a wrong outcome in a rarer case. The last
column names the testbench run (workload, orders, adversarial, sizes,
backpressure, idle, core_reset, cfg_reset, reset_min, windows, registers),
the unit testbench, the check or the implementation run that covers the
fault. Every testbench run passed in the bench check of the whole sign-off
run signoff-6 (Release run and rebuild from a clean checkout, Section 1),
and the project's own checks passed on route-18, the layout of that run
(Reset, scan shift and gated-flop checks, Section 6).
For E1 to E12 the last column names the tests and runs of revision 1.1,
and their results are not recorded here. A case that none of them covers is
marked as not covered.

2 Findings
==========

The findings of the three reviews and the later ones are listed below.

.. list-table:: Findings of the design reviews
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four columns of two macros, or two channels of four, place 8 of the
       16 macros. Antennas 8 to 15 had no read path.
     - serious
     - One row of 16 macros along the north edge, facing in pairs across
       eight channels, with two registered OR chains that bring the read
       words to the middle of the row.
     - floorplan check (16 macros, orientation, pins facing the
       channels), workload
   * - R2
     - Two macros stacked are 168 um high. At 2:1 and 62% that needs at
       least 12,526 um2 of cells, against about 10,200 to 11,500 um2 for
       85,000 placed cells.
     - serious
     - The single row of R1. The outline is derived from the placed cell
       area at RTL freeze.
     - place-1 to place-3 (First placement), floorplan check
   * - R3
     - With the antenna outermost in the read order a macro is read for 96
       cycles running and the read wins. Time-ordered arrival then gives a
       tile every 4,172 cycles instead of 3,200.
     - serious
     - The reads alternate an antenna pair, later on every word (D4).
     - orders
   * - R4
     - The beat-count check expected 96 n beats, the count of one antenna,
       instead of 384 n. Every legal tile set the error bit.
     - serious
     - The check expects 384 n.
     - sizes
   * - R5
     - A coarse gate enable that resets to 0 keeps every clock edge from its
       flops during a reset, which then keep an unknown state.
     - serious
     - Every coarse enable is forced on while its domain's reset is
       asserted. The minimum reset length includes the enable register.
     - four-state simulation, reset_min
   * - R6
     - With the ingest gate closed, a beat accepted from an empty skid
       buffer is not captured, because the enable for that edge was decided a
       cycle earlier. A register request behind a closed gate hangs.
     - moderate
     - The skid buffer, the synchronizers and the register request logic
       run on the ungated clock.
     - idle
   * - R7
     - A core reset during a register read clears the acknowledge and read
       data after the configuration side has sampled the acknowledge, and the
       read returns 0.
     - moderate
     - ``cfg_ack`` is withheld while the core reset is asserted, later
       completed by D3.
     - core_reset, reset_min
   * - R8
     - With one-slot windows every second read completes a group. A hold
       raised from a FIFO threshold stops the sequencer, but about ten stages
       of reads, derotation and smoothing are already in flight, and the FIFO
       overflows.
     - serious
     - The sequencer issues a group-completing read only when the FIFO has
       room for every group in flight. Nothing after the read stalls.
     - backpressure
   * - R9
     - The requirements give 3,072 cycles per full tile, but the tracker
       turnaround between the passes adds to the tile spacing.
     - moderate
     - None to the architecture. With two halves and one port per macro the
       next tile may still be in ingest during the turnaround (its ingest can
       take 3,072 cycles), so its reads cannot be relied on to fill it. The
       turnaround is bound at 128 cycles, which gave 3,072 + 128 = 3,200 at
       4 lanes and gives 6,144 + 128 = 6,272 at 2 lanes (D9).
     - workload (``FIGURE tile_cycles``)
   * - R10
     - If 4 lanes place above about 105,000 cells, the sizing rule picks 2
       lanes, and a tile then takes 6,272 cycles against a 3,200-cycle bound.
     - moderate
     - The throughput bound follows the lane count, and the locked limits
       are restated if it changes. The case came true (D9).
     - synth-2 and the 2-lane trial (First synthesis at full size,
       Section 4)
   * - D1
     - The combiner accumulated each symbol separately and gave two channels
       per antenna and group for each window, 384 beats per window, instead
       of one joint estimate.
     - serious
     - Both DMRS symbols of every slot of the window are accumulated into
       one sum, scaled by 1/(2L). A window gives 192 estimate beats.
     - workload, sizes, windows
   * - D2
     - The output formed the slot information beats from the tracker's
       outputs. An output stall of 1,800 cycles across a tile boundary, with
       the next tile stored, let the next tile's tracker run replace the
       stalled tile's slot information.
     - serious
     - The output loads each tile's slot information at its combining start
       and keeps 4 FIFO entries for the information beats. The next
       combining pass waits while information beats are pending.
     - backpressure
   * - D3
     - With R7's fix the configuration side learns of a core reset two
       ``cfg_clk`` cycles after the core reset has started. A read whose
       acknowledge is crossing back in that time completes during the core
       reset.
     - moderate
     - The core reset starts only after the configuration side has blocked
       ``cfg_ack`` and answered back. A pending request is replayed after the
       core reset ends.
     - core_reset, reset_min
   * - D4
     - With R3's fix a macro is read up to four cycles running. A source
       that alternates beats of antennas a and a+8 of the pair being read
       meets such a run on almost every beat, so a full tile's ingest takes
       up to 7,680 cycles and the 3,200-cycle bound fails.
     - serious
     - The reads alternate the two antennas of a pair on every word, so a
       macro is never read two cycles running, a write waits at most one
       cycle, and ingest of a full tile takes at most 3,072 cycles.
     - adversarial, orders
   * - D5
     - A ``SMOOTHER`` or ``THRESHOLD`` write during a tile applied new
       values to part of the tile. The model cannot reproduce such a tile, so
       a bit-exact check has no defined answer.
     - serious
     - Staged registers and ``COMMIT``. Each tile samples the active set at
       its correlation start. A commit in the same cycle applies from the
       next tile.
     - registers
   * - D6
     - The request bus ran from the west end of the row. For the western
       channels the bus and chain delays add to a constant, but for the
       eastern channels both grow with the distance from the middle, so their
       latencies differed by two cycles per channel and words issued on
       consecutive cycles could meet at the join register.
     - serious
     - The issue register sits at the middle of the row. The bus runs
       outward to both ends and serves the macros on the way back, so every
       macro's word reaches the join register 11 cycles after issue.
     - workload, orders
   * - D7
     - Resets overlap or follow each other closely (worked in Section 3.1).
       A core reset that starts on a blocked level left from the
       configuration reset or from an earlier core reset ends when that
       level falls, while ``rst_n`` is still asserted, and the stream port
       takes beats for about 15 cycles.
     - moderate
     - The block register of the configuration side resets to blocked. In
       revision 1.3 the reset root holds itself until the synchronized
       ``rst_n`` request ends, and the port takes or resumes an access only
       while the synchronized reset notice is low as well as the blocked
       level. Revisions 1.0 to 1.2 keep the fault.
     - reset_min; port timing of revision 1.3, a core reset after a
       configuration reset and two core resets close together (fails on
       revision 1.2)
   * - D8
     - A beat counter just wide enough for 1,536 beats wraps, so a tile of
       2,432 beats in slot 0 counts 384 and passes as a legal one-slot tile
       (worked in Section 3.2).
     - moderate
     - The beat counter saturates, so any count above 1,536 is an error.
     - sizes (a long tile above 2,048 beats)
   * - D9
     - R10 came true. The placement of synth-3 at 4 lanes gave 97,626
       placed cells before the clock tree, against the 85,000 of the
       requirements, while synth-4 at 2 lanes gave 76,312 cells and placed
       at 79,476 (place-5). At 2 lanes a full tile takes 6,144 lane
       cycles, so the spacing bound of 3,200 cycles in the locked throughput
       goal, written for 4 lanes, cannot be met.
     - moderate
     - LANES = 2, the legal count nearest 85,000 placed cells (2 to 4 are
       accepted). The spacing bound becomes 6,144 + 128 = 6,272 cycles, and
       the locked throughput goal has been restated to it. Signoff-5 still
       judged the spacing against 3,200 and left that goal open.
     - synth-3 placed (First synthesis at full size, Section 5), place-5
       (Placement at two lanes), workload (``FIGURE tile_cycles`` 6,255 in
       every arrival order, signoff-6)
   * - D10
     - A configuration reset of the then specified 20 ns during a write let
       the dropped write's acknowledge reach ``cfg_ack`` after the reset had
       ended. The master took it for its next access, which was lost, and
       the port stayed one access out of step with the master.
     - serious
     - The port's flops clear straight from the ``cfg_rst_n`` synchronizer,
       so ``cfg_ack`` can rise only at the first 3 ``cfg_clk`` edges after
       the fall and never after the reset ends. The minimum length becomes
       four ``cfg_clk`` and six ``clk`` periods (44.5 ns, 100 ns in
       ``shift``).
       The configuration side raises a new request level only while the
       synchronized acknowledge is low, and the core side waits for a low
       request level after its reset.
     - cfg_reset, control testbench (reset in each ``cfg_clk`` cycle of a
       write and of a read)
   * - E1
     - The plan counted only results that a tile uses, while the gain
       recursion computes all three positions and the covariance update
       after the third at every tile start, and the detectors fired on all
       of them. A 2-slot tile with KALMAN_Q_PHASE, KALMAN_R and
       KALMAN_Q_STEP at 0 and KALMAN_P_STEP at 0x01000000 gives 0/0 at the
       second position, which the tile never uses, so the detector set
       ``GAIN`` where the rule set nothing.
     - serious
     - Every step of the gain recursion counts for every tile, whatever its
       slot count and windows, and the model's mask does the same (ECO
       Plan, Section 3.1).
     - saturation run of the testbench (eco-tests-1), detector unit tests
       (eco-units-1)
   * - E2
     - The power of a 1-slot tile enters no denominator, so the rule
       discarded it, but the detector still set ``POWER`` (one estimate at
       32767 + 32767j).
     - moderate
     - The powers of every slot below n count, n = 1 included (ECO Plan,
       Section 3.1).
     - saturation run of the testbench (eco-tests-1), detector unit tests
       (eco-units-1)
   * - E3
     - The table of narrowings without a bit claimed to be complete but
       missed the lag product sum (33 bits), the derotation sum (29 bits),
       D(s) (25 bits) and the CORDIC x and y (32 bits).
     - moderate
     - The four rows were added with their bounds (Block Specification,
       Section 4.5).
     - not covered
   * - E4
     - The rule needed an exact result outside the range, which 0/0 does not
       have. Read strictly, the all-zero ``RHO`` example set nothing, and
       ``GAIN`` was unreachable, because b' <= a' <= a' + R bounds every gain
       at 2^15 except for 0/0.
     - moderate
     - The divider saturates on its own condition, a dividend shifted right
       by 17 bits at or above the divisor (zero included) or a rounding
       increment that reaches bit 17, and rho and the gains follow it (ECO
       Plan, Section 3.1).
     - detector unit tests (eco-units-1), saturation run of the testbench
   * - E5
     - The events joined the register file's ``busy``, which drives its
       clock gate enable. After a core reset, a tile of 384 beats all in
       slot 1 reads unwritten slot 0 words, the lag and power flags go
       unknown in four-state simulation, and so do the gate enable and the
       clock of ``ERROR``, ``TILES`` and the settings. The nine flag paths
       also reached the gate enables near the clock root, the tightest
       timing of the block.
     - serious
     - The event flops and sticky bits are on the ungated ``clk``, and
       neither the flags nor the events join ``busy`` (ECO Plan, Section 4).
     - ECO sign-off run eco-signoff-1 (timing). The tile over unwritten
       words in four-state simulation is not covered.
   * - E6
     - The reset of the new flops was not stated. A one-cycle core reset
       from a short ``rst_n`` pulse forces the gates open, and a flag
       without reset takes its input from before the reset, so a saturating
       smoother output (c0 = c1 = c2 = 511) cut off by a 25 ns pulse sets
       ``SMOOTHED`` two edges after the reset ends.
     - moderate
     - Every new flop takes its unit's synchronous core reset (ECO Plan,
       Section 4).
     - four-state reset check on the ECO netlist (eco-checks-1). A one-cycle core reset
       during a saturating output is not covered.
   * - E7
     - New cells were placed near their loads, so a flag clocked from its
       unit's leaf could hang on a long stub. The clock pin slew of the
       changed leaves against the 74 ps limit and their skew went unchecked,
       new flops entered the nearest chain regardless of the tree order,
       which exposes shift hold at FF, and the netlist step kept every old
       scan input although each inserted flop's successor takes a new one.
     - serious
     - Each flag is placed beside the flops it checks and clocked from the
       nearest leaf of its unit, and each event flop and sticky bit from
       the nearest ungated leaf, with no new buffer or gate. Each new flop
       enters its clock's chain ahead of the nearest chain flop, preferably
       on the same leaf. Slew at both corners in both modes, shift hold at
       FF and leaf skew are checked on the final layout, and the scan shift
       simulation reads the chains from the final netlist (ECO Plan,
       Section 8).
     - ECO layout run eco-1, ECO sign-off run eco-signoff-1, scan shift
       check on the ECO netlist (eco-checks-1)
   * - E8
     - The ECO flow lacked steps. Resynthesis can regroup the fine gates and
       rename or merge registers while only scan masters were mapped, the
       detector cones load routed flops in locked cells, and equivalence,
       the patch, an own sign-off configuration with a frozen table, DRC,
       LVS, antenna, IR drop, the gated-flop share, idle power and the
       four-state reset check were not named.
     - serious
     - Only the cones of new and changed registers are copied, every other
       register keeps its cone and fine gate, and the copy stops on a
       register of revision 1.0 that is gone or a new register behind a new
       gate. The layout of revision 1.1 has its own sign-off configuration
       with all of the checks above on its final netlist. The added load on
       locked cells is left to the repair on the touched paths (ECO Plan,
       Section 9).
     - ECO layout run eco-1, ECO sign-off run eco-signoff-1, four-state
       reset check on the ECO netlist, scan shift check on the ECO netlist
       (eco-checks-1)
   * - E9
     - The bits of an errored tile had no bound in time, so a clear after
       the tile could not be known to leave a clean state. With tiles back
       to back the next tile's correlation and gain recursion set bits
       before the current tile's last output beat, the earliest bound was
       the first input beat rather than the ``s_axis_tlast`` beat, and the
       reset tests on ``SATURATION`` were missing.
     - moderate
     - An errored tile's bits are set by the edge that accepts its last
       output beat, a read acknowledged before the ``s_axis_tlast`` beat
       returns none of the tile's bits, and the order with the next tile is
       free (ECO Plan, Section 6). The reset tests were not added to the
       plan's tests.
     - saturation run of the testbench (eco-tests-1). A core reset during a tile with
       events in flight, an access in the first cycle after each reset, a
       configuration reset in each ``cfg_clk`` cycle of a W1C write to
       ``SATURATION`` and a short ``rst_n`` pulse that repeats that write
       are not covered.
   * - E10
     - The plan said that nothing else in the register map changes, which
       left the Interface Specification without the new ``ID``, the
       ``SATURATION`` row, the rows of Section 8 for a clear and a read that
       meet a set, and the repeated W1C write of Section 3.4.
     - moderate
     - The Interface Specification gives both revisions in its register map,
       the bits and port rules in Section 6.4, the two rows in Section 8 and
       the repeated W1C write in Section 3.4.
     - saturation run of the testbench (``ID``, reset value and W1C clear,
       eco-tests-1). The repeated W1C write is not covered.
   * - E11
     - Four examples of the bit table were loose. An innovation of
       2^30 + 16,383 with a gain of 0xFFFF does not saturate ``FILTER``,
       ``DEROTATED`` saturates at a magnitude of 32,768 (slot 0 all 16384,
       slot 1 all -32768), the ``LAG`` example saturates both powers, and
       the ``RHO`` example gave no tile.
     - moderate
     - The examples were corrected, with a tile for each (Block
       Specification, Section 4.5).
     - saturation run of the testbench (eco-tests-1), detector unit tests
       (eco-units-1)
   * - E12
     - The rule that every bit of a tile is set by the edge that accepts its
       last output beat holds with one flop each for flag, event and sticky
       bit, two edges ahead of that beat at n = 1, but the plan gave neither
       the stage count nor the flop count, and a detector read "either
       lane", which is wrong at 4 lanes.
     - moderate
     - The stages are E0 (flag), E1 (event) and E2 (sticky bit), the 27 new
       flops are counted per unit, and the detectors read "any lane" (ECO
       Plan, Sections 4 and 8).
     - saturation run of the testbench (read after the last output beat,
       eco-tests-1)
   * - P1
     - The plan let RVT into every step but barred only SLVT sequential
       cells, so 16,335 of 18,977 scan flops came out RVT at global route
       against "flops are LVT", and the equivalence job could not read the
       RVT cells.
     - serious
     - RVT flops are allowed in release 1.2 and the Block Specification,
       Section 15.3, says so. The equivalence job of release 1.2 reads the
       RVT Liberty as well.
     - equivalence of release 1.2 in the clean sign-off run
   * - P2
     - The power recovery behind the tree was taken back by the layout
       tool ("it saved no area, or it cost slack") and changed nothing at
       global route, so the claims that rest on it did not hold (r12-t1).
     - serious
     - The step was dropped. The flavour mix comes from setup repair,
       which prices leakage and picks RVT where slack allows, and each
       stage reports the SLVT and RVT shares.
     - r12-t1, r12-t2a
   * - P3
     - The SLVT share rose instead of falling, 10.2% after synthesis to
       19.5% of the final cells (r12-t1).
     - moderate
     - Barring SLVT from the repairs left setup at -63 ps at global route
       (r12-t2b), so the repairs keep it, and the share stays under the
       limit of 28%. The leakage target is met through RVT.
     - r12-t2b, recovery check
   * - P4
     - The delay cell budget had no margin and no step for the other
       ``clk`` paths, and the routed repair adds cells after global route.
     - moderate
     - The budget counts by the recovery check's classes. The hold margin
       behind the tree falls from 5 to 3 ps, and r12-t6a ended at 4.15%.
     - recovery check
   * - P5
     - The drop budget scaled route-11's 1.74% by an assumed cut in power
       and left VSS out. The placed estimate of r12-t1 already gave VSS as
       the worse rail.
     - serious
     - The grid was set by rebuilding it on a routed trial and by full
       trials (Power and area recovery, Section 3). The estimate moved by
       up to 0.8 points between trials of one grid, with hot spots in
       clusters of SLVT gates, which SLVT padding spreads.
     - r12-t1 to r12-t6b, recovery check
   * - P6
     - "No track over" started from a baseline that already kept one track
       over, and the trial kept one on the band's top edge under the row.
     - moderate
     - A low-density strip under the macro row. Rerouting the nets of the
       edges over returned the same routes, so single tracks remain (open).
     - grt-mend-1, recovery check
   * - P7
     - The power budget's items summed to 3.3 mW, under 8% of the baseline,
       and two items had no step.
     - moderate
     - The baseline is revision 1.1's own power run, and the items are
       measured by cell class on the trials.
     - pwr-1, pwr-2
   * - P8
     - The sizing cause was misread: the resized cells come from setup
       repair behind the tree, not from the margin at global route.
     - moderate
     - Setup repair behind the tree changes only cells of failing paths.
       It changed none in the trials, and repair at global route closes
       setup.
     - r12-t2a
   * - P9
     - The BUFx4 root raised register skew from 28.5 to 34.5 ps and the
       worst tree pin to 72.6 ps on the placement's estimate.
     - moderate
     - Measured on the routed trial: register skew 28.6 ps and worst tree
       pin 66.8 ps at SS, under the limit of 74 ps (r12-t1). Removing the
       root buffers behind the gates instead reached 229 ps (r12-t3a).
     - clock figures of release 1.2
   * - P10
     - Windows, corners, cell sets and baselines of the targets were not
       defined.
     - moderate
     - The recovery check defines each (Block Specification, Section 15.4)
       and reads revision 1.1's own power run.
     - recovery check
   * - P11
     - The plan did not say how the abstract stays equal to release 1.0's
       once RVT cells bring their implant layers.
     - moderate
     - The view script of release 1.2 leaves the RVT implant obstructions
       out, and sign-off compares the abstract with the committed one.
     - rebuilt views of release 1.2
   * - G1
     - The plan's premise did not hold. Its own trial g15-t0, revision 1.1
       synthesized at 666.6 ps and laid out with the flow of release 1.2,
       met setup by +26.7 ps at SS and hold by +2.2 ps at FF in sign-off,
       so the fourteen changes of about 3,000 flops gained nothing against
       the goal of +10 ps.
     - serious
     - The RTL change set was dropped, and the grade is revision 1.1's RTL
       (Block Specification, Section 16.3).
     - g15-so-1, sign-off of release 2.0
   * - G2
     - The plan scaled release 1.2's default-activity drop to about 1.6%
       and 1.7%, but g15-t0 read 2.30% and 2.15% before any added flop.
     - serious
     - Not fixed. Only M6 straps at 2.7 um lowered the drop below 2%
       (1.97% and 1.78%), and they kept 8 tracks over and cost 28 ps of
       setup (g15-t3b). The grade keeps the grid of release 1.2 and reads
       2.22% and 2.09% (g15-t5a), so the budget stays open.
     - budget check of release 2.0
   * - G3
     - The clock transition limit of 66 ps was already exceeded: two macro
       clock buffer inputs reached 68.2 ps at SS on g15-t0, fed by a tree
       net of 144 um.
     - serious
     - A tree net that feeds macro clock buffers over more than 100 um
       gets a repeater, and each macro buffer hangs one tree level higher
       (five levels), which gave 58.5 ps at SS (g15-t5a). The repeater
       alone clocked the macros 15 ps later and added 940 delay cells
       (g15-t1), and twice the width and spacing on those nets left
       70.5 ps, over the limit (g15-t3a).
     - clock figures of release 2.0
   * - G4
     - No step addressed global-route overflow, and g15-t0 kept two tracks
       over at the channels' mouths.
     - serious
     - Not fixed. A deeper low-density strip under the row moved the
       overflow into the channels and raised the drop (g15-t1, g15-t6a),
       and the grade keeps one track over at the band's top (g15-t5a), so
       the budget stays open.
     - budget check of release 2.0
   * - G5
     - Coarse gate enables formed one cycle ahead would open each gate a
       cycle late and lose register writes, events, the first beat after
       idle and part of a short reset.
     - serious
     - None needed, since the RTL is unchanged (G1). The enable paths close
       by repair.
     - registers, idle, core_reset, reset_min
   * - G6
     - ``m_axis_tready`` drives clock-gate enables of the output registers,
       which cannot be formed a cycle early without breaking the held beat.
     - serious
     - None needed (G1). The paths close at 666.6 ps in g15-so-1.
     - backpressure, g15-so-1
   * - G7
     - The probe counted only failing endpoints (1,200), not those below
       +10 ps (1,569), and its table mixed two runs and missed classes.
     - serious
     - The class list of Section 16.3 names its runs and counts both.
     - g15-probe-1
   * - G8
     - The turnaround was asserted, not counted. Counted in the RTL it is
       113 cycles from issue to issue, since Section 7 left out the read
       request register, and the measured spacing of 6,255 cycles agrees.
     - serious
     - Section 7 of the Block Specification counts the register. The sum
       in the dmrs_jce Interface Specification, Section 9, stays as it
       stands, since its bound of 128 cycles holds.
     - workload (``bench_tile_cycles`` 6,255)
   * - G9
     - Two changes described existing registers (cross-lane sum, combiner
       scale), and a clip decided a cycle late would break the saturating
       accumulate.
     - serious
     - None needed (G1).
     - saturation, correlator unit test
   * - G10
     - About 3,000 added flops would take placement to about 64.5%,
       outside the floorplan check's band of 61% to 63%.
     - serious
     - None needed (G1). Placement ends at 62.7% (g15-t0).
     - floorplan check of release 2.0
   * - G11
     - The plan gave no rule for the reset and busy of new valid bits.
     - moderate
     - None needed (G1).
     - core_reset, reset_min, four-state reset check
   * - G12
     - A pipelined ``TILES`` carry would let a read return neither the old
       nor the new count.
     - moderate
     - None needed (G1).
     - registers
   * - G13
     - The port-timing testbench fixes the clock at 740.7 ps and the reset
       pulse figures measured at that period, and the dmrs_jce Interface
       Specification gives the clock and reset lengths of 1.35 GHz.
     - moderate
     - The grade's change set sets the testbench's clock to 666.6 ps and
       the two figures measured there (always reset from 32.0 ns, a write
       repeated for pulses starting up to 17.00 ns and not from 17.25 ns).
       The dmrs_jce Integration Notes, Section 15, give the grade's clock,
       reset lengths and these figures, and the Interface Specification
       stays as it is.
     - port-timing of release 2.0 (port-timing-g15-1)
   * - S1
     - The plan judged the grid by the drop at placement (0.92% and 1.11%
       on sq-t1, 110 mW without the tree), but the routed sq-t1 read 2.24%
       and 2.58% at default activity, over the budget of 2%, with release
       2.0's grid unchanged.
     - serious
     - The correlator's multipliers at the band's west end drew the worst
       drop, so the west end is held to 35% density in placement. The
       final layout of revision 1.2 reads 1.86% and 1.91% (sq-t29), within
       the budget, where revision 1.1 with the same settings read 2.16% and
       1.99% (sq-t28). M6 straps at 2.7 um lowered the drop to 1.84% and
       2.19% but kept 85 global route tracks over (sq-t2). Trials of one
       setting differed by up to 0.8 points, so the margin is thin.
     - budget check of release 3.0
   * - S2
     - Global route kept 34 tracks over the kept capacity on sq-t1 (2.0:
       one), at the corridor's ends, at the macros' edges by the die's
       edges and at a channel mouth.
     - serious
     - Not fixed. The register port pins stand inside the corridor, whose
       write end is held to 30% density to 30 um and whose mouth takes the
       channels' blockage, which left 3 to 5 tracks over with revision
       1.1's netlist (sq-t16 to sq-t28) and 8 on the final layout of
       revision 1.2 (sq-t29). Pins over the corridor's two macros
       kept 10 to 22 over (sq-t3 to sq-t11), and the write pins facing the
       band 151 (sq-t10).
     - budget check of release 3.0
   * - S3
     - Delay cells came to 5.36% of the cells on sq-t1, over the budget of
       5%, because release 2.0's fixed five levels clocked the macros only
       16 to 32 ps ahead of the registers on the square's tree, and their
       inputs then took hold padding.
     - serious
     - The tree builder's slew aim is 45 ps, and a macro whose clock is
       less than 40 ps ahead of the registers' mean hangs one tree level
       higher where its net stays within 120 um. On the final layout every
       macro came 40 ps or more ahead without a lift, with 3.06% delay
       cells (sq-t28) and 3.77% on the final layout (sq-t29).
     - budget check of release 3.0
   * - S4
     - The pin placer kept each interface's edge but not its pin order: 42%
       to 59% of the pin pairs of the stream and register ports kept release
       1.0's order on sq-t1, and the floorplan check tested sides only.
     - serious
     - The pin script places every interface in the order of release 1.0's
       abstract, and the floorplan check holds the order against that
       abstract.
     - floorplan check of release 3.0
   * - S5
     - The chains are restitched along the clock tree, so a chain's ends
       lay up to 280 um from its ports, and a scan port's functional budget
       of 300 ps then needed repair (``scan_out[5]`` at -529 ps after the
       tree) and bound setup on sq-t13 (+1.9 ps in the flow).
     - moderate
     - Each core chain starts at the flop nearest to its scan input whose
       clock, and that of its neighbour in the tree order at which the chain
       then ends, lies within 15 ps of the registers' mean, since sign-off
       holds port registers to 33 ps of it (the nearest flop alone put a
       bus register 89 ps late at a port, sq-release-1).
     - scan shift and sign-off slack of release 3.0
   * - S6
     - Nothing holds the ingest and the issue register at the band's west
       end: on sq-t1 the ingest's skid buffer stood at x 98 to 120 um and
       the issue register near the centre, so the stream inputs cross about
       100 um.
     - moderate
     - Not fixed. The ports meet their budget of 330 ps at every corner in
       sign-off, and the placement is left to the timing-driven placer.
     - sign-off slack of release 3.0
   * - S7
     - Two of the three wire length estimates were wrong: the read nets
       came 53% longer than in release 2.0 and the output path 9% longer,
       against "about equal" and "about 20% shorter", and the plan cited a
       measured section that did not exist.
     - moderate
     - The measured figures and their causes are given in Section 17.10 of
       the Block Specification.
     - wire length run of release 3.0
   * - S8
     - The plan stated about 22 um from any cell to a spare of each kind,
       but sq-t1 measured 24.2 um, and the project check it named did not
       exist.
     - moderate
     - The plan states the measured distance, 26.3 um on the final layout
       at a port buffer by the core's edge (sq-t29), and make sq-spares
       holds it to 27 um.
     - spare cell check of release 3.0
   * - S9
     - Built from the spare kinds, revision 1.1's change needs about 280
       gates and 200 inverters, against 160 spare inverters, and most of its
       flops lie in the register file, near which sq-t1 had 5 spare flops
       within 40 um.
     - moderate
     - Each cluster holds four inverters (320 in all). The clusters stay
       evenly spread, so a change confined to one unit reaches spares up to
       about 90 um away, as Section 17.8 of the Block Specification states.
     - spare cell check of release 3.0


3 Worked cases
==============

3.1 Overlapping resets (D7)
---------------------------

Both resets are asserted together. While ``cfg_rst_n`` is asserted the
configuration side reads as blocked, so the core reset starts without waiting
for it. ``cfg_rst_n`` is then released while ``rst_n`` is still low. If the
block register resets to "not blocked", the configuration side answers "not
blocked" for the two ``cfg_clk`` cycles that the core reset request takes to
reach it, and that level crosses into ``clk`` two cycles later. A core reset
formed from the request and the blocked level then ends for a few cycles while
``rst_n`` is asserted, and the core can take a beat or serve a register
request inside what the ports see as a reset.

Resetting the block register to blocked closes that gap, but not two others
of the same kind. The blocked level shows the reset notice as the
synchronizer sampled it two ``cfg_clk`` edges earlier. Where ``rst_n`` falls
just after ``cfg_rst_n`` rises, the level can take a sample from before the
notice rose. Where it falls again just after an earlier core reset, the level
is still high from that reset and can take the short low of the notice
between the two. Either way the core reset has already started on the
blocked level, and it ends for one ``cfg_clk`` cycle and about 15 ``clk``
cycles while ``rst_n`` is low. In revision 1.3 the reset root, once set,
holds itself until the request ends, and the port takes or resumes an access
only while the synchronized notice is low too, which keeps it blocked
through a single low sample. A notice that is low for two samples can still
open the port for a cycle while the core reset runs. An access taken then is
dropped when the level rises again and replayed after the reset, which the
interface specification gives as the seventh, eighth or ninth edge.

3.2 Beat counter wrap (D8)
--------------------------

A legal tile has at most 1,536 beats, so an 11-bit counter is enough for
legal tiles. A source that sends 2,432 beats, all in slot 0, before
``s_axis_tlast`` gives n = 1 and a count of 2,432, which wraps to 384 in 11
bits. The check 384 n then passes and the tile is not marked as errored, while
many of its words were written more than once. A saturating counter reads
2,047 for this tile and sets the error, as the interface specification
requires for any count above 1,536.

3.3 Configuration reset during a write (D10)
--------------------------------------------

The configuration side took its reset from the ``cfg_rst_n`` synchronizer
through two more registers, so the port cleared up to 5 ``cfg_clk`` edges
after ``cfg_rst_n`` fell, and the minimum length was 20 ns. A write is in
progress, the core has performed it and raised its acknowledge, and
``cfg_rst_n`` falls for 20 ns. The pulse has ended before the clear reaches
the port, and in that time the acknowledge crosses back and ``cfg_ack``
rises. The master has by then started its next access, in the first cycle
after the reset, and takes this ``cfg_ack`` as its own. It lowers
``cfg_req`` although its access was never performed, and the port stays one
access out of step with the master.

Clearing the port straight from the synchronizer bounds a late ``cfg_ack``
to the first 3 edges after the fall. The longer minimum length lets the
dropped request level fall in the core and the core's acknowledge fall
before the reset ends. A new request level is raised only when the
synchronized acknowledge is low, so a stale acknowledge is never taken for
a new access, and the core side leaves a core reset waiting for a low
request level, so it never serves a level twice.
