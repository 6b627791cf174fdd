.. ---------------------------------------------------------------------------
.. layout_outline.rst  Outline, macro row and grid of the first placements
.. ---------------------------------------------------------------------------

=====================================
Layout outline and macro row
=====================================

1 Runs
======

Before the first synthesis, the floorplan, scan and placement stages were run
on a development netlist with the ports of the block, the sixteen macros
under their final instance names and 66,253 cells (11,884 flops, 9,504 um2
of cells). Nothing of that netlist is kept. The runs fixed how the outline is
derived, where the macros stand and how the core is aligned, and the first
synthesized netlist then confirmed them (First placement, Section 2). The
run after the fixes is place-dev in the run table.

2 Findings and fixes
====================

2.1 Core aspect
---------------

The outline was first derived as a 2:1 die with a core margin of 2.16 um.
The core then came out at 332.64 x 164.16 um, a ratio of 2.026, outside the
band of 1.98 to 2.02 that the sign-off configuration holds the core to. The
margin is now 1.08 um (four rows, twenty sites), so the die stays exactly
2:1 and the core ratio is 2 plus 2.16 um over the core height, about 2.013.

2.2 Outline steps
-----------------

The macro row is flush with the north core edge, and the macros' M4 pins
must lie on M4 tracks. With the platform's tracks that held only for core
heights in steps of 2.16 um, about 2.6% of core area a step, which moved
utilization by up to 1.6 points. The floorplan now lays the M4 tracks in step
with the macro pins instead, so the core height moves in single rows
(0.27 um, 0.3% of area).

2.3 Ends of the macro row
-------------------------

With the macro row centred and channels of 7.5 um, strips of 1.8 um were
left between the end macros and the core edges, whose rows could hold
nothing useful. The end macros now stand flush with the west and east core
edges, and the width left over widens the eight channels equally.

2.4 Taps in the channels
------------------------

The stock tap command keeps the channel rows, because its end caps are the
platform's tap cell, so every channel row has a tap at each end. The
floorplan's own pass, which taps every row stretch the stock command leaves
bare, added none in any run.

3 Figures
=========

The development runs before and after the fixes are compared below.

=============================  ======================  ======================
Figure                         First run               After the fixes
=============================  ======================  ======================
Die (um)                       336.96 x 168.48         332.64 x 166.32
Core (um)                      332.64 x 164.16         330.48 x 164.16
Core ratio                     2.026                   2.013
Channel width (um)             8.12                    7.85
Utilization, placed            61.4%                   61.7%
Global route overflow          0                       0
=============================  ======================  ======================

4 Report lines
==============

The congestion report of the global route after the fixes gave the
following total::

  Total          7587181       1023201           13.49%             0 /  0 /  0

The router put its tightest area at (149.3, 153.9) to (151.6, 156.2) um, at
119% of what detailed routing can fill, and 3.3% of the die above 100%.

5 Not checked
=============

Timing of these runs says nothing of the block, because the development
netlist's logic was not pipelined for the clock. The power grid was checked
for connection only, and its IR drop was not computed.
