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

4 Not done
==========

The design and the draw were left as they are. The prover of the check ran
out of time on these mutants without an answer, and a longer time-out
(patience 3, in an earlier run) settled none of them. The scratch runs that
measured the reachable states used copies of the RTL with monitors inside and
are not kept. Coverage of the unchanged bench was measured again in the same
session: 99.27% of lines (1,224 of 1,233) and 97.59% of branches (527 of
540).
