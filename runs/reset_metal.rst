=============================
Reset sequencing in metal
=============================

1 Fault
=======

The core reset root was formed as ``request & blocked_sync``, where the
blocked level of the register port shows the reset notice as the
synchronizer sampled it two ``cfg_clk`` edges earlier. A core reset that
starts on a blocked level left from an earlier reset therefore ends when
that level falls, while ``rst_n`` is still low. Two cases give such a level.

* ``rst_n`` falls within about 25 ns after ``cfg_rst_n`` rises. The port
  reads as blocked in its reset, so the core reset starts at once, and the
  first sample after the configuration reset can be one taken before the
  notice rose.
* ``rst_n`` falls again within about 35 ns after it rose. The level is still
  high from the first reset, and the synchronizer can sample the short low
  of the notice between the two.

The blocked level then falls for one cycle, the core leaves reset for about
15 ``clk`` cycles, ``s_axis_tready`` rises with ``rst_n`` low and the
stream port takes a beat in each of those cycles, which the core reset then
discards when it starts again. The port also takes a waiting access in that
cycle. Revisions 1.0 to 1.2 have the fault, so releases 1.0 to 2.0 keep it
(dmrs_jce Design Review, D7).

2 Mend and test
===============

Revision 1.3 (square/eco/rtl.patch) makes two changes.

* The reset root holds itself: ``reset_root <= request & (blocked_sync |
  reset_root)``. Once set, it stays until the synchronized request falls.
* The port takes an access in ``IDLE``, leaves ``LOAD`` for ``WAIT`` and
  resumes from ``REPLAY`` only while the synchronized notice is low as well
  as the blocked level. A single low sample of the notice therefore no
  longer opens the port. An access already sent waits for the blocked level
  itself, so the short-pulse figures of the interface specification stay as
  they were.

The port timing test of revision 1.3 (square/eco/tests.patch) adds two
sweeps at T = 666.6 ps. In the first, ``rst_n`` falls 20 ns before to 25 ns
after the rise of ``cfg_rst_n`` in steps of 0.25 ns at 8 phases, with a read
of ``THRESHOLD`` raised 11.3 ns after that rise (1,448 trials). In the
second, two ``rst_n`` pulses of the minimum length follow each other by 0 to
100 ns at 6 phases, with one access raised before, in or between them and
reads until the release (5,796 trials). Each trial checks that
``s_axis_tready`` stays low from its fall until after the release and takes
no beat, that no ``cfg_ack`` rises during a core reset, the edge of each
acknowledge against the interface specification, Section 3.2, that each
access is performed once, and every value read. The edge of a request
raised in the first cycle after a close second reset was first only
reported and is now checked as well (eighth or ninth in 661 accesses,
port-timing-r13-2, the port timing test alone on revision 1.3). The results
are listed below.

.. table:: Port timing test with the reset sweeps

   ================  ============  =========  ====================================================
   Run               RTL           Outcome    Figures
   ================  ============  =========  ====================================================
   reset-overlap-1   revision 1.2  FAIL       beats taken with ``rst_n`` low in 660 of 1,448 and
                                              1,535 of 5,796 trials, every other figure met
   sq-test-r13-1     revision 1.3  PASS       no beat, no ``cfg_ack`` in a core reset, every
                                              edge as stated, 1,872 accesses acknowledged before
                                              the core reset started, 0 wrong reads of 12,548
   ================  ============  =========  ====================================================

sq-test-r13-1 is ``make sq-test`` on the copy of revision 1.3 (4 min 38 s):
model self-test, unit tests, 12 bench runs and the port timing test, every
earlier figure of which is unchanged. reset-overlap-1 is the same port
timing test on revision 1.2's sources.

3 A new layout against a change in metal
========================================

A new layout of revision 1.3 with the settings of sq-t29 (sq-t30) met
timing but lost two budgets, as listed below from the layout's own reports.

.. table:: New layout of revision 1.3 against the layout of revision 1.2

   ======================================  ==============  ==============
   Figure                                  sq-t29          sq-t30
   ======================================  ==============  ==============
   Setup at SS, layout tool                +18.1 ps        +17.7 ps
   Hold at FF, ``cfg_clk`` and ``clk``     +7.2, +8.3 ps   +5.2, +8.1 ps
   Drop, default activity, VDD and VSS     1.86%, 1.91%    2.47%, 2.54%
   Global route tracks over                8               15
   ======================================  ==============  ==============

The drop map of sq-t30 put its worst cells among correlator gates that the
placer had packed into the channel between the north macros of antennas 4
and 5, 30 to 40 um from the band, where sq-t29 had none. The netlists differ
by a few gates, so the placements differ as between trials of one netlist.
Release 3.0 was laid out with spare cells so that a change of this size can
be made in metal, which keeps every figure of the signed-off placement, so
revision 1.3 was made that way.

4 The change in metal
=====================

In revision 1.2's netlist the reset root takes ``u_reset._18_``, the
synchronized blocked level, through an AND gate, and the port's next state
takes the blocked level in three forms: ``_190_`` (not blocked and no
acknowledge) for the take in ``IDLE`` and the request of ``LOAD`` and
``REPLAY``, ``_191_`` (its inverse) for the next ``state[0]``, and
``_0964_`` (blocked) for the next ``state[1]`` and the end of ``WAIT``. The
change builds the four nets below from spare cells and moves five gate
inputs onto them. One change file (square/eco/change.txt) lists both, and
the change script (square/eco/metal.tcl) and the netlist patcher
(scripts/patch_netlist.py) both read it.

.. table:: Gates of the change

   =========================  ==============  ==========================================  ==============================
   Net                        Spare           Function                                    Takes over
   =========================  ==============  ==========================================  ==============================
   ``u_reset.root_held``      ``NAND2x1``     blocked_sync or reset_root                  ``_18_`` at the root's AND
   ``u_cfg_port.port_busy``   ``NAND2x1``     blocked, notice or acknowledge              ``_191_`` at ``state[0]``
   ``u_cfg_port.port_free``   ``INVx2``       not ``port_busy``                           ``_190_`` at ``state[0]``
                                                                                          and ``core_req``
   ``u_cfg_port.load_hold``   ``OAI22x1``     blocked, or notice in ``LOAD``/``REPLAY``   ``_0964_`` at ``state[1]``
                                                                                          and the end of ``WAIT``
   =========================  ==============  ==========================================  ==============================

``load_hold`` adds the notice only where ``state[0]`` is set (it takes
``_069_``, the QN of ``state[0]``), so ``WAIT`` keeps the blocked level
alone. ``_190_`` still feeds the hold of
``core_req`` in ``WAIT``, and ``_18_`` and ``_191_`` are left with their
drivers and no load.

The script checks that each moved input is on the net that the change was
worked out on and that each cell is of the expected kind, so it stops on
another start netlist. It picks the nearest free spare of each kind to the
pins that the gate connects, opens an incremental global route on the
start database, makes the edits, clears the wires of the 14 touched nets and
routes them with the detailed router, which keeps every other wire. It
writes no database if a cell was added, removed or moved or the router left
a fault. The run on sq-t29's final database (sq-metal-2, ``make sq-metal``,
20 s) gave the figures below from its own reports.

.. table:: The change in metal on sq-t29

   ======================================  ==================================================
   Figure                                  sq-metal-2
   ======================================  ==================================================
   Cells added, removed, moved             0, 0, 0
   Spares taken                            ``spare_NAND2x1_52_0``, ``_52_1``, ``spare_INVx2_52_0``,
                                           ``spare_OAI22x1_52_0``, 7.9 to 10.8 um from their
                                           pins' centre
   Nets routed again                       14
   Wiring faults, router and DRC markers   0, 0, 0
   Setup at SS, layout tool                +18.1 ps (``clk``)
   Hold at FF                              +7.2 ps (``cfg_clk``), +8.3 ps (``clk``)
   Global route tracks over                8, as before the change
   Drop, default activity, VDD and VSS     1.85%, 1.91%
   ======================================  ==================================================

The start DEF was sq-t29's (f65c132e010a605c, rebuilt byte for byte), and
the final DEF sums to 73eaaa8ded5cb778. The first run (sq-metal-1) took
``net389``, a net that the layout's repair had made for the inverse of
``state[0]``, and gave the same figures. It was replaced so that the
synthesized netlist, which has no such net, could take the same change
file. The timing views move only on the register port: the minimum
``cfg_clk`` period from 3.03 to 3.07 ns at SS, the setup and hold of
``cfg_req`` by up to 0.36 and 0.33 ps, and every other arc by 0.09 ps or
less (libcmp-6). The abstract is unchanged.

5 Equivalence and sign-off
==========================

The changed netlist comes from revision 1.2's synthesis, and a fresh
synthesis of revision 1.3 differs from it throughout. A direct proof of the
changed netlist against the RTL of revision 1.3, with the hints of that
synthesis, ended INCONCLUSIVE at its budget of 1,800 s (sq-equiv-r13-1).
The proof therefore runs in two steps: revision 1.3 synthesized against
its RTL, and the changed netlist against that synthesized one, as gate
netlists with clock gates read as enables. Both steps passed (sq-equiv-r13-2
on sq-metal-1 in 104 s, sq-equiv-r13-3 on sq-metal-2), and the second step
failed with the change's ``OAI22x1`` turned ``AOI22x1`` (sq-equiv-bad-2).

The first sign-off of the change (sq-signoff-2, 1,656 s) judged the layout
against revision 1.3 synthesized. Its equivalence check left 92 product
registers of the combiner's multipliers undecided, which it fails, while
the RTL check, the frozen check (ports, pins, pin order, outline, base
layers and clock tree) and every other check passed or stayed open as
before. The layout implements revision 1.2's synthesized netlist with the
change, so sign-off now takes that netlist as the synthesized one: the
netlist patcher applies the change file to it, and a gate-level proof holds
it equal to revision 1.3 synthesized (sq-equiv-patched-1). The patcher
stops without writing a netlist where a moved input is not on the net that
the change file gives (patch-bad-1).

``make sq-signoff RECORD=1 SIGNOFF_JOBS=12`` on sq-metal-2 against that
netlist (sq-signoff-3, 1,631 s) ended in SIGNOFF OPEN with 28 passed, the
mutant bar and the power goal open on the pending list as before. The
equivalence, RTL, frozen, gate-level simulation and routing checks passed,
and the figures were those of sq-signoff-1 but the TT and shift setup
slack, listed below with lines of the output (excerpt)::

  PASS  equiv        6 of 6 items passed, 212 s
  PASS  frozen       6 of 6 items passed, 262 s
  PASS  rtl          7 of 7 items passed, 957 s
  PASS  gatesim      24 of 24 items passed, 1339 s
  OPEN  mutants      1 of 2 items passed, 1304 s
  OPEN  goals        8 of 9 items passed, 0 s
  SIGNOFF OPEN dmrs_jce-square (not signed off): 28 passed; open: mutants,
    goals; not applicable: antenna, levels, faults, record

.. table:: Sign-off of release 3.0 before and after the change

   ======================================  ================  ================
   Figure                                  sq-signoff-1      sq-signoff-3
   ======================================  ================  ================
   Setup at SS, TT and FF in ``func``      +22.4, +116.0,    +22.4, +116.2,
                                           +155.6 ps         +155.6 ps
   Setup at SS in ``shift``                +206.5 ps         +205.9 ps
   Hold at FF, TT and SS                   +5.0, +15.0,      +5.0, +15.0,
                                           +27.9 ps          +27.9 ps
   Standard-cell power, TT                 49.05 mW          49.05 mW
   Drop with the workload, VDD and VSS     0.18%, 0.24%      0.18%, 0.24%
   Cells added, removed, moved             none judged       0, 0, 0
   Mutants caught                          25 of 30,         25 of 30,
                                           14 of 20          14 of 20
   ======================================  ================  ================

Its own checks passed as before, with the same two budget misses (power
49.71 mW by the project's run, and eight tracks), so make exited 2. The
five surviving mutants of the full draw are those of revision 1.1. One of
the six of the control draw, which release 1.0's control draw in CI also
leaves (ci-time-6), holds the acknowledge term of the port's ``IDLE``
condition at its idle value. ``LOAD`` still waits for a low
acknowledge before it raises the request, so every access completes with
the same data, but where a request follows an acknowledge closely its
``cfg_ack`` can come one edge sooner. The sign-off bench checks values and
not that edge, and the port timing test, which checks edges, is not part of
the mutant runs; no test was added for it in this change, and it stays
listed (README, Open).

The clean run signoff-14, ``make -j 2 signoff RECORD=1 SIGNOFF_JOBS=12`` in
a fresh clone of 6130a3c with an empty environment and HOME, took 7,655 s.
It rebuilt every final DEF byte for byte (1.0 7f6fdf6efb15fa74, 1.1
ffd8279b35cc66dd, 1.2 92d20eb8d47d50ee, 2.0 7af7bc599ee39011, sq-t29
f65c132e010a605c and the changed layout of 3.0 73eaaa8ded5cb778), signed
every release off as SIGNOFF OPEN with its earlier figures (3.0 with 28
passed, as in sq-signoff-3), and wrote runs/signoff.csv again without a
change. make exited 2 on the recovery check of 1.2 and the budget checks of
2.0 and 3.0, as before. The release run on that build, ``signoff run
signoff/dmrs_jce-square.toml --release -j 12`` (sq-release-4, 1,405 s),
ended in SIGNOFF FAIL with 29 passed, failed only on the mutant bar (25 of
30) and the power goal (49.047 mW), which the release bars allow no pending
row for, and its record check compared 26 figures with runs/signoff.csv and
passed.

CI passed in a fresh clone of 457c6c5 with an empty environment and HOME
(ci-time-6, 1,179 s). Release 3.0's final stage took 3 min 19 s, the change
in metal 19 s, the early sign-off 1 min 48 s and the two-step equivalence
1 min 43 s.

6 Not checked
=============

The port timing sweeps run on the RTL in ``func`` only, at the phases and
offsets sampled, with the case boundaries at their nominal times; the
changed netlist runs only the bench in sign-off's gate-level simulation,
which has no such sweep. Only ``THRESHOLD`` is accessed, the first sweep
raises one read at one time, and no request is raised while ``cfg_rst_n`` is
low. A notice that is low for two ``cfg_clk`` samples between two resets can
still open the port for a cycle while the core reset runs; the access is
then replayed after the reset, and the sweeps saw the seventh, eighth or
ninth edge for it, as Section 3.2 of the Interface Specification states.
The project's spare check judges the layout of revision 1.2, before the
change; the four spares that the change took are named in its report. The
change script names the nets of revision 1.2's netlist, so it serves only
that netlist.
