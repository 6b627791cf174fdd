..
   ---------------------------------------------------------------------------
   release_runs.rst  Release run, rebuild from a clean checkout and CI
   ---------------------------------------------------------------------------

==============================================
Release run and rebuild from a clean checkout
==============================================

1 Runs
======

Release 1.0 is commit 9b418ca, whose layout is route-18. The runs that judge
it are listed below. Each whole run started from a fresh clone of the
repository with an empty build folder, with the locked limits beside the
clone, and ran one at a time on 8 cores.

.. table:: Runs on release 1.0

   ============  ========  ====================================  ========  ======================================
   Run           Commit    Command                               Time      Verdict
   ============  ========  ====================================  ========  ======================================
   signoff-6     9b418ca   ``make signoff RECORD=1               78 min    SIGNOFF OPEN, 28 passed, open: mutants
                           SIGNOFF_JOBS=8``
   release-1     9b418ca   ``signoff run --release -j 8`` on     62 min    SIGNOFF FAIL, 29 passed, failed:
                           the build of signoff-6                          mutants
   signoff-7     64cf552   ``make signoff RECORD=1               91 min    SIGNOFF OPEN, 28 passed, open: mutants
                           SIGNOFF_JOBS=8``, empty ``HOME``
   ============  ========  ====================================  ========  ======================================

Commit 64cf552 differs from 9b418ca only in records, documents and the
reset check's bench, so signoff-7 repeats signoff-6 on the same design. It
rebuilt everything from synthesis to GDS and the views, and its final DEF is
equal byte for byte to the DEF of signoff-6. The figures that it wrote to
runs/signoff.csv are equal to those of signoff-6 in every line. All own
checks that ``make signoff`` runs after the sign-off passed in signoff-7:
the four-state reset with ``cfg_rst_n`` held for 44.5 ns, the scan shift and
the gated-flop share on the handed-off netlist, the clock figures and the
power ratio.

The release bars allow no pending item, so release-1 fails on the mutant
bar alone. The check lines of release-1 are listed below, with the times
left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL dmrs_jce (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The last lines of signoff-7 are given below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3881 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dmrs_jce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

2 Mutants
=========

The five survivors of the whole draw are the same in signoff-6, release-1
and signoff-7, and the reasons that no legal run at the ports shows them are
given in the record Surviving mutants, Section 2. The control draw passes at
its bar with 14 of 20. A run of the mutant check with ``patience = 5`` in a
scratch copy of the configuration showed that the proof of each mutant keeps
its limit of 20 s of CPU time, so a longer time-out does not let the
equivalence proofs of the survivors finish. The run was stopped and the
setting was not kept.

3 DRC sample
============

Sign-off checks the GDS in 10 um windows and draws 126 of the die's 630
windows, a fifth, for each run. Further runs of the DRC check alone, each
with another draw, were made on the GDS of route-18, which signoff-7 rebuilt
from the same DEF. The runs and the distinct windows covered after each are
listed below. A window is identified by the centre of its standard-cell
shapes on a 35 x 18 grid of the die, so the counts are approximate to a few
windows.

.. table:: DRC draws on the GDS of route-18

   ==========  =====================  ========  =================  ================
   Run         Draw                   Windows   Distinct so far    Markers judged
   ==========  =====================  ========  =================  ================
   signoff-7   default                126       126                0
   drc-2       ``--seed 2``           126       202                0
   drc-3       ``--seed 3``           126       251                0
   drc-4       ``--seed 4``           126       279                0
   drc-5       ``--seed 5``           126       294                0
   drc-6       ``--seed 6``           126       312                0
   drc-7       ``--seed 7``           126       324                0
   drc-8       ``--seed 8``           126       335                0
   ==========  =====================  ========  =================  ================

Each run passed its 3 items. The markers in the 13 to 15 rules that stock
blocks also break (241,678 to 245,149 a run) are not judged by sign-off and
were not read here. The draws overlap more than independent draws of a fifth
would, so further draws add fewer windows each time. Drc-2 took 84 min on
2 cores beside signoff-7, and drc-3 to drc-8 took 40 to 43 min each on 4
cores, three at a time. Of the 630 windows, 252 have their centre over a
macro, where the GDS holds only the macro's LEF pins and the wires above it.
Of the other 378 windows, about 304 were checked, and of those over the
macros about 31.

4 CI
====

The CI script ``.ci/run`` passed on commit 87f697e in 942 s on the CI
machine. It runs the tests, the source sign-off with coverage and the
mutants beside the synthesis, the layout flow to the final stage, the early
sign-off, the own checks and the equivalence of the last netlist. The port
timing test, added to the tests after that commit, runs in under 10 s
(port-timing-1).

The same script was run again on commit 05fa220 in a fresh clone on this
machine, with an empty ``HOME`` and an emptied environment apart from
``PATH`` (ci-2). It passed in 1,031 s, the port timing test included, and
ended with the line below.

.. code-block:: text

   ci: every step passed

5 Not checked
=============

Release-1 was not repeated on a later commit. The DRC windows that no run
drew were not checked by sign-off's deck, and no full-die run of the deck
was made.
