=====================
Square derivative
=====================

1 Trials
========

Release 3.0 lays release 2.0's netlist out again on a square outline of
release 1.0's area, with two macro rows and spare cells (dmrs_jce Block
Specification, Section 17). Each trial below ran the whole flow from the
floorplan in a copy of the sources with the settings of that trial. Placed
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

The final layout is sq-t28, which ``make sq-flow`` rebuilt byte for byte at
commit a479d23 (final DEF sum 7fcdc815c3bc86ba). Its figures from the
layout's own reports and the project's checks on it are listed below.

.. table:: Final layout of release 3.0 (sq-t28)

   ========================================  ==================
   Figure                                    sq-t28
   ========================================  ==================
   Utilization at placement                  62.89%
   Cells at placement, SLVT                  86,715, 15.44%
   Setup at SS, layout tool, routed          +14.3 ps
   Hold at FF, ``cfg_clk`` and ``clk``       +4.95 ps, +3.56 ps
   Global route edges over                   3
   Router markers                            0
   Drop, default activity, VDD and VSS       2.16%, 1.99%
   Delay cells, SLVT of the final cells      3.06%, 21.8%
   Clock tree transition, SS and FF          60.5 ps, 53.6 ps
   Spare cells, clusters                     1,040, 80
   Largest distance to a spare flop          26.4 um
   ========================================  ==================

3 Release 2.0 against release 3.0
=================================

The two releases are compared below, each from its clean-run sign-off
(signoff-11 for 2.0, signoff-12 for 3.0) and its layout's own reports
(g15-t5a, sq-t28). The wire length groups are those of the dmrs_jce Block
Specification, Section 17.10, read by ``scripts/wire_lengths.py`` on both
final DEFs (run wl-2; wl-1 read sq-t16).

.. table:: Release 2.0 against release 3.0

   ============================================  ==================  ==================
   Figure                                        2.0                 3.0
   ============================================  ==================  ==================
   Outline                                       346.68 x 173.34 um  245.16 x 245.16 um
   Setup at SS, worst path                       +18.1 ps            +20.9 ps
   Hold at FF                                    +2.0 ps             +3.2 ps
   Read nets, routed                             36,416 um           60,771 um
   Write nets, routed                            89,656 um           99,971 um
   Output nets, routed                           192,554 um          187,264 um
   Wire length, all nets                         781,075 um          834,648 um
   Global route tracks over                      1                   3
   Drop, default activity, VDD/VSS               2.22% / 2.09%       2.16% / 1.99%
   Standard-cell power, sign-off, TT             45.43 mW            48.89 mW
   Clock tree power, sign-off, TT                17.42 mW            19.89 mW
   Cells, final                                  93,222              93,919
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

The clean run signoff-12 (``make -j 2 signoff RECORD=1 SIGNOFF_JOBS=12`` in
a fresh clone of a479d23) signed release 3.0 off right after release 1.0.
Every check passed but two: the mutant bar (25 of 30, open on the pending
list as for every release) and the goal of the standard cells' power,
48.89 mW against 48.2 mW, which gave SIGNOFF FAIL. The figures are listed
in the dmrs_jce Block Specification, Section 17.11. The project's checks on
the same build passed (four-state reset, scan shift, gated flops, clock
figures, power ratio, floorplan with the pin order, spare cells), and the
budget check missed the power (49.56 mW by its own run), the VDD drop and
the 3 global route tracks.

The clean run took 10,879 s (3 h 1 min) and ended with make's exit 2, on
the budget checks of 2.0 and 3.0, the recovery check of 1.2 and the power
goal of 3.0. Its verdicts are listed below. Every final DEF equalled that
of the earlier builds byte for byte (1.0 7f6fdf6efb15fa74, 1.1
ffd8279b35cc66dd, 1.2 92d20eb8d47d50ee, 2.0 7af7bc599ee39011 as in
signoff-11, and 3.0 7fcdc815c3bc86ba as in sq-t28), and runs/signoff.csv
came back with the rows of 3.0 added and every other row unchanged. The
lock was within reach of the clone, so every configuration compared it.

.. table:: Verdicts of the clean run signoff-12

   =======  ================  ======  ===========================================
   Release  Configuration     Passed  Verdict
   =======  ================  ======  ===========================================
   1.0      dmrs_jce          28      SIGNOFF OPEN (mutants)
   3.0      dmrs_jce-square   28      SIGNOFF FAIL (power goal; mutants open)
   1.1      dmrs_jce-eco1     29      SIGNOFF OPEN (mutants)
   1.2      dmrs_jce-r12      29      SIGNOFF OPEN (mutants)
   2.0      dmrs_jce-g15      29      SIGNOFF OPEN (mutants)
   =======  ================  ======  ===========================================

The release run sq-release-2, ``signoff run signoff/dmrs_jce-square.toml
--release -j 12`` on the build of signoff-12, took 1,676 s and ended as
below (excerpt of its output); the record check compared 26 figures with
runs/signoff.csv and passed::

  FAIL  mutants      1 of 2 items passed, 1641 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  goals        8 of 9 items passed, 0 s
          fail standard_cell_power_mw: 48.888 (at most 48.2)
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL dmrs_jce-square (not signed off): 29 passed; failed: mutants, goals;
    not applicable: antenna, levels, faults

The earlier release run sq-release-1, ``signoff run --release`` on trial sq-t16 at
commit 6313a3c, found two faults of that layout that the final one mends:
the clock skew of the scan ports (a chain end 89 ps after the mean) and no
row of runs/signoff.csv for the configuration. Its standard cells drew
48.06 mW.

5 Review
========

A fresh review of the plan against the requirements, both specifications,
release 2.0's records and sq-t1's databases gave S1 to S9 (dmrs_jce Design
Review). S1 (drop) and S2 (global route) stay open, S6 (the ingest placed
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
   ============================  ==========================================================  ====================

Without the settings of the square and without the pin order argument, the
floorplan check gave byte for byte the output of its earlier version on the
placed DEFs of releases 1.0, 1.2 and 2.0.

7 Runs not made
===============

The spare-cell plan was not tried with a functional change: no metal-only
ECO was built from the spares. The project's equivalence run passed on the
final netlist with its spares (sq-equiv-1, tools/README.rst), and sign-off's
equivalence, RTL, structure and gate-level simulation checks passed on
sq-t16 with its spares (sq-release-1).
