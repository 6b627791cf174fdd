.. ---------------------------------------------------------------------------
.. mutant_survivors.rst  Surviving mutants of the testbench
.. ---------------------------------------------------------------------------

=====================================
Surviving mutants
=====================================

1 Run
=====

The mutants check of the sign-off command ran alone (mutants-2, 4 cores,
620 s) on the testbench of commit 661b990, with the default draw. It caught
25 of the 30 mutants drawn over all modules, where 26 are needed, and 14 of
the 20 drawn in control logic, where 14 are needed. The survivors are the
same eleven as in signoff-1. Each was traced through the RTL to find a legal
run in which it changes a port, and none was found. No bench change was made,
so the miss stands in the pending list with these reasons.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   pass control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

2 Survivors of the whole draw
=============================

The survivors of the whole draw are listed below with the reason that no
port can show them.

=====  =====================================  ==================================================
No.    Mutant                                 Reason
=====  =====================================  ==================================================
2      Reset value of the tracker's gain      Every tile start rewrites all three gains 151
       phase, bit 0 inverted                  cycles later, and they are first read after the
                                              correlation pass, at least 768 cycles after the
                                              start.
12     Clock of the register file's gate      Every input of the register file is registered
       inverted                               on the rising edge, so each update moves half a
                                              cycle earlier with the same value. Only a commit
                                              in the cycle of a tile start, or a read of TILES
                                              or ERROR that meets an update, could differ, and
                                              the interface allows either outcome for both.
20     Tile memory busy level without one     The term matters only for a lone write in that
       return stage (side 0, stage 1)         stage with all else idle. The unit's clock then
                                              skips one edge, and the macro writes the same
                                              word one cycle later. A scratch run with 90%
                                              input gaps reached that state 229 times and
                                              still passed.
21     Combiner saturation value, bit 12      A window opens at a slot of phase 0, and its
       inverted                               scaled sum stays within -32,764 and 32,763 for
                                              every legal window of 1 to 4 slots, so the
                                              saturation arm is never taken. The windows run
                                              reaches both extremes.
27     Tracker state bit 3 held at 0 in the   The compare then also matches state code 13,
       divide step compare                    and the highest state code is 12.
=====  =====================================  ==================================================

3 Survivors in control logic
============================

The control draw passes at its bar. Its six survivors are listed below for
completeness.

=====  =====================================  ==================================================
No.    Mutant                                 Reason
=====  =====================================  ==================================================
91     Innovation loaded in every Kalman      Its inputs change only in cycle 0 and the
       cycle                                  multiplier reads it in cycles 2 and 3.
94     Predicted covariance loaded outside    Its inputs do not change between the predict
       the predict step                       step and the scale step that reads it.
97     Write select of the first bus stage    The stage before it is reset, so it clears on
       without reset                          the second reset edge, and a legal core reset
                                              lasts at least 17 cycles.
102    Request logic ignoring the             The load state still waits for the synchronized
       synchronized acknowledge when idle     acknowledge to fall, so only the latency
                                              changes, and the interface does not fix it.
105    Last smoother tag without reset        As for 97, it clears on the second reset edge.
109    Smoother queue entry 0 not shifted     At two lanes the smoother receives at most one
       on a pop                               group every second cycle, so the queue never
                                              holds two entries (none in the eleven runs).
=====  =====================================  ==================================================

4 Port-level attempts
=====================

4.1 Runs
--------

The check was run three more times alone, on 4 cores with the default draw.
Each run gave the figures below, with the same eleven survivors as mutants-2.

.. table:: Mutant runs of the second attempt

   ===========  ==========================================  =======  ==============  ==============
   Run          Bench                                       Time     All             Control
   ===========  ==========================================  =======  ==============  ==============
   mutants-3    unchanged since commit 661b990              560 s    25 of 30        14 of 20
   mutants-4    draft, stall rule without the two-cycle     575 s    25 of 30        14 of 20
                arm
   mutants-5    as committed, with the tests of 4.2         561 s    25 of 30        14 of 20
   ===========  ==========================================  =======  ==============  ==============

.. code-block:: text

   mutants-5
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   pass control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

4.2 Tests added
---------------

The tests below were added to the testbench. Each checks an outcome that the
dmrs_jce Interface Specification fixes, and each was seen to fail on a scratch
copy of the RTL with the fault named in the table. The earlier bench passed
all three faults.

.. table:: Tests added to the testbench

   ========================  ==========================================  ==================================
   Test                      Check                                       Fails on
   ========================  ==========================================  ==================================
   Stall rule, every run     From 64 cycles after ``rst_n`` rises,       ``s_axis_tready`` registered as
                             ``s_axis_tready`` is never low while no     "skid buffer empty", and a write
                             tile whose last beat was taken is still     that meets a read waiting two
                             waiting for its last output beat, and       cycles
                             never low two cycles running while one
                             such tile is held (dmrs_jce Interface
                             Specification, Section 4.4)
   TILES at a tile end,      A read whose ``cfg_ack`` rises while the    A tile counted when its last beat
   idle run                  last beat of tile 0 is on offer returns     is presented rather than taken
                             0, and a read whose ``cfg_req`` rises
                             after that beat is taken returns 1
   Trickled tile, idle run   Tile 0 arrives with 90% input gaps, so      (reaches a state, checks nothing
                             the tile memory holds a lone write          of its own)
                             (58 times in the idle run, none in any
                             run of the earlier bench)
   ========================  ==========================================  ==================================

The Verilator runs of the bench take 3 s together (idle run 41,357 cycles, up
from 26,493), and the workload run still gives a tile spacing of 6,255
cycles.

4.3 Outcome for each survivor
-----------------------------

Every survivor was also put in a scratch copy of the RTL by hand and run with
a copy of the bench that printed every output port in every ``clk`` and
``cfg_clk`` cycle. The traces were compared bit for bit with those of the
unchanged RTL, and for every survivor the eleven runs gave identical traces.
Survivor 21 was put in every lane and in both parts of the estimate, a wider
change than the draw's. The further tests and their outcome for each survivor
are listed below. All five stay,
with the reasons of Section 2.

=====  ==================================================  ==================================================
No.    Port-level test tried                               Outcome
=====  ==================================================  ==================================================
2      Traces of the eleven runs, and of the core reset    Identical. The gains are rewritten before every
       run from five random starting states                read, and the value before the first reset is
                                                           not specified.
12     A commit swept against the last beat of tile 0,     The outcome moved at one offset (20 cycles),
       which was released 0 to 90 ``clk`` cycles after     where the commit applied to tile 0 with the
       ``cfg_req`` rose, in steps of 2 (scratch), and      mutant and only to the next tile without it.
       the TILES reads of 4.2                              There ``cfg_ack`` rises after the last beat is
                                                           taken and ``cfg_req`` before the first output
                                                           beat, so either outcome is allowed. The TILES
                                                           reads pass on both, since the count only moves
                                                           half a cycle earlier.
20     Trickled tile and stall rule of 4.2, and scratch    The state is reached (58 times in the idle run,
       traces of the sizes, windows and workload cases     396 and 410 times in the scratch runs at 90%),
       at 50%, 90% and 97% input gaps                      and every trace is identical. The macro writes
                                                           one cycle later, and ``s_axis_tready`` comes
                                                           from the skid buffer on the ungated clock.
21     Probe of the window averages of lane 0 in the       They span -32,764 to 32,762, against the bound
       windows run (scratch)                               of 32,763, so the saturation arm is not reached.
                                                           Beyond it lie only errored tiles, whose data are
                                                           not specified. No test was kept.
27     As for 2                                            Identical. State code 13 is never entered after
                                                           a reset.
=====  ==================================================  ==================================================

5 Not done
==========

The design and the draw were left as they are. The prover of the check ran
out of time on these mutants without an answer, and a longer time-out
(patience 3, in an earlier run) settled none of them. The scratch runs that
measured the reachable states used copies of the RTL with monitors inside and
are not kept. Coverage of the unchanged bench was measured again in the same
session: 99.27% of lines (1,224 of 1,233) and 97.59% of branches (527 of
540).

The commit sweep of 4.3 was not kept in the bench, because its only
difference lies where the interface leaves the outcome free. No extreme-value
case was added for survivor 21, since the windows run already sits one step
below the bound. The scratch copies of the RTL, the trace bench and the probes
of the second attempt are not kept either. Coverage was not measured again for
the new bench in this attempt (signoff-6 later gave the same figures, Worst
paths, Section 4), and the control survivors were not worked on.
