..
   ---------------------------------------------------------------------------
   eco_saturation.rst  Runs of the saturation status ECO, revision 1.1
   ---------------------------------------------------------------------------

====================================
Saturation status ECO (revision 1.1)
====================================

1 Change
========

Revision 1.1 adds the ``SATURATION`` register (dmrs_jce Interface
Specification, Section 6.4) as a functional ECO on the final database of
release 1.0 (route-18). The patches in eco/ change nine RTL files, the model,
the testbench, the case generator and the unit tests. Synthesis of the
patched RTL with the frozen settings of 1.0 gives 27 new registers, and every
one of the 18,950 registers of 1.0 keeps its name. The read data register
``core_rdata`` changes in bits 0 to 8, the only register of 1.0 whose
function changes (eco/changed_registers.txt).

Synthesis maps unchanged logic differently once any part of the design
changes, so the patched netlist is not taken as a whole. Taken whole, with
the scan structure of the database added, the layout tool rebuilt parts of
the combiner's arithmetic (871 cells out, 1,288 in) and moved the 32
``TILES`` flops onto five new clock gates. The cones of the 27 new and 9
changed registers were therefore copied from the patched netlist into the
netlist of 1.0 (1,390 cells, of which the layout tool found all but 194 to
be equal to logic already placed), as the dmrs_jce Saturation Status ECO
Plan, Section 9 describes.

2 Tests of the patched sources
==============================

The patched sources pass their tests, and the tests that set a bit fail on
the RTL of 1.0. The runs are listed below.

.. table:: Test runs of revision 1.1

   ===============  ==============================================  ==============================================
   Run              Command and sources                             Result
   ===============  ==============================================  ==============================================
   eco-tests-1      make test on a copy of the sources with the     PASS in 13.4 min: model self-test, unit tests,
                    patches of 7c805b5 applied and the cases        12 of 12 testbench runs, port timing
                    generated
   eco-bench-1.0    The testbench run saturation on the RTL of 1.0  FAIL, 95 errors: every case fails under its
                                                                    own name, on ID and on the first SATURATION
                                                                    read after its first tile (LAG case: 003
                                                                    expected, 0 read)
   eco-bench-v      The twelve testbench runs in Verilator on the   12 of 12 PASS, 5.9 s in all
                    patched RTL
   eco-units-1      Detector unit tests with planted faults         23 of 24 faults caught
                    (--plant)
   eco-model-1      Model self-test on 22 broken copies of the      22 of 22 fail
                    model
   ===============  ==============================================  ==============================================

The ``saturation`` run plays ten cases in one simulation, since sign-off
allows twelve runs. Each case runs three tiles that set its bits (``LAG``
with ``POWER``, ``FILTER`` with ``GAIN``, every other bit alone), a read
during a tile, a read after it with the next tile in its passes, a W1C clear
of the other bits and of each bit in turn, a read with a tile one beat short
of its last, clears back to back across a tile (the outcome is free and both
were seen), a tile that sets no bit, and core and configuration resets. The
tenth case sets no bit at all.

The listed misses are these. The unit test of the covariance detector does
not catch the removal of its clamp arm: no settings out of about 500,000
drawn at random make a difference of the gain recursion clamp at 0 without a
carry in the same recursion, so that arm may be unreachable. The testbench
cannot tell a set that wins over a clear in the same cycle from one that
loses, since the ports leave that order free. It checks that a bit is set
before a read that starts after the tile's last output beat, not the exact
edge. No run reads ``SATURATION`` after an errored tile that reads unwritten
memory, nor after a repeated W1C write of a short ``rst_n`` pulse.

3 Placement and clock of the new cells
======================================

The netlist stage was run five times on the same patched netlist before the
flow was fixed, each judged at global route with the layout tool's estimates
(setup at the slow corner and hold at the fast corner of the functional
mode, register paths of ``clk``; the start database reads +38.1 ps and
+8.25 ps there). The trials are listed below.

========= =================================================== ========= ========= ============
Trial     Placement and clock leaves of the new flops          Setup ps  Hold ps   Repair cells
========= =================================================== ========= ========= ============
eco-t1    As the netlist step left them, repair to 0 ps        +2.8      not read  114
eco-t2    Mean of connected pins, nearest leaf buffer          -0.6      not read  80
eco-t3    Mean of connected pins, leaf of the nearest flop     +0.9      not read  39
eco-t4    As eco-t3, slew repair, setup repair to 25 ps        +37.5     +0.55     62
eco-t5    As eco-t4, new flops spread over the leaves          +28.6     +8.25     27
========= =================================================== ========= ========= ============

In eco-t2 the flag of the correlator was clocked 92 ps ahead of the
registers that feed it, because the leaf buffer nearest to it drives an
early branch. Taking the leaf of the nearest flop of the same branch
(eco-t3) put the capture clock among its neighbours. In eco-t4 the nearest
leaf of the ungated ``clk`` took 15 of the 18 new flops of ``u_registers``,
and its later arrival cost 7.7 ps of hold on paths that the change did not
touch. Counting each new flop already on a leaf as 20 um of distance
(eco-t5) left at most two on a leaf and the hold of the start database as
it was. The eco-t5 settings are those of eco/netlist.tcl.

The worst setup path of eco-t3 ran from the smoother's rounding
register through a gate of 1.0 that the new cone loads, with 264 ps of
transition at 19 loads. The slew repair and the setup margin of 25 ps buffer
those nets, and reach only nets of new cells (every cell of the start
database is held unchanged during repair).

4 ECO layout run
================

eco-1 is ``make eco-flow`` with the eco-t5 settings, which runs the netlist
stage, the detailed routing stage and the last stage of 1.0 (row fill, final
checks, GDS) on the ECO's database. Its figures are listed below.

======================================== ==============
Figure                                   eco-1
======================================== ==============
Cells added by the netlist               194
Cells added by repair                    27
Cells removed                            33
Start cells moved or resized             0
Nets routed again                        532
Setup after the netlist, global route    -51.6 ps
Setup after clocks and scan              +0.9 ps
Setup after repair, global route         +28.6 ps
Overflow at global route                 0
Setup, slow corner, routed               +28.6 ps
Hold, fast corner, routed                +6.0 ps
Router markers, wiring faults            0, 0
Worst clock pin slew                     48.7 ps
Misses of the last stage                 none
Run time (8 threads)                     3 min
======================================== ==============

5 Frozen check
==============

The frozen check of sign-off compares the final DEF of the ECO with that of
release 1.0 (ports, pins, pin order, outline, placement and clock tree).
eco-frozen-2 (``--only frozen``) passed 7 of 7 items with cells_added 221,
cells_removed 33, cells_resized 0, cells_moved 0 and nets_rerouted 607. The
33 removed cells are the old read multiplexer of ``core_rdata`` bits 0 to 8
and one buffer of it, and the 27 changes to the clock tree are the new
flops, all listed under ``except`` with their reason. Fill does not count
in the check, and the rows were filled again after the change.

The goals of the ECO's configuration come from the size of the change: 194
cells from the netlist, so at most 300 cells added with repair, no start cell
moved, and at most 900 nets rerouted (three for each cell allowed).

6 Checks of the ECO's layout before sign-off
============================================

The checks listed below ran on the layout of eco-1 before the whole
sign-off run.

.. table:: Checks of eco-1

   ==============  ==================================================  ==========================================
   Run             Check                                               Result
   ==============  ==================================================  ==========================================
   eco-timing-1    Sign-off ``--only slack,electrical,clocks,frozen``  slack 36 of 36, electrical 13 of 13,
                                                                       clocks 16 of 16 passed; frozen failed on
                                                                       an exception list that named the fill
   eco-frozen-2    Sign-off ``--only frozen``                          7 of 7 passed
   eco-equiv-1     ``make eco-equivalence``                            EQUIVALENT, 1.6 min on 3 threads
   eco-checks-1    ``make eco-checks``                                 four-state reset PASS (ID 4a434502),
                                                                       scan shift PASS on 16 chains of 149 to
                                                                       1,270 flops (18,977 flops), gated flops
                                                                       98.87%
   ==============  ==================================================  ==========================================

The slack of eco-timing-1 by mode and corner is listed below against that of
release 1.0 (signoff-6).

.. table:: Sign-off slack of eco-timing-1 against signoff-6

   ==================  ============  ============
   Slack               eco-timing-1  signoff-6
   ==================  ============  ============
   Setup, func, SS     +36.9 ps      +42.2 ps
   Setup, func, TT     +181.9 ps     +181.2 ps
   Setup, func, FF     +230.3 ps     +229.7 ps
   Setup, shift, SS    +366.1 ps     +362.8 ps
   Hold, FF            +4.1 ps       +4.1 ps
   Hold, TT            +13.9 ps      +13.9 ps
   Hold, SS            +27.0 ps      +27.0 ps
   Clock skew          31.1 ps       24.0 ps
   ==================  ============  ============

The setup slack at SS fell by 5.3 ps on the new detector paths, and hold is
unchanged. The skew rose by 7.1 ps because the new flops load the leaves
that they joined; no limit applies to it, and the clock check passed.

eco-mutants-1 (``--only mutants -j 3`` on the same sources) caught 25 of
the 30 mutants drawn over all modules (85% needed) and 14 of the 20 in
control logic (70% needed), the counts of release 1.0. The five survivors of
the first draw are those of 1.0 at their new line numbers, with the reasons
of Surviving mutants: the tracker gain reset value, the register file's
clock inversion, the tile memory busy term, the combiner saturation value
and the tracker state compare of the unused code 13. One mutant of the draw
fell in the new logic, the reset of the covariance flag, and the registers
run caught it. The row ``dmrs_jce-eco1:mutants:all`` in signoff/pending
gives these reasons.

The scan chains grew by 0 to 17 flops each (chain 5, which runs through the
register file, took 17), and the scan shift simulation read their lengths
from the final netlist.

7 Sign-off from a clean checkout
================================

signoff-8 is ``make signoff RECORD=1 SIGNOFF_JOBS=12`` in a fresh clone of
commit 0c164ef with an empty build/ and an empty ``HOME`` (2 h 21 min in
all). It built release 1.0 from synthesis to GDS, whose final DEF equals
that of route-18 byte for byte, and signed it off: SIGNOFF OPEN, 28 passed,
open only the mutant bar, with the figures of signoff-6, and every own check
passed. It then built the ECO on that database (eco-signoff-1, the second
half of the same run), whose final DEF equals that of eco-1 byte for byte,
signed it off and ran its own checks. The sign-off of revision 1.1 ended
SIGNOFF FAIL with 29 checks passed and only the mutant bar failed: at
0c164ef the pending list had no row for the configuration dmrs_jce-eco1,
and the row of dmrs_jce does not reach it, because a row's name covers the
variants of its own configuration file only. The row was added in a3e5c26
(Section 6), which the sign-off of 1.1 needs to end OPEN. ``make signoff``
exited 2 on that miss. The figures of both halves are listed below.

.. table:: Figures of signoff-8 (release 1.0) and eco-signoff-1 (revision 1.1)

   ========================================  ====================  ====================
   Figure                                    1.0 (signoff-8)       1.1 (eco-signoff-1)
   ========================================  ====================  ====================
   Setup, func, SS / TT / FF                 +42.2 / +181.2 /      +36.9 / +181.9 /
                                             +229.7 ps             +230.3 ps
   Setup, shift, SS                          +362.8 ps             +366.1 ps
   Hold, FF / TT / SS, both modes            +4.1 / +13.9 /        +4.1 / +13.9 /
                                             +27.0 ps              +27.0 ps
   Clock skew (sign-off)                     24.0 ps               31.1 ps
   Placed cells, utilization                 91,648, 64.51%        91,836, 64.55%
   Synthesized cells                         76,793                76,031
   Static IR drop with the workload          0.36%                 0.36%
   Power at TT over the workload             125.2 mW              125.3 mW
   Tile spacing                              6,255 cycles          6,255 cycles
   Coverage, lines and branches              99.27%, 97.59%        99.31%, 97.67%
   DRC markers, router markers               0, 0                  0, 0
   Mutants, all and control                  25 of 30, 14 of 20    25 of 30, 14 of 20
   Frozen check                              not configured        7 of 7 passed
   Goals                                     7 of 7                10 of 10
   Verdict                                   SIGNOFF OPEN          SIGNOFF FAIL (no row)
   ========================================  ====================  ====================

The own checks of revision 1.1 in the same run all passed: the four-state
reset with ``cfg_rst_n`` at its minimum, the scan shift through all 16
chains of the final netlist, 98.87% of the flops behind a clock gate, the
clock figures (register skew 24.8 ps at SS and 23.5 ps at FF, worst tree
slew 64.1 ps at SS and 52.3 ps at FF, none over the limit), and the idle to
full-load power of 9.51% at SS and 3.56% at TT (1.0: 9.37% and 3.41%).
The runs/signoff.csv of the clone, with the rows of both configurations, is
the committed one. eco-mutants-2, the mutant check alone on the same
sources at a3e5c26 with the row for dmrs_jce-eco1 in the pending list,
ended OPEN with the same 25 of 30 and 14 of 20. DRC checked the same 126 of the 630 windows as in each
run of 1.0, the sign-off's own draw.

8 Release run of revision 1.1
=============================

release-2 is ``signoff run signoff/dmrs_jce-eco1.toml --release -j 14`` on
the clone and build of signoff-8 (commit 0c164ef, 47 min). It ended SIGNOFF
FAIL with 30 checks passed and only the mutant bar failed (25 of 30 caught,
85% needed; 14 of 20 in control logic, met), which the release bars allow no
pending row for. The record check passed 24 of 24 items against the figures
that signoff-8 wrote, so the release run reproduced them. Release 1.1 is
therefore not signed off.

The design check of release-2 noted that the design file of 1.1 named the
copy's functional constraints rather than those of the sign-off modes. They
are the same file, since the ECO does not patch the constraints, and the
design file names the project's own since commit 86f4f8f; the design check
alone (eco-design-2) then passes without the note.

9 CI
====

ci-3 is ``.ci/run`` in a fresh clone of 8b9b7d0 with an emptied environment
and an empty ``HOME``. Every step passed in 822 s: the tests of 1.0 (11 of 11
testbench runs) and of the patched sources (12 of 12, the saturation run
included, port timing PASS) in background jobs of their own, the source
sign-off with coverage and mutants, the flow of 1.0 to GDS with its checks
and equivalence, then the ECO of 1.1 to GDS, its four-state reset, scan
shift and gated-flop checks, and its equivalence with the patched RTL
(EQUIVALENT). The ECO steps took 3 min 12 s of the run, so CI runs the
ECO's layout through detailed routing and fill.
