..
   ---------------------------------------------------------------------------
   releases.rst  Releases 1.0 and 1.1, their figures and status
   ---------------------------------------------------------------------------

====================
Releases 1.0 and 1.1
====================

1 Release 1.0
=============

Release 1.0 is commit 9b418ca, whose layout is route-18. It is the block
hardened as one flat ASAP7 macro at 1.35 GHz, with the sixteen SRAM macros
in one row along the north edge and the datapath band below them, as the
picture of route-18 below shows.

.. image:: layout.png
   :alt: Routed layout of dmrs_jce, release 1.0
   :width: 480px

One ``make signoff`` from a fresh clone with an empty build/ rebuilt the
release to GDS, ran the whole sign-off (signoff-6, recorded in
runs/signoff.csv) and every own check. The verdict is SIGNOFF OPEN: 28
checks pass, and the mutant bar is open (signoff/pending). Release 1.0 is
therefore not signed off. The release run (``signoff run --release``,
release-1) on the same clone ended SIGNOFF FAIL with 29 checks passed and
only the mutant bar failed, since the release bars allow no pending item.

The rebuilds that followed gave the same layout. A second ``make signoff``
from a fresh clone of commit 64cf552 with an empty ``HOME`` (signoff-7)
rebuilt the same final DEF byte for byte and wrote the same figures. The CI
passed on commit 87f697e in 942 s and again in a fresh clone of 05fa220 with
an empty ``HOME`` in 1,031 s (ci-2, Release run and rebuild from a clean
checkout). A third ``make signoff`` from a fresh clone of 0c164ef with an
empty build/ and ``HOME`` (signoff-8) rebuilt the same final DEF again and
ended SIGNOFF OPEN with the same figures.

2 Targets of release 1.0
========================

The targets of the block are listed below with the measured results of
release 1.0. Each figure names its run, which the run table lists (dmrs_jce
runs, Section 1). Paths through the macros rest on the typical-only timing
view of the macro, so their slack, the power and the IR drop are estimates.

.. table:: Targets of release 1.0 against measured results

   ============================================  ==========================  ==========================================
   Target                                        Limit                       Measured
   ============================================  ==========================  ==========================================
   Core clock at SS, 0.63 V, 100 C               740.7 ps (1.35 GHz)         met, setup +42.2 ps at SS, +181.2 at TT,
                                                                             +229.7 at FF, TNS 0 (signoff-6)
   Shift mode setup                              10 ns                       +362.8 ps at SS (signoff-6)
   Hold at SS, TT and FF, both modes             met                         +4.1 ps at FF, +13.9 at TT, +27.0 at SS
                                                                             (signoff-6)
   Configuration clock                           10 ns (100 MHz)             met (signoff-6)
   Ingest, output and register port budgets      330 ps, 300 ps, 5 ns        met, in the slack check (signoff-6)
   Outline                                       die 346.68 x 173.34 um      60,093.5 um2 (signoff-6), 62.00% placed
                                                 (60,090 to 60,097 um2)      (route-18), 64.5% final (signoff-6)
   Placed cells                                  about 85,000                80,578 placed (route-18), 91,648 final
                                                                             (signoff-6)
   Tile spacing, sustained full tiles (2 lanes)  at most 6,272 cycles        6,255 cycles (signoff-6)
   Static IR drop per rail                       at most 3%                  0.36% with the workload (signoff-6);
                                                                             2.73% with the default activity at SS
                                                                             (route-18, flow's own estimate)
   SLVT share of cells                           at most 28%                 11.5% placed (route-18)
   Idle to full-load standard-cell power         at most 15%                 9.37% at SS, 3.41% at TT (route-18)
   Flops behind a clock gate                     at least 90%                98.96% (route-18, final netlist)
   Clock tree transition                         at most 74 ps               64.1 ps at SS, 52.3 ps at FF (route-18)
   Clock skew at the registers                   reported only               24.0 ps (signoff-6), 25.3 ps at SS
                                                                             (route-18 clock figures)
   Global route over the kept capacity           none (own aim)              1 track on one gcell edge (route-18)
   Router and DRC markers                        none                        0 and 0 (signoff-6)
   Coverage                                      reported                    99.27% lines, 97.59% branches
                                                                             (signoff-6)
   Mutants caught                                85% of 30, 70% of 20        83.3% (25 of 30), 70% (14 of 20)
                                                                             (signoff-6)
   Power at TT over the workload                 reported                    125.2 mW, estimate (signoff-6)
   Sign-off                                      SIGNOFF PASS                SIGNOFF OPEN (signoff-6)
   ============================================  ==========================  ==========================================

3 Release 1.1
=============

Release 1.1 is the layout of the saturation status ECO on the final
database of release 1.0 (ECO run eco-1, commit 0c164ef). It adds a sticky
saturation status register (``SATURATION`` at 0x0A, ``ID`` 0x4A434502) as a
functional ECO, with the floorplan, the pins, the outline and the placement
of every unchanged cell of 1.0 kept. The picture below marks the cells of
the change on the final layout of eco-1: the gates that the layout tool
named for the change in green and the 27 new flops in yellow, around the
register file in the south and along the datapath band.

.. image:: layout_eco1.png
   :alt: New cells of revision 1.1 over the layout of release 1.0
   :width: 480px

The patched RTL, model and tests stand in eco/ as patches, and ``make``
still rebuilds release 1.0 unchanged. ``make`` applies the patches to a copy
under build/, synthesizes the copy with the frozen settings of 1.0 and takes
the cones of the 27 new flops and of the changed read data register into the
routed database with every other cell locked (Saturation status ECO). The
sign-off configuration of 1.1 is signoff/dmrs_jce-eco1.toml, which includes
the locked limits unchanged and adds a frozen table against 1.0 and goals on
the size of the change.

In the clean ``make signoff`` run signoff-8 of commit 0c164ef, the sign-off
of 1.1 (eco-signoff-1) passed 29 checks and failed only the mutant bar, 25
of 30 as in 1.0. That commit had no pending row for the new configuration,
and ``make signoff`` exited 2 on it. The row (commit a3e5c26) gives the
reasons of the five survivors, the five of 1.0, and the mutant check alone
then ends OPEN (eco-mutants-2). The release run of 1.1 (``signoff run
--release``, release-2) on the same clone ended SIGNOFF FAIL with 30 checks
passed and only the mutant bar failed, as release-1 did for 1.0. Release 1.1
is therefore not signed off, for the same reason as 1.0.

4 Targets of release 1.0 on the layout of release 1.1
=====================================================

The targets of release 1.0 are listed below against the figures of the
ECO's layout, from eco-signoff-1 (the sign-off of 1.1 in the clean
``make signoff`` run signoff-8 of commit 0c164ef), its own checks and the
ECO run eco-1. The figures of 1.0 are those of Section 2.

.. table:: Targets of release 1.0 on the layout of release 1.1

   ============================================  ==========================  ==========================================
   Target                                        Limit                       Release 1.1
   ============================================  ==========================  ==========================================
   Core clock at SS, 0.63 V, 100 C               740.7 ps (1.35 GHz)         met, setup +36.9 ps at SS, +181.9 at TT,
                                                                             +230.3 at FF, TNS 0 (eco-signoff-1)
   Shift mode setup                              10 ns                       +366.1 ps at SS (eco-signoff-1)
   Hold at SS, TT and FF, both modes             met                         +4.1 ps at FF, +13.9 at TT, +27.0 at SS
                                                                             (eco-signoff-1)
   Configuration clock, port budgets             10 ns; 330, 300 ps, 5 ns    met, in the slack check (eco-signoff-1)
   Outline, pins, placement of 1.0               unchanged                   frozen check 7 of 7, LEF equal to 1.0's
                                                                             (eco-signoff-1)
   Size of the change                            own goals                   221 cells added (at most 300), 0 moved,
                                                                             607 nets rerouted (at most 900)
                                                                             (eco-signoff-1)
   Placed cells                                  about 85,000                91,836 final (eco-signoff-1)
   Tile spacing, sustained full tiles (2 lanes)  at most 6,272 cycles        6,255 cycles (eco-signoff-1)
   Static IR drop per rail                       at most 3%                  0.36% with the workload (eco-signoff-1)
   SLVT share of cells                           at most 28%                 15.84% of the final cells (eco-1), 15.83%
                                                                             in 1.0 counted the same way
   Idle to full-load standard-cell power         at most 15%                 9.51% at SS, 3.56% at TT (eco-signoff-1)
   Flops behind a clock gate                     at least 90%                98.87% (eco-signoff-1)
   Clock tree transition                         at most 74 ps               64.1 ps at SS, 52.3 ps at FF
                                                                             (eco-signoff-1)
   Clock skew at the registers                   reported only               31.1 ps (eco-signoff-1), 24.8 ps at SS
                                                                             (clock figures)
   Router and DRC markers                        none                        0 and 0 (eco-signoff-1)
   Scan shift, four-state reset                  pass                        pass on the final netlist (eco-signoff-1)
   Equivalence with the patched netlist, RTL     pass                        pass (eco-signoff-1)
   Coverage                                      reported                    99.31% lines, 97.67% branches
                                                                             (eco-signoff-1)
   Mutants caught                                85% of 30, 70% of 20        83.3% (25 of 30), 70% (14 of 20)
                                                                             (eco-signoff-1)
   Power at TT over the workload                 reported                    125.3 mW, estimate (eco-signoff-1)
   Sign-off                                      SIGNOFF PASS                SIGNOFF FAIL in eco-signoff-1, on the
                                                                             mutant bar alone, which had no pending
                                                                             row at 0c164ef (Saturation status ECO,
                                                                             Section 7)
   ============================================  ==========================  ==========================================

5 Status at release 1.1
=======================

The following were closed at release 1.0: the architecture, interface,
numerics and review findings, the RTL, frozen at commit 5c3e140 (a later
change needs a reason from a report, a review finding or a failing test),
the outline, fixed at a die of 346.68 um by 173.34 um, and the layout flow
to GDS. The flow holds scan, the clock tree, repair at SS and FF, routing, a
routed ECO stage, fill and the hand-off views, whose LEF and Liberty stand
in handoff/. Every sign-off check but the mutant bar passed, and so did the
own checks (reset, scan shift and gated flops on the final netlist, clock
figures, power ratio, floorplan). Since route-12 the chains are restitched
along the built clock tree, which took the cells that pad scan inputs from
11,293 to 2,119 (Hold repair and scan order).

Revision 1.1 closed the register and its bits and bounds, specified in the
dmrs_jce Interface Specification (Section 6.4) and the dmrs_jce Block
Specification (Section 4.5), with a plan reviewed before the RTL patch
(findings E1 to E12 in the dmrs_jce Design Review). It also closed the
patches and their tests, the scripted ECO from the patched RTL to GDS on the
database of 1.0 with its own sign-off configuration, the committed timing
views of 1.1 in handoff/eco1 and a LEF equal to that of 1.0, every sign-off
check but the mutant bar on its layout, and every own check on its final
netlist.

At release 1.1, ``make signoff`` in a clean checkout, with the installed
tools and the sign-off command ``signoff``, built release 1.0 from synthesis
to GDS and the views and ran its whole sign-off and the own checks, then
built the ECO of revision 1.1 on that database and signed it off with its
own checks (about 2 h 20 min on 12 cores). ``make signoff RECORD=1`` also
rewrites runs/signoff.csv. ``make test`` runs the model self-test, the unit
tests, the testbench and the port timing test, and ``make eco-test`` the
same on the patched sources. ``.ci/run`` is the CI, which runs the tests of
both revisions, the source sign-off with coverage and the mutants beside the
layout flow and its checks, then the ECO to GDS with its reset, scan and
gating checks and its equivalence with the patched RTL. It passed in 822 s
in a fresh clone of 8b9b7d0 with an empty ``HOME`` (ci-3).

6 Open items at release 1.1
===========================

The items below were open at release 1.1. This record repeats the figures of
the records that it cites and adds no run of its own.

* The testbench catches 25 of 30 drawn mutants (85% needed) and 14 of 20 in
  control logic (70% needed). None of the five survivors changes a port in
  any legal run, and the port-level tests added in mutants-5 left the count
  unchanged (Surviving mutants, Sections 2 and 4). The row stays in
  signoff/pending.
* Delay cells are 7.8% of the cells, over the aim of 5%: 2,461 of the
  inserted cells serve ``cfg_clk`` paths, whose 0.3 ns hold uncertainty
  needs them, and 1,986 pad the macros' write data inputs (Hold repair and
  scan order, Section 7).
* Global routing of route-18 ends one track over the capacity kept for
  detailed routing, on one gcell edge with free tracks; runs of nearby
  settings end with 0 to 2, so the last track is not fixed at a cause.
  Detailed routing leaves no marker.
* The flow's own IR drop estimate with the default activity at SS reads
  2.73% (route-18), near the 3% limit, since M6 keeps only every other power
  strap. Sign-off's figure with the workload is 0.36%.
* The fakeram macro has a typical timing view and no layout, so its paths,
  the power and the IR drop are estimates, and DRC and LVS see it as its
  LEF pins.
* Sign-off's DRC checks a drawn fifth of the die's 10 um windows in each
  run. With seven further draws on the GDS of route-18, about 335 of the 630
  windows were checked, about 304 of the 378 that lie outside the macros,
  all without a judged marker. The rest were not checked.
* Revision 1.1 shares the mutant bar of 1.0: 25 of 30 and 14 of 20, the
  same five survivors, and the one mutant drawn in the new logic is caught
  (eco-mutants-1). Its row stands in signoff/pending. The sign-off of 1.1
  in the clean run signoff-8 ended FAIL on it because the row came after
  that commit (Saturation status ECO, Section 7).
* Tests of 1.1 that are listed misses: the clamp arm of the covariance
  detector, for which no settings were found that reach it; the order of a
  set and a clear in the same cycle, which the ports leave free; the exact
  edge at which a bit is set; reads of ``SATURATION`` after an errored tile
  over unwritten memory and after a repeated W1C write (Saturation status
  ECO, Section 2; dmrs_jce Design Review, E3, E5, E6, E9).
* The setup slack at SS of revision 1.1 is 5.3 ps below that of 1.0 (+36.9
  ps against +42.2), on the new detector paths, and its sign-off skew 7.1
  ps above (31.1 ps), since the new flops load the leaves they joined.
* A pulse on ``rst_n`` shorter than its minimum can leave the core unreset
  and make the register port perform an access in progress twice, which can
  clear an ``ERROR`` bit set between the two (dmrs_jce Interface
  Specification, Section 3.4, run port-timing-1). Pulses of the minimum
  length are not affected.

