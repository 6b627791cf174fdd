=====================
Speed grade trials
=====================

1 Runs
======

Release 2.0 runs ``clk`` at 666.6 ps. The first runs below timed the
existing layouts and revision 1.1 at that clock, and the trials after them
each ran the whole flow from the floorplan on the netlist of revision 1.1
synthesized at 666.6 ps (80,357 cells, 15.1% SLVT), in a copy of the
sources with the settings of that trial. Setup is the layout tool's on
extracted wires after detailed routing, at SS in ``func``. The drop is the
layout's own estimate at SS with the default activity and the macros at
1.67 mW, worst node of each rail. Delay cells and SLVT count the final
DEF's cells less taps, fill and decaps. Clock slew is the worst tree pin at
SS by the project's clock figures, against the limit of 66 ps.

.. list-table:: Runs of the speed grade
   :header-rows: 1
   :widths: 9 37 9 7 9 8 11 10

   * - Run
     - Change against the run before
     - Setup ps
     - GR over
     - Delay cells
     - SLVT
     - Drop VDD/VSS %
     - Clock slew ps
   * - g15-probe-1
     - Final database of release 1.2 (signoff-9), SS parasitics, timed at
       666.6 ps
     - -41.2
     -
     -
     - 19.5%
     -
     -
   * - g15-t0
     - Revision 1.1 synthesized at 666.6 ps, settings of release 1.2
     - +24.5
     - 2
     - 4.26%
     - 27.4%
     - 2.30/2.15
     - 68.2
   * - g15-t1
     - Repair margin at global route 8 ps, strip under the row 10 um at
       45%, a repeater on each tree net over 100 um that feeds macro clock
       buffers
     - +17.3
     - 6
     - 5.24%
     - 22.5%
     - 2.41/2.54
     - 57.1
   * - g15-t2a
     - Correlator cells padded by a site, strip of release 1.2, repeaters
       over 130 um
     - +20.7
     - 3
     - 5.27%
     - 23.9%
     - 2.60/2.37
     -
   * - g15-t2b
     - As g15-t2a, M6 straps at 2.7 um
     - +20.8
     - 6
     - 5.29%
     - 24.5%
     - 1.99/2.20
     -
   * - g15-t3a
     - No padding, no repeaters; the tree nets over 100 um routed at twice
       the width and spacing
     - +20.4
     - 1
     - 4.12%
     - 24.4%
     - 2.28/2.08
     - 70.5
   * - g15-t3b
     - As g15-t3a, M6 straps at 2.7 um
     - -7.5
     - 8
     - 4.39%
     - 24.4%
     - 1.97/1.78
     -
   * - g15-t4a
     - Macro clock buffers halfway down to their driver (stopped after the
       tree: 95.2 ps at a macro clock pin)
     -
     -
     -
     -
     -
     -
   * - g15-t5a, g15-t5b
     - Repeaters over 100 um (over 60 um in g15-t5b, the same four nets),
       macro buffers one tree level higher
     - +13.5
     - 1
     - 4.42%
     - 21.3%
     - 2.22/2.09
     - 58.5
   * - g15-t6a
     - As g15-t5a, strip under the row 10 um at 40%
     - +19.6
     - 1
     - 4.79%
     - 24.6%
     - 3.20/2.56
     -
   * - g15-t6b
     - As g15-t6a, repair margin 14 ps
     - +24.8
     - 3
     - 4.76%
     - 25.4%
     - 3.23/2.56
     -

2 Timing
========

The final database of release 1.2, sized for 740.7 ps, misses 666.6 ps at
1,200 endpoints by up to 41.2 ps, and 1,569 endpoints lie below +10 ps
(g15-probe-1). The classes are the lanes' products, the smoother's tap
products, the tracker's multiplier, CORDIC, divider and Kalman update, the
cross-lane sums and accumulates, the combiner's scale and round, the
correlator's accumulators into the tracker, the output FIFO credit and the
paths behind ``s_axis_tvalid`` and ``m_axis_tready``. Synthesized at
666.6 ps, revision 1.1 misses by 6 ps before placement (the smoother's tap
products) and lies at +10.8 ps after placement with ideal clocks. Behind the
tree the flow's repair starts from -88.4 ps (a scan output, then the
correlator's products at -70 ps) and closes at global route.

Sign-off of the final database of g15-t0 at 666.6 ps (g15-so-1, timing,
layout and goal checks) passed all 36 slack items, with the worst slacks
listed below.

.. table:: Worst slack of g15-t0 in sign-off (g15-so-1)

   =====  =======  =======  =======
   Mode   Corner   Setup    Hold
   =====  =======  =======  =======
   func   SS       +26.7    +27.4
   func   TT       +111.7   +15.7
   func   FF       +153.8   +2.2
   shift  SS       +211.7   +27.4
   shift  FF       +404.9   +2.2
   =====  =======  =======  =======

Its standard cells drew 46.1 mW over the workload's full-load window at TT,
against the budget of 48.2 mW. No class needed a pipeline stage, so the
grade keeps the RTL of revision 1.1 (dmrs_jce Design Review, G1).

3 Drop, clock and routing
=========================

The drop estimate's worst nodes lie in the correlator at the west end of
the band, 13 to 15 mV against a few mV elsewhere. Grids rebuilt on the
final database of g15-t0 read as listed below (grid-g1 to grid-g6).

.. table:: Grid variants on g15-t0

   ===========  ================================================  ===============
   Run          Grid against release 1.2                          Drop VDD/VSS %
   ===========  ================================================  ===============
   grid-g1      Release 1.2, macros at 1.67 mW                    2.30/2.15
   grid-g2      M8 and M9 straps 1.0 um at 2.7 um                 2.34/2.15
   grid-g3      M7 straps 0.8 um wide                             2.27/2.12
   grid-g4      M6 straps at 2.7 um                               1.93/1.86
   grid-g5      M6 straps 0.576 um wide                           2.23/2.09
   grid-g6      M6 straps at 2.7 um, M7 at 5.4 um                 2.10/1.99
   ===========  ================================================  ===============

Only denser M6 straps lowered the drop, since the current runs along M5 to
the next M6 strap. In full trials they cost routing: M6 at 2.7 um kept 6
and 8 tracks over and left setup at -7.5 ps (g15-t2b, g15-t3b), as at
release 1.2 (r12-t3a). Padding the correlator's cells did not lower the
drop (g15-t2a), and the estimate moved by up to 0.46 points between trials
of one grid.

Two inputs of macro clock buffers reached 68.2 ps at SS on g15-t0, both fed
from one tree net of 144 um that serves the buffers of two channel pairs. A
repeater halfway to the buffers cut the slew to 57.1 ps but clocked their
macros about 15 ps later, and hold repair added 940 delay cells on the
macros' inputs (g15-t1). Twice the width and spacing left 70.5 ps
(g15-t3a), and buffers moved down toward their driver left the macro pins
at up to 95 ps (g15-t4a). With the repeaters and the buffers hung one tree
level higher, the slew is 58.5 ps and the delay cells 4.42% (g15-t5a).

The single track over in g15-t0, g15-t3a and g15-t5a lies at the band's
top, 5 to 10 um below the middle of the macro row, where the request bus
and the read chains leave the issue and join registers. A strip of 10 um at
40% under the row moved it into a channel and raised the drop to 3.20% and
2.56%, since the band's cells packed more densely below the strip (g15-t6a).
The grade therefore keeps the strip of release 1.2, the grid of release 1.2
and the settings of g15-t5a, and misses the budgets of the drop (2.22% and
2.09% against 2%) and of global route (one track over).

4 Release build
===============

The settings of g15-t5a are those of g15/flow, and ``make g15-flow`` in the
project rebuilt its synthesized netlist and every stage's DEF byte for byte
(g15-main-1), from which ``make g15-handoff`` wrote the committed timing
views and found the abstract equal to that of release 1.0.

``make g15-test`` on the grade's sources passed the model self-test, the
unit tests, the locked testbench (12 runs at a period of 0.6666 ns, tile
spacing 6,255 cycles) and the port-timing testbench (g15-test-1). The
port-timing testbench of revision 1.1, run with its clock at 666.6 ps,
differed in two figures, the shortest ``rst_n`` pulse that always resets
the core (32.0 ns against the stated 33.0 ns) and the start of a 20 ns pulse
after a write's request from which the write is no longer repeated (17.00
and 17.25 ns against 16.75 and 17.50 ns). The grade's testbench states the
figures measured at 666.6 ps (port-timing-g15-1).

The four-state reset check of the grade first ran at 740.7 ps with the
reset lengths of release 1.0. The grade's change set now runs it at
666.6 ps with its own minimum lengths, 45.4 ns on ``rst_n`` and 44.0 ns on
``cfg_rst_n``, and it passed with no unknown control sample over 6,746
``clk`` samples (xcheck-g15-1).

The budget check reads the final netlist, the power run and the layout's
own reports. On the files of release 1.2 it met four budgets and failed the
global route with 3 tracks over (exit 1), and with the drop report cut
short it failed both drop rows with ``no slow-corner drop for VDD, VSS``
(budgets-1).

The floorplan check read its cell views from the first settings file only,
so on the grade's placement it knew no RVT cell and failed utilization
(48.43%), the scan chains (broken after 0 flops) and the SLVT share (28.94%
of 41,732 known cells). It now reads the settings files that the first
sources, and passes every target on the grade's placement: utilization
62.69%, 16 chains of 18,977 flops, 2,127 clock gates on the scan enable and
14.18% SLVT (floorplan-g15-1). Release 1.0's placement gives the same
results as before.

5 Sign-off
==========

``make g15-signoff RECORD=1 SIGNOFF_JOBS=14`` in the project, on the layout
of g15-main-1, took 2,731 s (g15-signoff-1). Sign-off ended as below, and
of the project's own checks every one passed but the budget check, so make
exited 2::

  PASS  slack        36 of 36 items passed, 489 s
  PASS  frozen       4 of 4 items passed, 550 s
  OPEN  mutants      1 of 2 items passed, 602 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF OPEN dmrs_jce-g15 (not signed off): 29 passed; open: mutants
  four-state reset: PASS
  scan shift: PASS
  gated flops: PASS
  CLOCK SS func ... register skew 33.7 ps ... worst tree slew 58.5 ps, 0 over the limit
  PASS power slow: idle 2.978 mW, full 39.358 mW, ratio 7.57% (limit 15%)
  check_floorplan: 0 failed
  static drop VDD, default activity              2.22 %       <= 2.0 %  FAIL
  static drop VSS, default activity              2.09 %       <= 2.0 %  FAIL
  global route tracks over capacity            1 tracks    <= 0 tracks  FAIL

The five surviving mutants are those of revision 1.1 at the same lines, as
the grade's row in signoff/pending states. Setup is +18.1 ps at SS, hold
+2.0 ps at FF, the sign-off clock skew 30.9 ps, coverage 99.31% of lines
and 97.67% of branches, and the standard cells draw 45.43 mW by sign-off's
power run (46.00 mW by the project's own).

The release run ``signoff run signoff/dmrs_jce-g15.toml --release -j 14``
on the same build took 2,022 s and ended ``SIGNOFF FAIL dmrs_jce-g15 (not
signed off): 30 passed; failed: mutants``, since the release bars allow no
pending row (g15-release-1). Its record check found the run's figures
within 2% of runs/signoff.csv.

A clean ``make -j 2 signoff`` of commit 742271d in a fresh clone with an
empty build and HOME (signoff-10) rebuilt the final DEFs of releases 1.0,
1.2 and 2.0 byte for byte (route-18, r12-t6a and g15-t5a), and signed off
release 1.0 as before (SIGNOFF OPEN, 28 passed, open only mutants, own
checks passed). It was stopped during the ECO of revision 1.1 after about
an hour, so that the whole sign-off of release 2.0 could run alone.

``make -j 2 signoff RECORD=1 SIGNOFF_JOBS=12`` then ran to its end in a
fresh clone of commit 981d321 with an empty build and HOME, on a new
machine whose build folder was empty (signoff-11). It built release 1.0,
the ECO of revision 1.1 on its database, and releases 1.2 and 2.0 from
synthesis, signed off each with its own checks, and took 8,193 s (2 h 17
min). The sign-off verdicts were::

  SIGNOFF OPEN dmrs_jce (not signed off): 27 passed; open: mutants;
    not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF OPEN dmrs_jce-eco1 (not signed off): 28 passed; open: mutants;
    not applicable: lock, antenna, levels, faults, record
  SIGNOFF OPEN dmrs_jce-r12 (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record
  SIGNOFF OPEN dmrs_jce-g15 (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record

Each configuration passed the rebuilt check (the LEF and the Liberty at SS
and FF equal to the committed files, 3 of 3) and its goals, and the three
later ones their frozen tables (7, 4 and 4 items). The figures that the run
wrote to runs/signoff.csv equal the committed ones in every byte, slack,
power and wire length of all four configurations included. The DEFs of
earlier builds were not kept on the new machine, so the final DEFs were not
compared with them; the run's SHA-256 sums are listed below for the next
rebuild.

.. table:: Final DEFs of signoff-11

   =======  ================================  ================
   Release  DEF                               SHA-256, first 16
   =======  ================================  ================
   1.0      build/flow/6_final.def            7f6fdf6efb15fa74
   1.1      build/eco1/flow/8_final.def       ffd8279b35cc66dd
   1.2      build/r12/src/build/flow/         92d20eb8d47d50ee
            6_final.def
   2.0      build/g15/src/build/flow/         7af7bc599ee39011
            6_final.def
   =======  ================================  ================

The clone lay outside the project's usual folder, so the lock check of the
first two sign-offs found no lock to compare; the lock was placed beside the
clone while release 1.1 was signed off, and releases 1.2 and 2.0 compared it
(PASS). The lock check alone of dmrs_jce and dmrs_jce-eco1 then passed in
the same clone (lock-11). Of the project's own checks, the four-state reset,
scan shift, gated-flop, clock and power ratio checks passed for every
release, and the floorplan check of release 2.0 passed. The recovery check
of release 1.2 missed cell power (-5.1% against -8%), the VSS drop (1.52%)
and global route (3 tracks), and the budget check of release 2.0 missed the
drop (2.22% and 2.09%) and global route (1 track), as in signoff-9 and
g15-signoff-1, so make exited 2 after every sign-off had run.

The release run of release 2.0 ran again on the build of signoff-11
(``signoff run signoff/dmrs_jce-g15.toml --release -j 14``, g15-release-2),
took 1,697 s and ended as g15-release-1, ``SIGNOFF FAIL dmrs_jce-g15 (not
signed off): 30 passed; failed: mutants``. Its record check passed 25 of 25
figures against runs/signoff.csv.

6 Not checked
=============

The final DEFs of signoff-11 were not compared byte for byte with an
earlier build (Section 5). Hold at FF is met by 2.0 ps only. The drop and
global route budgets are missed.

7 CI time
=========

``.ci/run`` ran in a fresh clone of commit 208d538 with an empty build and
an empty HOME and passed in 1,466 s (ci-time-1). The foreground steps took
the times listed below, while the tests of the sources, the tests of
revision 1.1 and release 2.0, and the source sign-off with the mutants ran
beside them from the start. The last background job ended 2 min 53 s after
the last foreground step.

.. table:: Steps of ci-time-1

   ============================================================  ==========
   Step                                                          Time
   ============================================================  ==========
   Packages                                                      5 s
   Synthesis                                                     20 s
   Layout stages floorplan, scan_swap, place                     49 s
   Scan shift of the placed netlist                              15 s
   Layout stages cts, repair, global_route, detail_route         4 min 4 s
   Layout stages eco, finish                                     1 min 41 s
   Early sign-off of the placed design                           4 min 22 s
   Floorplan, reset, scan and gated-flop checks                  31 s
   Equivalence of the last netlist                               44 s
   ECO of revision 1.1 to GDS                                    2 min 36 s
   Checks and equivalence of the ECO's netlist                   1 min 15 s
   Release 2.0 through detailed routing                          4 min 39 s
   Floorplan and scan targets of release 2.0                     11 s
   Background jobs after the last step                           2 min 53 s
   Total                                                         24 min 26 s
   ============================================================  ==========

That run left out release 1.2's layout, which CI ran before. With it CI
took 1,952 s (ci-time-2, Section 8), near half an hour, so CI lays both
releases out.

8 CI time with release 1.2
==========================

With release 1.2's layout through detailed routing back after that of
release 2.0, ``.ci/run`` passed in 1,952 s in a fresh clone of commit
4288f05 with an empty HOME (ci-time-2). Release 2.0's step took 5 min 25 s
and release 1.2's 6 min 40 s, and the background jobs ended with the last
step. The other steps took up to a fifth longer than in ci-time-1, whose
cause was not looked into.

9 CI time on the machine of signoff-11
======================================

``.ci/run`` passed in 1,031 s in a fresh clone of commit c6c2a13 with an
empty environment and HOME, on the machine of signoff-11 (ci-time-3). That
machine ran the clean ``make signoff`` of four releases in 2 h 17 min,
against 2 h 47 min for three in signoff-9 on the machine before, so these
times are not comparable with those of ci-time-1 and ci-time-2. The foreground steps took
the times listed below, and the background jobs ended with the last step.

.. table:: Steps of ci-time-3

   ============================================================  ==========
   Step                                                          Time
   ============================================================  ==========
   Packages                                                      5 s
   Synthesis                                                     14 s
   Layout stages floorplan, scan_swap, place                     31 s
   Scan shift of the placed netlist                              8 s
   Layout stages cts, repair, global_route, detail_route         2 min 10 s
   Layout stages eco, finish                                     1 min 2 s
   Early sign-off of the placed design                           2 min 49 s
   Floorplan, reset, scan and gated-flop checks                  27 s
   Equivalence of the last netlist                               37 s
   ECO of revision 1.1 to GDS                                    1 min 38 s
   Checks and equivalence of the ECO's netlist                   54 s
   Release 2.0 through detailed routing                          3 min 12 s
   Floorplan and scan targets of release 2.0                     9 s
   Release 1.2 through detailed routing                          3 min 15 s
   Total                                                         17 min 11 s
   ============================================================  ==========
