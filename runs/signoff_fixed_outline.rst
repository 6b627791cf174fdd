.. ---------------------------------------------------------------------------
.. signoff_fixed_outline.rst  Whole sign-off runs at the fixed outline
.. ---------------------------------------------------------------------------

=====================================
Sign-off at the fixed outline
=====================================

1 Runs
======

Three whole sign-off runs were made at the fixed outline, each from a fresh
clone of its commit with 8 cores and the record option, in about 59 minutes
each. They are listed below.

=========  =========  ==========  =============================================
Run        Layout     Commit      Change from the run before
=========  =========  ==========  =============================================
signoff-3  route-8    661b990     fixed outline, same layout as route-7
signoff-4  route-10   a027f8e     channel ends at lower density in placement
signoff-5  route-11   0a633bf     hold margin of the routed ECO raised to 8 ps
=========  =========  ==========  =============================================

Every run ended as below, with only the two items of the pending list open.
The figures that signoff-5 recorded are kept in the sign-off record of the
run folder (signoff.csv).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_tile_cycles: 6255 (at most 3200)
   SIGNOFF OPEN dmrs_jce (not signed off): 26 passed; open: mutants, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The tile spacing goal still held the four-lane bound of 3,200 cycles in
these runs. It has since been restated to the two-lane bound of 6,272
cycles, which the measured 6,255 meets, and its row has left the pending
list. The whole runs of release 1.0 judged the restated goal and passed it
(Release run and rebuild from a clean checkout, Section 1).

2 Figures
=========

The main figures of the three runs are listed below. Slack is the sign-off
command's, on its own extraction with 5% OCV and the uncertainties of the
constraints. Power is at TT over the workload's full-load window. Paths
through the macros, the power and the IR drop rest on the typical-only macro
view and are estimates.

=====================================  ==============  ==============  ==============
Figure                                 signoff-3       signoff-4       signoff-5
=====================================  ==============  ==============  ==============
Setup slack, func SS (ps)              +23.3           +33.2           +33.2
Setup slack, func TT / FF (ps)         +156 / +207     +165 / +210     +164 / +210
Setup slack, shift SS (ps)             +363            +333            +333
Hold slack, FF (ps)                    +4.2            +0.04           +5.1
Hold slack, SS / TT (ps)               +23.2 / +11.6   +14.2 / +9.3    +23.8 / +14.7
Total negative slack                   0               0               0
Cells in the final layout              95,647          92,460          98,207
Cell area (um2)                        15,532          15,391          15,726
Utilization, final layout              64.82%          64.58%          65.15%
Wire length (um)                       704,032         701,429         704,919
Router markers                         0               0               0
DRC, beyond stock rule classes         0               0               0
Power at TT (mW)                       124.5           124.4           124.5
IR drop, worst rail                    0.28%           0.30%           0.30%
Register skew (ps)                     37.1            26.6            26.6
Tile spacing (cycles)                  6,255           6,255           6,255
Coverage, lines / branches             99.27 / 97.59   99.27 / 97.59   99.27 / 97.59
Mutants, all / control                 25/30, 14/20    25/30, 14/20    25/30, 14/20
=====================================  ==============  ==============  ==============

3 Hold at the fast corner
=========================

The flow read route-10's hold at FF as +3.5 ps after the routed ECO, and
sign-off read +0.04 ps on a ``cfg_clk`` path from ``cfg_addr[4]`` into the
register port, which carries 300 ps of hold uncertainty and nine delay
cells. The worst ``clk`` path read +1.7 ps. The ECO's hold margin was then
raised from 3 ps to 8 ps (route-11). The flow read +8.1 ps and sign-off
+5.1 ps (``cfg_clk``) and +8.1 ps (``clk``), with 5,744 more delay cells and
setup unchanged.

4 Own checks
============

The project's own checks ran on route-11 and all passed. Their results are
listed below.

=====================================  ==========================================
Check                                  Result (route-11)
=====================================  ==========================================
Four-state reset                       no unknown control output after reset
Scan shift                             18,950 flops on 16 chains, 149 to 1,254
                                       long, no mismatch
Floorplan and scan targets             12 of 12, utilization 61.96% placed
Gated flops                            98.96% (at least 90%)
Clock figures, SS                      register skew 29.3 ps, macro skew
                                       18.6 ps, insertion 290.6 to 373.3 ps
Clock figures, FF                      register skew 20.1 ps, macro skew
                                       11.1 ps, insertion 171.1 to 220.0 ps
Idle to full-load power                8.98% at SS, 3.24% at TT (estimate)
SLVT share of cells                    12.4% of 98,207 (final), 14.4% placed
=====================================  ==========================================

5 Continuous integration
========================

The CI script ran in a fresh clone of commit 7d5c3f2 with an empty HOME and
passed every step in 35 minutes: the tests, the sign-off of design and bench,
the mutants (open, as above), synthesis and every layout stage, the early
sign-off of the placed design, the floorplan, reset, scan shift and
gated-flop checks, and the equivalence of the last netlist (EQUIVALENT). Its
final DEF was equal byte for byte to that of route-11.

6 Not checked
=============

The delay cells of hold repair were counted by their first load in the
final netlist: 11,146 of the 14,753 pad scan inputs, so the shift paths,
not the functional ones, take most of them. No run tried to reduce them.
The register skew of the clock figures (29.3 ps at SS) and the sign-off
command's figure differ in the pins they count, and neither is a limit.
