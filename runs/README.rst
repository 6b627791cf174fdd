..
   ---------------------------------------------------------------------------
   README.rst  Table of the implementation runs of dmrs_jce
   ---------------------------------------------------------------------------

=====================
dmrs_jce runs
=====================

1 Runs
======

Each run that decided something is listed below with the stage it reached.
Synthesis slack is the estimate of the synthesis tool at the slow corner,
before placement, with uncertainty and derates of the functional
constraints. Placement slack is the layout tool's at the slow corner after
placement and repair, before the clock tree. Routed slack is the layout
tool's on extracted wires, setup at the slow corner and hold at the fast
one, over both modes. Sign-off rows give the slack of the sign-off command, which extracts the
wires afresh. Overflow counts the global route's tracks over the
capacity kept for detailed routing, and DRC the markers of the router's
checker. Area counts standard cells and the sixteen macros together, as the
synthesis library gives them (22,015 um2) for synthesis and as the layout
gives them (22,472 um2, with taps) for placement. Columns that a stage does
not reach are left empty, and so is the area of route-12 to route-16, whose
databases were not kept.

===================== ============ ======= ======= ====== ======== ===== ========= ==============================
Run                   Stage        WNS ps  TNS ps  Hold   Overflow DRC   Area um2  Record
===================== ============ ======= ======= ====== ======== ===== ========= ==============================
synth-1               synthesis    +13                                   36,234    First synthesis at full size
synth-2               synthesis    +11                                   36,036    First synthesis at full size
place-dev             placement    -39.5   -2,491         0              33,463    Layout outline and macro row
place-1               placement    -13.5   -46            0              38,659    First placement
place-2               placement    -57.9   -955           0              38,662    First placement
place-3               placement    -3.0    -4             0              38,670    First placement
place-4               placement    +13.9   0              0              38,683    Clock gate test enables and flop Vt
synth-4               synthesis    +4                                    33,985    Placement at two lanes
place-5               placement    -6.9    -40            0              36,425    Placement at two lanes
place-6               placement    -6.9    -39            0              36,426    Placement at two lanes
route-1               finish       +8.8    0       -1.0   235      3,073 40,452    Clock tree and routing
route-2               finish       +7.8    0       +6.2   108      3,073 38,328    Clock tree and routing
route-3               finish       +0.6    0       +7.5   121      3,073 38,419    Clock tree and routing
route-4               finish       +2.1    0       +7.1   124      3,073 38,263    Clock tree and routing
route-5               finish       +2.0    0       +5.6   203      0     38,220    Layout flow in make
synth-5               synthesis    +12                                   34,027    Layout flow in make
place-7               placement    +31.6   0              0              36,504    Layout flow in make
route-6               finish       +41.1   0       +4.7   220      0     38,308    Layout flow in make
signoff-1             sign-off     +45.2   0       +2.9            0     38,308    First whole sign-off run
route-7               finish       +17.7   0       +6.2   185      0     38,229    Layout flow in make
signoff-2             sign-off     +23.3   0       +4.2                  38,229    First whole sign-off run
route-8               finish       +17.7   0       +6.2   169      0     38,229    Global route overflow
grt-5                 global route +21.0   0       -0.1   98             38,158    Global route overflow
grt-6                 global route +9.1    0       +3.0   24             38,082    Global route overflow
route-9               finish       +15.0   0       +6.0   13       0     38,474    Global route overflow
route-10              finish       +26.9   0       +3.5   13       0     38,089    Global route overflow
route-11              finish       +27.0   0       +8.1   13       0     38,424    Global route overflow
signoff-3             sign-off     +23.3   0       +4.2            0     38,229    Sign-off at the fixed outline
signoff-4             sign-off     +33.2   0       +0.04           0     38,089    Sign-off at the fixed outline
signoff-5             sign-off     +33.2   0       +5.1            0     38,424    Sign-off at the fixed outline
route-12              finish       +11.7   0       +6.9   0        0               Hold repair and scan order
route-13              finish       +13.0   0       +6.9   2        0               Hold repair and scan order
route-14              finish       +40.7   0       +4.9   1        0               Hold repair and scan order
route-15              finish       +37.1   0       +5.2   0        0               Hold repair and scan order
route-16              finish       +39.6   0       +6.8   1        0               Hold repair and scan order
route-17              finish       +37.8   0       +7.2   0        0               Hold repair and scan order
route-18              finish       +38.1   0       +6.0   1        0     38,042    Hold repair and scan order
signoff-6             sign-off     +42.2   0       +4.1            0     37,816    Worst paths
signoff-7             sign-off     +42.2   0       +4.1            0     37,816    Release run and rebuild from
                                                                                   a clean checkout
eco-t1 to eco-t5      global route +28.6   0              0                        Saturation status ECO,
                                                                                   Section 3 (eco-t5)
eco-1                 finish       +28.6   0       +6.0   0        0     38,066    Saturation status ECO
eco-timing-1          sign-off     +36.9   0       +4.1            0               Saturation status ECO
signoff-8             sign-off     +42.2   0       +4.1            0     37,816    Saturation status ECO,
                                                                                   Section 7 (1.0, clean clone)
eco-signoff-1         sign-off     +36.9   0       +4.1            0     37,840    Saturation status ECO,
                                                                                   Section 7 (1.1, same run)
r12-t1                finish       +31.4   0              1        0               Power and area recovery
                                                                                   trials, Section 1
r12-t2a, r12-t2b      global route +28.6   0              8                        Power and area recovery
                                                                                   trials, Section 1
r12-t3a               finish       +29.9   0              25       0               Power and area recovery
                                                                                   trials, Section 1
r12-t4a, r12-t4b      global route +30.0   0              19                       Power and area recovery
                                                                                   trials, Section 3
r12-t5a, r12-t5b      finish       +27.7   0              1        0               Power and area recovery
                                                                                   trials, Section 1
r12-t6a               finish       +28.5   0       +6.9   3        0               Power and area recovery
                                                                                   trials, Section 1
signoff-9             sign-off     +42.2   0       +4.1            0     37,816    Power and area recovery
                                                                                   trials, Section 4 (1.0)
eco-signoff-2         sign-off     +36.9   0       +4.1            0     37,840    Power and area recovery
                                                                                   trials, Section 4 (1.1)
r12-signoff-1         sign-off     +32.9   0       +4.5            0     37,149    Power and area recovery
                                                                                   trials, Section 4 (1.2)
g15-t0                finish       +24.5   0              2        0               Speed grade trials,
                                                                                   Section 1
g15-so-1              sign-off     +26.7   0       +2.2                            Speed grade trials,
                                                                                   Section 2 (g15-t0)
g15-t1                finish       +17.3   0              6        0               Speed grade trials,
                                                                                   Section 1
g15-t2a               finish       +20.7   0              3        0               Speed grade trials,
                                                                                   Section 1
g15-t2b               finish       +20.8   0              6        0               Speed grade trials,
                                                                                   Section 1
g15-t3a               finish       +20.4   0              1        0               Speed grade trials,
                                                                                   Section 1
g15-t3b               finish       -7.5                   8        0               Speed grade trials,
                                                                                   Section 1
g15-t5a, g15-t5b      finish       +13.5   0              1        0               Speed grade trials,
                                                                                   Section 1
g15-t6a               finish       +19.6   0              1        0               Speed grade trials,
                                                                                   Section 1
g15-t6b               finish       +24.8   0              3        0               Speed grade trials,
                                                                                   Section 1
g15-main-1            finish       +13.5   0              1        0               Speed grade trials,
                                                                                   Section 4
signoff-10            sign-off     +42.2   0       +4.1            0     37,816    Speed grade trials,
                                                                                   Section 5 (1.0, stopped)
g15-signoff-1         sign-off     +18.1   0       +2.0            0     37,593    Speed grade trials,
                                                                                   Section 5 (2.0)
signoff-11            sign-off     +42.2   0       +4.1            0     37,816    Speed grade trials,
                                                                                   Section 5 (1.0, clean run)
signoff-11            sign-off     +36.9   0       +4.1            0     37,840    Speed grade trials,
                                                                                   Section 5 (1.1, clean run)
signoff-11            sign-off     +32.9   0       +4.5            0     37,149    Speed grade trials,
                                                                                   Section 5 (1.2, clean run)
signoff-11            sign-off     +18.1   0       +2.0            0     37,593    Speed grade trials,
                                                                                   Section 5 (2.0, clean run)
sq-t1                 route        +11.4   0       +5.6   34       0     37,842    Square derivative,
                                                                                   Section 1 (first trial)
sq-t16                route        +11.5   0       +4.6   5        0     37,714    Square derivative,
                                                                                   Section 1
sq-t28                route        +14.3   0       +3.6   3        0     37,718    Square derivative,
                                                                                   Section 2 (3.0)
signoff-12            sign-off     +20.9   0       +3.2            0     37,718    Square derivative,
                                                                                   Section 4 (3.0, clean run)
signoff-12            sign-off     +42.2   0       +4.1            0     37,816    Square derivative,
                                                                                   Section 4 (1.0, clean run)
signoff-12            sign-off     +36.9   0       +4.1            0     37,840    Square derivative,
                                                                                   Section 4 (1.1, clean run)
signoff-12            sign-off     +32.9   0       +4.5            0     37,149    Square derivative,
                                                                                   Section 4 (1.2, clean run)
signoff-12            sign-off     +18.1   0       +2.0            0     37,593    Square derivative,
                                                                                   Section 4 (2.0, clean run)
sq-t29                route        +18.1   0       +7.2   8        0     37,765    Square derivative,
                                                                                   Section 2 (3.0)
signoff-13            sign-off     +42.2   0       +4.1            0     37,816    Square derivative,
                                                                                   Section 4 (1.0, clean run)
signoff-13            sign-off     +22.4   0       +5.0            0     37,765    Square derivative,
                                                                                   Section 4 (3.0, design check
                                                                                   failed on 13 bench runs)
signoff-13            sign-off     +36.9   0       +4.1            0     37,840    Square derivative,
                                                                                   Section 4 (1.1, clean run)
signoff-13            sign-off     +32.9   0       +4.5            0     37,149    Square derivative,
                                                                                   Section 4 (1.2, clean run)
signoff-13            sign-off     +18.1   0       +2.0            0     37,593    Square derivative,
                                                                                   Section 4 (2.0, clean run)
sq-signoff-1          sign-off     +22.4   0       +5.0            0     37,765    Square derivative,
                                                                                   Section 4 (3.0)
sq-metal-2            metal        +18.1   0       +7.2   8        0     37,765    Reset sequencing in metal,
                                                                                   Section 4 (3.0)
sq-signoff-3          sign-off     +22.4   0       +5.0            0     37,765    Reset sequencing in metal,
                                                                                   Section 5 (3.0)
signoff-14            sign-off     +22.4   0       +5.0            0     37,765    Reset sequencing in metal,
                                                                                   Section 5 (3.0, clean run)
===================== ============ ======= ======= ====== ======== ===== ========= ==============================

2 Synthesized cells
===================

The cell counts of each synthesis run are listed below, with the share of
SLVT cells against the limit of 28%.

===================== ======== =========== ======== =====================
Run                   Cells    Registers   SLVT %   LANES
===================== ======== =========== ======== =====================
synth-1               93,621   20,485      15.2     4
synth-2               91,807   20,255      10.9     4
synth-3               92,522   20,255      12.0     4
synth-4               76,312   18,955      9.8      2
synth-5               76,809   18,950      10.4     2
synth-eco1            76,047   18,977      10.2     2
synth-g15             80,357   18,977      15.1     2
===================== ======== =========== ======== =====================

synth-eco1 is the patched RTL of revision 1.1 with the frozen settings. Its
netlist is not laid out whole: the cones of its new and changed registers go
into the netlist of synth-5 (Saturation status ECO, Section 1).

3 Other runs
============

The runs below decided something without reaching a layout stage of their
own, or checked one.

===================== ==========================================================================
Run                   Content and record
===================== ==========================================================================
grt-7 to grt-12       Global route trials of power straps, channel tops and kept shares (Hold
                      repair and scan order, Sections 1 and 5)
mutants-3 to 5        Mutant runs of the bench with port-level tests (Surviving mutants, Section 4)
views-1, views-2      Checks of the hand-off views of route-11 and route-18 (Hand-off views
                      against layout and sign-off)
release-1             ``signoff run --release`` on the clone of signoff-6 (9b418ca, -j 8, 62 min):
                      SIGNOFF FAIL, 29 passed, failed only mutants (25 of 30), which the
                      release bars allow no pending row for (Release run and rebuild from a
                      clean checkout)
mutants-6             Mutant check alone with a longer time-out in a scratch copy of the
                      configuration, stopped once the proofs showed their fixed CPU limit
                      (Release run and rebuild from a clean checkout, Section 2)
drc-2 to drc-8        DRC check alone on the GDS of route-18 with draws 2 to 8 of the windows
                      (Release run and rebuild from a clean checkout, Section 3)
ci-2                  ``.ci/run`` in a fresh clone of 05fa220 with an empty ``HOME``: passed in
                      1,031 s (Release run and rebuild from a clean checkout, Section 4)
checks-reset-2        ``make check-reset`` with ``cfg_rst_n`` held for its 44.5 ns minimum
                      (Reset, scan shift and gated-flop checks, Section 2)
port-timing-1         ``make port-timing`` on 584e2c8 (8.5 s): the 22 port timing figures of the
                      interface specification agree and the run passes, and two broken RTL
                      copies fail it (Port timing probes)
eco-tests-1,          Tests of the patched sources, the saturation run on the RTL of 1.0, the
eco-bench-1.0,        runs in Verilator, and planted faults in the detectors and the model
eco-bench-v,          (Saturation status ECO, Section 2)
eco-units-1,
eco-model-1
eco-frozen-2          Frozen check alone on eco-1 (Saturation status ECO, Section 5)
eco-mutants-1         Mutant check alone on the patched design (-j 3, 15 min): 25 of 30 and 14
                      of 20 caught, as in 1.0 (Saturation status ECO, Section 6)
eco-mutants-2         The same at a3e5c26, with the pending row of dmrs_jce-eco1 (-j 4, 12 min):
                      OPEN (Saturation status ECO, Section 7)
release-2             ``signoff run --release`` of dmrs_jce-eco1 on the clone of signoff-8
                      (0c164ef, -j 14, 47 min): SIGNOFF FAIL, 30 passed, failed only mutants
                      (Saturation status ECO, Section 8)
ci-3                  ``.ci/run`` in a fresh clone of 8b9b7d0 with an empty ``HOME``: passed in
                      822 s, the ECO to GDS with its checks included (Saturation status ECO,
                      Section 9)
eco-design-2          Design check alone at 86f4f8f: passed without the note of release-2 on
                      the constraints (Saturation status ECO, Section 8)
eco-equiv-1,          Equivalence of eco-1 with the patched RTL, and its four-state reset, scan
eco-checks-1          shift and gated-flop checks (Saturation status ECO, Section 6)
pwr-1, pwr-2          Standard-cell power by cell class at TT, route-18 and r12-t1 (Power and area
                      recovery trials, Section 2)
pwr-3                 Power run of the final netlist of r12-t6a, equal to release 1.2 (Power and
                      area recovery trials, Section 4)
grid-1 to grid-14     Grid variants rebuilt on the routed database of r12-t1, drop only (Power and
                      area recovery trials, Section 3)
grt-mend-1            Nets through the edges over of r12-t5b rerouted three times, same routes
                      (Power and area recovery trials, Section 3)
port-offset-1         Output ports of signoff-8 timed term by term in both timers (Output port
                      offset of the views)
libcmp-1, libcmp-2    Timing models of 1.1 and 1.2 read against 1.0 by script (dmrs_jce
                      Integration Notes, Sections 13 and 14)
ci-time-1             ``.ci/run`` in a fresh clone, empty HOME, without release 1.2's layout:
                      passed, 1,466 s (Speed grade trials, Section 7)
ci-time-2             ``.ci/run`` as ci-time-1 with release 1.2's layout: passed, 1,952 s
                      (Speed grade trials, Section 8)
ci-time-3             ``.ci/run`` as ci-time-2 on the machine of signoff-11: passed, 1,031 s
                      (Speed grade trials, Section 9)
g15-release-1         ``signoff run --release`` of dmrs_jce-g15 on the build of g15-signoff-1
                      (-j 14, 34 min): SIGNOFF FAIL, 30 passed, failed only the mutant bar
                      (Speed grade trials, Section 5)
g15-release-2         ``signoff run --release`` of dmrs_jce-g15 on the build of signoff-11
                      (-j 14, 28 min): SIGNOFF FAIL, 30 passed, failed only the mutant bar
                      (Speed grade trials, Section 5)
lock-11               Lock check alone of dmrs_jce and dmrs_jce-eco1 in the clone of signoff-11,
                      passed (Speed grade trials, Section 5)
r12-release-1         ``signoff run --release`` of dmrs_jce-r12 on the clone of signoff-9 (-j 10,
                      45 min): SIGNOFF FAIL, 30 passed, failed only the mutant bar (Power and area
                      recovery trials, Section 4)
r12-recovery-1        Recovery check of release 1.2 in signoff-9: delay cells, power and leakage
                      met, VSS drop, cell power and global route missed (Power and area recovery
                      trials, Section 4)
r12-equiv-1           ``make r12-equivalence`` in the clone of signoff-9: final netlist of 1.2
                      equal to the patched RTL, 77 s (Power and area recovery trials, Section 5)
g15-probe-1           Final database of release 1.2 timed at 666.6 ps (Speed grade trials,
                      Section 2)
grid-g1 to grid-g6    Grids rebuilt on the final database of g15-t0, drop estimate only (Speed
                      grade trials, Section 3)
g15-test-1            ``make g15-test``: model, unit tests, locked testbench and port timing
                      on the grade's sources, all passed (Speed grade trials, Section 4)
port-timing-g15-1     Port-timing testbench at 666.6 ps (Speed grade trials, Section 4)
budgets-1             Budget check on release 1.2's files and on a cut drop report, both failed
                      as they should (Speed grade trials, Section 4)
xcheck-g15-1          Four-state reset check of 2.0 at 666.6 ps with 45.4 and 44.0 ns resets,
                      passed (Speed grade trials, Section 4)
floorplan-g15-1       Floorplan check with the RVT views on the grade's placement, passed
                      (Speed grade trials, Section 4)
libcmp-3              Timing models of 2.0 read against 1.2 by script (dmrs_jce Integration
                      Notes, Section 15)
reader-1              Netlist reader with concatenated pins against the old one on the final
                      netlists of 1.1 and 1.2 and three hand-written netlists (Power and area
                      recovery trials, Section 5)
sq-t2 to sq-t27       Layout trials of release 3.0, each from the floorplan (Square
                      derivative, Section 1)
sq-release-1          ``signoff run --release`` of 3.0 on sq-t16 (6313a3c, -j 10, 29 min):
                      SIGNOFF FAIL, 28 passed, failed mutants, clocks (port skew of a scan
                      chain's end) and record (Square derivative, Section 4)
sq-release-2          ``signoff run --release`` of 3.0 on the build of signoff-12 (a479d23, -j 12,
                      1,676 s): SIGNOFF FAIL, 29 passed, failed mutants and the power goal,
                      record 26 of 26 (Square derivative, Section 4)
sq-equiv-1            ``make sq-equivalence`` on the final netlist of sq-t28 with its spare
                      cells, equivalent in 35 s (Square derivative, Section 7)
wl-1, wl-2            Wire length of the read, write and output nets of 2.0 against sq-t16
                      and sq-t28 (dmrs_jce Block Specification, Section 17.10)
libcmp-4              Timing models of sq-t28 read against 2.0 by a script that was not kept;
                      replaced by libcmp-5
ci-time-4             .ci/run in a fresh clone of 72205d1 with an empty environment and HOME,
                      beside the sign-off runs of signoff-12: passed in 1,777 s, release 3.0's
                      step 3 min 33 s
still-1 to still-5    Still-channel case of revision 1.2 on the RTL and model of 1.2 and 1.1,
                      alone and in the windows run (Zero correlation angle, Section 2)
sq-test-1, sq-test-2  ``make sq-test`` on release 3.0's copy: model self-test, unit tests,
                      bench (13 runs, then 12 with the still case in the windows run) and port
                      timing, passed (Zero correlation angle, Section 2)
sq-mutants-1          ``signoff run signoff/dmrs_jce-square.toml --only mutants -j 8`` on
                      revision 1.2 with the still case in a run of its own (351 s): 25 of 30
                      and 14 of 20 caught, the survivors of revision 1.1 (Square derivative,
                      Section 4)
sq-early-1            ``make sq-early SIGNOFF_JOBS=4`` on sq-t29's placed DEF: lock, placement,
                      exceptions, constrained and sdc passed (Square derivative, Section 6)
sq-equiv-final-1,     Equivalence of sq-t29's final database netlist (the CI step, 31 s) and of
sq-equiv-2            its hand-off netlist (``make sq-equivalence``) with revision 1.2: both
                      equivalent (tools/README.rst; Square derivative, Section 6)
wl-3                  Wire length of the read, write and output nets of 2.0 against sq-t29
                      (dmrs_jce Block Specification, Section 17.10)
libcmp-5              Timing models of sq-t29 read against 2.0 with
                      ``scripts/compare_liberty.py`` (dmrs_jce Integration Notes, Section 16.2)
sq-release-3          ``signoff run --release`` of 3.0 on the build of sq-signoff-1 (84975b1,
                      -j 12, 1,383 s): SIGNOFF FAIL, 29 passed, failed mutants and the power
                      goal, record 26 of 26 (Square derivative, Section 4)
ci-time-5             .ci/run in a fresh clone of 84975b1 with an empty environment and HOME,
                      alone on the machine: passed in 1,120 s; release 3.0 to its final stage
                      3 min 18 s, its early sign-off 1 min 53 s, its equivalence 25 s
reset-overlap-1       Port timing test of revision 1.3 on revision 1.2's sources: FAIL, beats
                      taken with ``rst_n`` low in 660 of 1,448 and 1,535 of 5,796 trials (Reset
                      sequencing in metal, Section 2)
sq-test-r13-1         ``make sq-test`` on revision 1.3 (4 min 38 s): model, unit tests, 12 bench
                      runs and port timing with the reset sweeps passed (Reset sequencing in
                      metal, Section 2)
port-timing-r13-2     The port timing test of revision 1.3 with the close-reset first-cycle
                      edge checked: PASS, 8 or 9 in 661 accesses; the same test on revision
                      1.2 fails only on the two ``s_axis_tready`` figures (reset-overlap-2)
sq-t30                Revision 1.3 laid out anew with sq-t29's settings: setup +17.7 ps, drop
                      2.47% and 2.54%, 15 tracks over; not kept (Reset sequencing in metal,
                      Section 3)
sq-metal-1            First change in metal, with the layout's own net of state[0]'s inverse
                      (``net389``); same figures as sq-metal-2, replaced by it so that the
                      synthesized netlist takes the same change (Reset sequencing in metal,
                      Section 4)
sq-equiv-r13-1        Changed netlist of sq-metal-1 against the RTL of revision 1.3 with the
                      hints of its synthesis: INCONCLUSIVE at 1,800 s (tools/README.rst)
sq-equiv-r13-2,       ``make sq-equivalence-final``: revision 1.3 synthesized against its RTL,
sq-equiv-r13-3        then the changed netlist of sq-metal-1 (104 s) and of sq-metal-2 against
                      it: equivalent
sq-equiv-bad-2        The second step with the change's ``OAI22x1`` turned ``AOI22x1``:
                      NOT-EQUIVALENT, exit 1
sq-equiv-patched-1    ``make sq-equivalence-patched``: revision 1.2's synthesized netlist with
                      the change against revision 1.3 synthesized: equivalent
patch-bad-1           ``scripts/patch_netlist.py`` with a move whose net before is wrong: exit 1,
                      no netlist written
libcmp-6              Timing models of sq-metal-2 read against those of sq-t29: minimum
                      ``cfg_clk`` period 3.03 to 3.07 ns at SS, setup and hold of ``cfg_req``
                      up to +0.36 ps and +0.33 ps, every other arc within 0.09 ps
signoff-14            ``make -j 2 signoff RECORD=1 SIGNOFF_JOBS=12`` in a fresh clone of 6130a3c
                      with an empty environment and HOME (7,655 s): 1.0, 1.1, 1.2, 2.0 and 3.0
                      SIGNOFF OPEN with their earlier figures, every final DEF as before, the
                      changed DEF of 3.0 73eaaa8ded5cb778, runs/signoff.csv unchanged; make
                      exit 2 on the budget and recovery checks (Reset sequencing in metal,
                      Section 5)
sq-release-4          ``signoff run signoff/dmrs_jce-square.toml --release -j 12`` on the build of
                      signoff-14 (6130a3c, 1,405 s): SIGNOFF FAIL, 29 passed, failed the mutant
                      bar (25 of 30) and the power goal (49.047 mW), record 26 of 26
ci-time-6             .ci/run in a fresh clone of 457c6c5 with an empty environment and HOME:
                      passed in 1,179 s; release 3.0's final stage 3 min 19 s, its change in
                      metal 19 s, its early sign-off 1 min 48 s, its equivalence 1 min 43 s
sq-signoff-2          ``make sq-signoff RECORD=1 SIGNOFF_JOBS=12`` on sq-metal-1 against revision
                      1.3 synthesized: SIGNOFF FAIL on equivalence, 92 multiplier product
                      registers undecided; 27 passed, frozen among them (Reset sequencing in
                      metal, Section 5)
===================== ==========================================================================

4 Records
=========

The records of the runs are listed below by title, in the order in which
they were written.

================================================== ==========================================================
Record                                             Content
================================================== ==========================================================
First synthesis at full size                       First synthesis of the whole block at full size
Layout outline and macro row                       Outline, macro row and grid of the first placements
First placement                                    First placement of the synthesized netlist
Clock gate test enables and flop Vt                Clock gate test enables and flop threshold voltage
Placement at two lanes                             Synthesis and placement of the block at two lanes
Clock tree and routing                             Clock tree, repair and routing of the placed block
Reset, scan shift and gated-flop checks            Four-state reset, scan shift, gated flops
Layout flow in make                                Whole layout flow in make, macro row and power grid
Hand-off views, clock figures and idle power ratio Hand-off views, clock figures, idle power
First whole sign-off run                           First whole sign-off run of the routed block
Surviving mutants                                  Surviving mutants of the testbench
Global route overflow                              Global route overflow at the macro pin edges
Sign-off at the fixed outline                      Whole sign-off runs at the fixed outline
Hand-off views against layout and sign-off         Hand-off views checked against layout and sign-off
Hold repair and scan order                         Hold repair at its cause, and clean routes
Worst paths                                        Worst setup and hold paths of the final sign-off run
Port timing probes                                 Port timing figures of the interface specification
Release run and rebuild from a clean checkout      Release run, rebuild from a clean checkout and CI
Saturation status ECO (revision 1.1)               Runs of the saturation status ECO, revision 1.1
Releases 1.0 and 1.1                               Both releases, their targets against figures, their status
                                                   and open items at release 1.1
Output port offset of the views                    Why the flat session read the outputs tighter than sign-off
Power and area recovery trials                     Trials and result of release 1.2
Speed grade trials                                 Timing, trials and result of release 2.0
Square derivative                                  Trials, comparison with 2.0 and sign-off of release 3.0
Zero correlation angle                             The angle of a zero correlation, revision 1.2 and its
                                                   still-channel test
Reset sequencing in metal                          The core reset after another reset, revision 1.3, its
                                                   test and its change in metal on release 3.0
================================================== ==========================================================
