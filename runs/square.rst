=====================
Square derivative
=====================

1 Trials
========

Release 3.0 lays the block out again on a square outline of release 1.0's
area, with two macro rows and spare cells (dmrs_jce Block Specification,
Section 17). Trials sq-t1 to sq-t28 laid out release 2.0's netlist of
revision 1.1, and sq-t29, the final layout, revision 1.2 with the settings
of sq-t28. Each trial below ran the whole flow from the floorplan in a copy
of the sources with the settings of that trial. Placed
slack is the layout tool's at SS after placement and repair. Setup is the
layout tool's on extracted wires after the last stage, at SS in ``func``.
GR edges over counts the gcell edges of the final global route report
over the kept capacity, each by one track except two edges of sq-t1. The
drop is the layout's own estimate at SS with the default activity and the
macros at 1.67 mW. Delay cells and SLVT count the final DEF's cells less
taps, fill and decaps. Clock slew is the worst tree pin of the project's
clock figures at SS, measured where given.

.. list-table:: Trials of release 3.0
   :header-rows: 1
   :widths: 8 40 8 8 6 8 7 9 8

   * - Trial
     - Change against the trial named
     - Placed ps
     - Setup ps
     - GR edges over
     - Delay cells
     - SLVT
     - Drop VDD/VSS %
     - Clock slew ps
   * - sq-t1
     - First plan: two rows, pins by the pin placer with the register port in the corridor, settings of release 2.0
     - +12.2
     - +11.4
     - 33
     - 5.36%
     - 21.0%
     - 2.24/2.58
     -
   * - sq-t2
     - M6 straps at 2.7 um
     - +12.2
     - +21.3
     - 85
     - 5.27%
     - 23.9%
     - 1.84/2.19
     -
   * - sq-t3
     - Register port pins 40 um beyond the corridor, channel mouths at 30%
     - +13.2
     - +19.2
     - 22
     - 4.46%
     - 24.2%
     - 2.43/2.88
     -
   * - sq-t4
     - sq-t3 with mouths at 40%, corridor write end 20 um at 40%, west 60 um at 35%
     - -5.8
     - +22.6
     - 7
     - 5.34%
     - 24.1%
     - 1.84/2.19
     -
   * - sq-t5
     - sq-t4 without the west end's density
     - +10.6
     - +22.2
     - 10
     - 3.92%
     - 25.0%
     - 2.09/1.97
     -
   * - sq-t6
     - sq-t4 with pins in release 1.0's order (register port 16 um beyond the corridor), four spare inverters a cluster, macro buffers six levels up
     - +13.3
     - +14.9
     - 10
     - 5.65%
     - 22.1%
     - 1.88/2.02
     -
   * - sq-t7
     - sq-t6 with five levels
     - +13.3
     - +11.0
     - 14
     - 5.81%
     - 21.5%
     - 1.96/2.04
     -
   * - sq-t8
     - sq-t7 with macro clocks lifted to 50 ps ahead before the repeaters, west end at 30%
     - +10.8
     - +17.9
     - 16
     - 4.58%
     - 22.8%
     - 1.74/2.12
     -
   * - sq-t9
     - sq-t7 with macro clocks lifted to 50 ps ahead before the repeaters
     - +13.3
     - +11.5
     - 12
     - 4.76%
     - 23.4%
     - 2.38/1.74
     -
   * - sq-t10
     - sq-t9 with the write pins facing the band, stopped after global route
     - +6.9
     -
     - 151
     -
     -
     -
     -
   * - sq-t11
     - sq-t9 with the lift after the repeaters
     - +13.3
     - +8.0
     - 11
     - 3.77%
     - 21.3%
     - 2.29/1.71
     -
   * - sq-t12
     - sq-t11 with a lead of 40 ps and a corridor of 20 um
     - -36.7
     - +13.9
     - 12
     - 4.30%
     - 23.8%
     - 2.55/2.20
     -
   * - sq-t13
     - sq-t11 with a lead of 40 ps, the register port inside the corridor (order not kept), corridor write end 30 um at 30%
     - +5.1
     - +1.9
     - 4
     - 3.83%
     - 19.8%
     - 2.02/2.10
     -
   * - sq-t14
     - sq-t13 with the register port in order in the corridor, clock pins within 1 um of the centre, chains starting at their ports
     - +8.8
     - +20.2
     - 7
     - 3.40%
     - 26.6%
     - 2.00/1.91
     -
   * - sq-t15
     - sq-t14 with the west end at 30%
     - +12.1
     - +20.0
     - 9
     - 3.78%
     - 23.9%
     - 2.53/2.15
     -
   * - sq-t16
     - sq-t14 with the channels' mouth blockage in the corridors
     - +12.1
     - +11.5
     - 5
     - 3.65%
     - 22.6%
     - 2.03/1.89
     - 218.3
   * - sq-t17
     - sq-t16 with a repair margin of 4 ps at global route
     - +12.1
     - +11.1
     - 5
     - 3.04%
     - 22.3%
     - 2.04/1.87
     -
   * - sq-t18
     - sq-t16 with the channels' write ends 24 um at 35%
     - +14.5
     - +18.7
     - 6
     - 3.81%
     - 25.9%
     - 2.81/2.21
     -
   * - sq-t19
     - sq-t18 with the west end 70 um deep, stopped after global route
     - +6.5
     -
     - 20
     -
     -
     -
     -
   * - sq-t20
     - sq-t16 with repeaters after each lift round, three rounds
     - +12.1
     - +19.8
     - 3
     - 4.82%
     - 23.4%
     - 2.07/1.91
     - 290.5
   * - sq-t23
     - sq-t20 with one repeater per group of macro buffers within 40 um, chain ends clocked within 15 ps of the mean
     - +12.1
     - +20.6
     - 4
     - 3.23%
     - 25.6%
     - 2.16/1.88
     - 95.1
   * - sq-t24
     - sq-t23 with one lift round, BUFx12f repeaters and the lifted nets' drivers at the root buffer's size
     - +12.1
     - +15.1
     - 1
     - 3.68%
     - 22.9%
     - 2.08/1.90
     - 90.4
   * - sq-t26
     - sq-t24 with no lift onto a net that would span over 120 um
     - +12.1
     - +19.6
     - 0
     - 3.52%
     - 23.3%
     - 2.07/1.92
     - 66.6
   * - sq-t27
     - sq-t26 without lifts
     - +12.1
     - +19.3
     - 5
     - 3.11%
     - 23.8%
     - 2.05/1.89
     - 66.6
   * - sq-t28
     - sq-t26 with a tree slew aim of 45 ps
     - +12.1
     - +14.3
     - 3
     - 3.06%
     - 21.8%
     - 2.16/1.99
     - 60.5
   * - sq-t29
     - sq-t28's settings on revision 1.2, the zero correlation angle (Zero correlation angle)
     - -7.1
     - +18.1
     - 8
     - 3.77%
     - 23.6%
     - 1.86/1.91
     - 57.1

The first trial left 33 edges over, at the corridor's mouths, at the
macros' edges by the die's edges and at a channel mouth. The congestion
report named the request bus nets of ``u_tile_memory`` and the register
port's nets and hold buffers. The register port went into the corridor,
with blockages at both of its ends, and the count fell to 3 to 5
(sq-t13 to sq-t28). Facing the write pins to the band put the read chains
and the register port together at the die's edges and kept 151 over
(sq-t10).

The drop's worst cells were the correlator's multipliers at the band's
west end, beside the join register. A density of 35% on the west 60 um
brought it from 2.24% and 2.58% (sq-t1) to about 2%. The estimate moved by
up to 0.8 points between trials of the same grid (sq-t14, sq-t15 and
sq-t18), so no trial was chosen for its drop. M6 straps at 2.7 um lowered
it to 1.84% and 2.19% at the cost of 85 edges over (sq-t2).

The delay cells followed the macros' clock lead. With release 2.0's five
levels the macros came 8 to 48 ps ahead of the registers, and 5.3% to
5.8% of the cells were delay cells on their inputs (sq-t1 to sq-t7). Lifting
the late macros' buffers a level higher brought the share under 4%, but
onto nets of up to 250 um whose wires reached 90 to 290 ps of transition
at the buffers and repeaters (sq-t16, sq-t20, sq-t23, sq-t24). The final
layout lifts only onto nets within 120 um, and its tree builder aims at 45
ps, which put every macro 40 ps or more ahead with no lift and the worst
tree pin at 60.5 ps (sq-t28).

Starting each chain at the flop nearest to its scan input put a bus
register 89 ps after the registers' mean at a scan port, over sign-off's
port skew of 33 ps (sq-release-1 on sq-t16). The chain now starts at the
nearest flop whose clock and whose neighbour's clock lie within 15 ps of
the mean.

2 Final layout
==============

The final layout is sq-t29, revision 1.2 laid out with the settings of
sq-t28. ``make sq-flow`` built it at commit fd708e8 and the clean run
signoff-13 rebuilt it byte for byte (final DEF sum f65c132e010a605c). Its
figures from the layout's own reports and the project's checks on it are
listed below against those of sq-t28, revision 1.1 with the same settings.

.. table:: Final layout of release 3.0 (sq-t29) against sq-t28

   ========================================  ==================  ==================
   Figure                                    sq-t28              sq-t29
   ========================================  ==================  ==================
   Utilization at placement                  62.89%              62.80%
   Cells at placement, SLVT                  86,715, 15.44%      86,347, 12.93%
   Setup at SS, layout tool, routed          +14.3 ps            +18.1 ps
   Hold at FF, ``cfg_clk`` and ``clk``       +4.95 ps, +3.56 ps  +7.19 ps, +8.26 ps
   Global route edges over                   3                   8
   Router markers                            0                   0
   Drop, default activity, VDD and VSS       2.16%, 1.99%        1.86%, 1.91%
   Delay cells of the final cells            3.06%               3.77%
   SLVT of the final cells                   21.8%               23.62%
   Clock tree transition, SS and FF          60.5 ps, 53.6 ps    57.1 ps, 46.4 ps
   Spare cells, clusters                     1,040, 80           1,040, 80
   Largest distance to a spare flop          26.4 um             26.3 um
   ========================================  ==================  ==================

Revision 1.2 synthesizes to 79,988 cells against release 2.0's 80,341, so
placement, the tree and the repair all start from another netlist, and the
figures move by as much as between trials of one netlist (Section 1). The
eight edges over lie one track each at scattered gcells of the band, the
corridor and the channels of both rows. The SLVT share of sq-t29 is counted by the own
check of the handed-off netlist (``make check-vt``), that of sq-t28 from its
final DEF less taps, fill and decaps. The spare clusters stand at the same
origins as in sq-t28 (dmrs_jce Integration Notes, Section 16.4).

3 Release 2.0 against release 3.0
=================================

The two releases are compared below, each from its sign-off (signoff-13
for 2.0, sq-signoff-1 for 3.0) and its layout's own reports (g15-t5a,
sq-t29). The wire length groups are those of the dmrs_jce Block
Specification, Section 17.10, read by ``scripts/wire_lengths.py`` on both
final DEFs (run wl-3; wl-1 and wl-2 read sq-t16 and sq-t28). The clock tree
power is the sum of sign-off's power of each clock buffer and clock gate.

.. table:: Release 2.0 against release 3.0

   ============================================  ==================  ==================
   Figure                                        2.0                 3.0
   ============================================  ==================  ==================
   Outline                                       346.68 x 173.34 um  245.16 x 245.16 um
   Setup at SS, worst path                       +18.1 ps            +22.4 ps
   Hold at FF                                    +2.0 ps             +5.0 ps
   Read nets, routed                             36,416 um           56,374 um
   Write nets, routed                            89,656 um           101,474 um
   Output nets, routed                           192,554 um          188,816 um
   Wire length, all nets                         781,075 um          824,949 um
   Global route tracks over                      1                   8
   Drop, default activity, VDD/VSS               2.22% / 2.09%       1.86% / 1.91%
   Standard-cell power, sign-off, TT             45.43 mW            49.05 mW
   Clock buffers and gates, sign-off, TT         16.96 mW            19.12 mW
   Cells, final                                  93,222              94,511
   ============================================  ==================  ==================

The routed layouts are shown below, 2.0 first.

.. image:: layout_g15.png
   :alt: Routed layout of release 2.0
   :width: 360px

.. image:: layout_square.png
   :alt: Routed layout of release 3.0
   :width: 250px

4 Sign-off
==========

The clean run signoff-13 (``make -j 2 signoff RECORD=1 SIGNOFF_JOBS=12`` in
a fresh clone of fd708e8 with an empty HOME) took 8,683 s (2 h 25 min) and
ended with make's exit 2. Every final DEF equalled that of the earlier
builds byte for byte (1.0 7f6fdf6efb15fa74, 1.1 ffd8279b35cc66dd, 1.2
92d20eb8d47d50ee and 2.0 7af7bc599ee39011 as in signoff-12, and 3.0
f65c132e010a605c as in the build of sq-t29), and release 1.0 to 2.0 gave
the sign-off figures of signoff-12. Release 3.0 failed one item: the bench
had thirteen runs, with the still case in a run of its own, and sign-off
takes twelve at most. Every other check of 3.0 passed or was open on the
pending list (mutants, power goal). The still case then went into the
windows run (000e4e4), and ``make sq-signoff RECORD=1 SIGNOFF_JOBS=12`` on
the same build after a pull to 84975b1 (sq-signoff-1, 1,805 s) signed
release 3.0 off again: SIGNOFF OPEN, 28 passed, with the mutant bar (25 of
30, the survivors of revision 1.1) and the power goal (49.05 mW) open on
the pending list, and the same figures as signoff-13. Synthesis ran again, since the
design file changed, and gave the same netlist, and of the layout only the
final stage ran again, since the pending list is among its inputs; the final
DEF was again f65c132e010a605c.

.. table:: Verdicts of the clean run signoff-13 and of sq-signoff-1

   =======  ================  ======  ===========================================
   Release  Configuration     Passed  Verdict
   =======  ================  ======  ===========================================
   1.0      dmrs_jce          28      SIGNOFF OPEN (mutants)
   3.0      dmrs_jce-square   27      SIGNOFF FAIL (design: 13 bench runs; mutants and power goal open)
   1.1      dmrs_jce-eco1     29      SIGNOFF OPEN (mutants)
   1.2      dmrs_jce-r12      29      SIGNOFF OPEN (mutants)
   2.0      dmrs_jce-g15      29      SIGNOFF OPEN (mutants)
   3.0      dmrs_jce-square   28      SIGNOFF OPEN (mutants, power goal; sq-signoff-1)
   =======  ================  ======  ===========================================

The project's own checks passed on every release: four-state reset, scan
shift, gated flops, the SLVT share of the handed-off netlist (1.0 15.83%,
1.1 15.84%, 1.2 19.52%, 2.0 21.32%, 3.0 23.62%), clock figures and power
ratio, and for 3.0 the floorplan with the pin order and the spare cells.
make exited 2 on the recovery check of 1.2 and on the budget checks of 2.0
(drop and one track) and 3.0 (power, 49.71 mW by its own run, and eight
tracks). runs/signoff.csv was written again, with only the rows of 3.0
changed. sq-signoff-1 repeated the own checks of 3.0 with the same figures
and the same two budget misses (make exit 2), and its rows of 3.0 in
runs/signoff.csv are the ones committed; they differ from signoff-12's only
where the layout of revision 1.2 differs.

The end of sq-signoff-1's output, and the own checks' lines on the
budgets, is given below (excerpt)::

  PASS  slack        36 of 36 items passed, 258 s
  PASS  rtl          7 of 7 items passed, 950 s
  PASS  routing      6 of 6 items passed, 1048 s
  PASS  gatesim      24 of 24 items passed, 1190 s
  PASS  drc          3 of 3 items passed, 1263 s
  OPEN  mutants      1 of 2 items passed, 1325 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  ir           2 of 2 items passed, 1394 s
  OPEN  goals        8 of 9 items passed, 0 s
          fail standard_cell_power_mw: 49.047 (at most 48.2)
  SIGNOFF OPEN dmrs_jce-square (not signed off): 28 passed; open: mutants, goals;
    not applicable: antenna, levels, faults, record
  std-cell power, TT full load                 49.71 mW     <= 48.2 mW  FAIL
  delay cells, share of final cells              3.77 %       <= 5.0 %  PASS
  static drop VDD, default activity              1.86 %       <= 2.0 %  PASS
  static drop VSS, default activity              1.91 %       <= 2.0 %  PASS
  global route tracks over capacity            8 tracks    <= 0 tracks  FAIL

The release run sq-release-3, ``signoff run signoff/dmrs_jce-square.toml
--release -j 12`` on the build of sq-signoff-1, took 1,383 s and ended in
SIGNOFF FAIL with 29 passed, failed only on the mutant bar (25 of 30) and
the power goal (49.047 mW), which the release bars allow no pending row
for; the record check compared 26 figures with runs/signoff.csv and
passed.

Before the clean run, the mutant check alone on revision 1.2 with the still
case in a run of its own (sq-mutants-1, 351 s) caught 25 of 30 and 14 of 20,
with the five survivors of revision 1.1. The release runs sq-release-1 and
sq-release-2 judged sq-t16 and sq-t28, the layouts of revision 1.1; the
second failed only on the mutant bar and the power goal and passed the
record check, 26 of 26.

5 Review
========

A fresh review of the plan against the requirements, both specifications,
release 2.0's records and sq-t1's databases gave S1 to S9 (dmrs_jce Design
Review). S1 (drop) is met on the final layout with a thin margin, S2
(global route) stays open, S6 (the ingest placed
mid-band) is not fixed, and the rest are fixed.

6 New checks seen failing
=========================

Each check that release 3.0 added was run once on a bad input, as listed
below, and failed as it should.

.. table:: New checks on bad inputs

   ============================  ==========================================================  ====================
   Check                         Bad input                                                   Outcome
   ============================  ==========================================================  ====================
   Spare cells                   sq-t1's placed DEF with one spare NAND input moved onto a   2 failed, exit 1
                                 signal net, and a reach of 20 um
   Spare cells                   release 2.0's final DEF, which has no spares                failed, exit 1
   Wire lengths                  a DEF without the macros' read pins                         failed, exit 1
   Floorplan, pin order          sq-t7's floorplan with two ``s_axis`` pins swapped          failed, exit 1
   Floorplan, two macro rows     generated DEFs with a turned macro, a row off the core's    failed, exit 1
                                 edge, a swapped pair and a narrow corridor
   SLVT share of the final       release 1.0's hand-off netlist at a limit of 15%, the same  failed, exit 1
   netlist (every release)       with its scan flops made SLVT, without the macro named,
                                 and cut short
   Final-stage gate of 3.0       a pending list that names a routing miss under release      not let through
                                 1.0's name only; a slack miss under 3.0's name is let
                                 through
   Equivalence in CI (3.0)       sq-t29's final netlist with one ``NAND2x1`` turned into a   exit 2, failed
                                 ``NOR2x1``
   Timing model comparison       a LEF in place of the newer Liberty view, and a view cut    failed, exit 1
                                 short
   ============================  ==========================================================  ====================

Without the settings of the square and without the pin order argument, the
floorplan check gave byte for byte the output of its earlier version on the
placed DEFs of releases 1.0, 1.2 and 2.0.

7 Runs not made
===============

The change of revision 1.2, a zero-vector flag in each of the tracker's
three CORDICs, was laid out again (sq-t29), which also rebuilt the clock
tree and the routes; no ECO script or patch for it was written. The
spare-cell plan was first used by revision 1.3, whose reset change was made
in metal on sq-t29 (Reset sequencing in metal). The project's equivalence runs passed on the
final netlists with their spares (sq-equiv-1 on sq-t28, sq-equiv-final-1
and sq-equiv-2 on sq-t29), and sign-off's equivalence, RTL, structure and
gate-level simulation checks passed on sq-t29 with its spares
(sq-signoff-1).
