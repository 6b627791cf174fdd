.. ---------------------------------------------------------------------------
.. layout_first_placement.rst  First placement of the synthesized netlist
.. ---------------------------------------------------------------------------

=====================================
First placement
=====================================

1 Runs
======

The first synthesized netlist (synth-2, with 91,807 cells, 20,255 flops and
14,021 um2 of cells) was taken through the floorplan, scan swap and placement
stages three times (place-1 to place-3), with four threads, the functional
constraints and both corners loaded. Timing below is setup at the slow corner
with ideal clocks, 5% OCV, the macro's derate and the clock uncertainty, on
wires estimated from the placement.

2 Findings and fixes
====================

2.1 Outline
-----------

The outline is derived from the netlist's cell area times a placement
growth, plus the area that the scan swap adds (1,477 um2) and the taps. The
growth of 1.044 measured on the development netlist gave 61.43% placed
utilization. The first netlist measured 1.032 ((15,951 - 1,477) / 14,021),
and with that figure the core shrank by 0.6% and placed at 61.82%. The
macro row needs 327.87 um at the least channel of 7.5 um, so the core width
of 354.78 um widens each channel to 10.87 um.

2.2 Setup after placement
-------------------------

Place-1 met the placed target (worst slack -13.5 ps against -37 ps).
Place-2, on a core 0.6% smaller, missed it at -57.9 ps. Its worst paths
start at scan flops of the smallest size driving long nets, such as::

  u_combiner.g_lane[3].u_lane.input_sin[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      fanout 4, 14.6 fF, slew 187.4 ps, delay 132.5 ps
  ...
  -57.9   slack (VIOLATED)

Design-rule repair leaves such a flop alone, because its slew is within the
limit, and the timing-driven placer sizes only cells that it buffers. A
setup repair with pins and logic kept (repair_timing -setup -skip_pin_swap)
now follows the design-rule repair. It took 37 s, resized 6,221 cells (4,108
of them by threshold voltage), left the cell area within 8 um2, and kept the
SLVT share at 10.2%. The remaining misses are crossings bounded by the
register port's 740.7 ps maximum delay and paths from m_axis_tready through
the output FIFO's room count.

2.3 Scan
--------

Every one of the 20,255 flops took its SDFH twin of the same drive and
threshold voltage. The 151 flops of cfg_clk form chain 15, and the core
flops form chains 0 to 14 of 1,340 or 1,341 flops, each a stripe of the core
from west to east, up its west half and down its east half. Three chains
would have ended on a flop that samples a port or the other clock directly,
and their last flops were exchanged. The scan enable port drives two
buffers.

2.4 Supply connections
----------------------

An IR drop estimate of place-3 warned that the 20,255 swapped flops drew no
current. The swap makes new instances after the global connection of the
floorplan, so their supply pins were on no net. The scan swap now runs the
global connection after the swap, and placement runs it again after its
repairs. A fourth run, which is not in the run table, gave the same placement
with every cell on VDD and VSS. Its static IR drop at the slow corner, with
each macro at 1.5 mW, default activity elsewhere (101 mW in all) and the grid
fed over its M9 pins, is 1.93% on VDD and 1.45% on VSS, against the limit of
3%.

3 Figures
=========

The three runs are compared below. Area counts cells, taps and macros.

==============================  ================  ================  ================
Figure                          place-1           place-2           place-3
==============================  ================  ================  ================
Placement growth                1.044             1.032             1.032
Setup repair after placement    no                no                yes
Die (um)                        358.02 x 179.01   356.94 x 178.47   356.94 x 178.47
Core (um)                       355.86 x 176.85   354.78 x 176.31   354.78 x 176.31
Channel width (um)              10.98             10.87             10.87
Utilization                     61.43%            61.81%            61.82%
Area (um2)                      38,659            38,662            38,670
Worst setup slack (ps)          -13.5             -57.9             -3.0
Total negative slack (ps)       -46.2             -954.8            -3.6
Global route overflow           0                 0                 0
Die above 100% of capacity      4.8%              4.2%              4.7%
SLVT share of cells             not counted       not counted       10.2%
==============================  ================  ================  ================

4 Report lines
==============

The congestion report of the global route of place-3 gave the following
lines::

  M4             1331176        295263           22.18%             0 /  0 /  0
  M6             1456403        286130           19.65%             0 /  0 /  0
  Total          9092329       1300302           14.30%             0 /  0 /  0

The router put its tightest area at (148.2, 169.9) to (150.5, 172.1) um, at
119% of what detailed routing can fill, with 4.7% of the die above 100%. The
tightest areas lie at the upper ends of the channels, where the macro input
registers crowd around the address, enable and clock pins.

The floorplan and scan check of place-3, and of a copy of its DEF with
antenna 0 turned upright, reported the following::

  PASS  macros                 16 in antenna order, facing pairs, channels of 10.874 um, flush north
  PASS  scan chains            16 chains, 20255 flops, lengths 151..1341
  check_floorplan: 0 failed

  FAIL  macros                 antenna 0 is N, expected FN
  check_floorplan: 1 failed

5 Not checked
=============

The early sign-off run on the placed DEF could not start, because the
design description that it reads did not exist yet. Hold, clock tree and
routing were not run, and the IR drop rests on default activity rather than
the workload.
