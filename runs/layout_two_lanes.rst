.. ---------------------------------------------------------------------------
.. layout_two_lanes.rst  Synthesis and placement of the block at two lanes
.. ---------------------------------------------------------------------------

=====================================
Placement at two lanes
=====================================

1 Runs
======

The block is built at LANES = 2 from this run on. At four lanes the third
synthesis placed 97,626 cells (First synthesis at full size, Section 5). A
later trial at two lanes had synthesized 75,651 cells, and no record keeps
that trial (the first one gave 72,841, First synthesis at full size,
Section 4). Two lanes therefore come nearest the estimate of 85,000 placed
cells in the specification. The top now defaults to two lanes, and the block
was synthesized again and taken through the floorplan, scan swap and
placement stages with make, on eight threads (synth-4 and place-5 in the run
table). Timing below is setup at the slow corner with ideal clocks, the
scan flops and clock gates in place, 5% OCV and the clock uncertainty, on
wires estimated from the placement.

2 Synthesis
===========

Synthesis gave 76,312 cells, 18,955 of them registers, and 9.8% SLVT, with
an area of 33,985 um2 and the 741 ps clock met by 4 ps on its own wire
estimate. The correlator fell from 19,809 cells at four lanes to 12,082, and
the combiner from 17,596 to 9,482. The other units changed by at most 231
cells (the smoother).

3 Outline
=========

In this run the floorplan stage derived the outline from the netlist alone,
and no other file held its figures. It takes the cell area times the
placement growth, adds the area of the scan swap and of the taps, adds the
macros, and divides by 62%. The core height follows from that area at a 2:1
die, rounded up to whole rows. The growth setting of 1.032 was measured at
four lanes, and this run measured 1.031 ((13,727.4 - 1,381.8) / 11,970.0
um2), so it stands. The report of the stage is quoted below. The outline was
later fixed at RTL freeze (dmrs_jce Block Specification, Section 10.1).

.. code-block:: text

   synthesized cell area           11970.0 um2
   placement growth                  1.032
   scan swap growth                 1381.8 um2
   tap area estimate                 295.8 um2
   macro area                      22471.7 um2
   die                           346.68 x  173.34 um
   core                          344.52 x  171.18 um
   core aspect                      2.0126

The macro row needs 327.87 um, so the core of 344.52 um still holds it, and
the eight channels come to 9.578 um each (10.928 um at four lanes).

4 Timing
========

Placement and repair left twelve endpoints below zero, with a worst slack of
-6.9 ps against the placed target of -37 ps (5% of the period). The worst
paths are listed below with the logic that limits them.

================================================================ ======== ==========================================
Path                                                             Slack    Limit
================================================================ ======== ==========================================
u_smoother active_c1[2] to product_inner[7][23]                  -6.9 ps  coefficient fanout into the multiplier
m_axis_tready to u_output fifo_free[4], fifo_free[5]             -6.8 ps  FIFO room count after the port's 300 ps
u_correlator g_lane[1] history[3][22] to product_ii[27], [28]    -4.4 ps  16 x 16 product in one cycle
u_tracker u_multiplier to low_product[30], [25], [22], [28]      -3.6 ps  shared multiplier's low half
================================================================ ======== ==========================================

The FIFO room count is the only miss that starts at a port. The pop that
``m_axis_tready`` decides runs through an adder of the count (about 380 ps
of logic after the port) into ``fifo_free``, so the fix lies in the RTL (a
count that takes the pop one cycle later, or both sums computed ahead and
selected by the ready). The count took the pop a cycle later from synth-5
on (Layout flow in make, Section 1).

A second setup repair after legalization, limited to the cells of failing
paths, was tried on the same database (place-6). It resized two cells and left
the worst slack at -6.9 ps and the total at -39.2 ps. The repair reported that
at this slack 1% of the period costs 2.8% of the area, so the step was not
kept.

5 Congestion
============

Global routing of the placed design ended without overflow. Its first
routes had 21,187 tracks of overflow, which the extra iterations removed.
The estimated congestion (RUDY) is low over the datapath band. The tightest
spots lie at the upper ends of the channels, where the address, enable and
clock pins of each macro meet its input registers, as at four lanes. The
congestion report gave the following lines.

.. code-block:: text

   M4             1206695        261657           21.68%             0 /  0 /  0
   M6             1369460        255970           18.69%             0 /  0 /  0
   Total          8448564       1159632           13.73%             0 /  0 /  0

The router put its tightest area at (199.5, 171.0) to (201.8, 173.3) um, at
119% of what detailed routing can fill, with 4.1% of the die above 100%.

6 Figures
=========

The figures of the placed design (place-5) are listed below.

==============================  ===================
Figure                          Value
==============================  ===================
Die (um)                        346.68 x 173.34
Core (um)                       344.52 x 171.18
Placed cells                    79,476
Utilization                     61.76%
Worst setup slack (ps)          -6.9
Total negative slack (ps)       -39.7
Global route overflow           0
SLVT share of cells             8.76%
SLVT sequential cells           0
Flops behind a clock gate       98.95% of 18,955
Scan chains                     16, lengths 151 to 1,254
Shift enable tree               512, 64, 8 and 1 buffers, worst slew 52.1 ps
Static IR drop, VDD and VSS     2.27% and 2.16%
==============================  ===================

The IR drop takes 1.5 mW per macro and default activity elsewhere. The
share of gated flops counts the flops whose clock comes from a clock gate.

7 Checks
========

The floorplan and scan check passed on the placed DEF::

  PASS  utilization            61.76% of 58975 um2, band 61..63%
  PASS  macros                 16 in antenna order, facing pairs, channels of 9.578 um, flush north
  PASS  scan chains            16 chains, 18955 flops, lengths 151..1254
  PASS  scan enable tree       port fanout 1, 586 nets in 4 levels, largest fanout 42, limit 64, 0 scan flops off the tree
  PASS  clock gate enables     2126 of 2126 clock gates take SE from scan_en
  PASS  threshold voltage      SLVT 8.76% of 79476 cells, limit 28%
  check_floorplan: 0 failed

The early sign-off of the placed DEF (constraints in both modes and the tap
rule) gave SIGNOFF PARTIAL with nothing failed::

  PASS  placement    2 of 2 items passed, 34 s
  PASS  exceptions   3 of 3 items passed, 331 s
  PASS  constrained  19 of 19 items passed, 331 s
  PASS  sdc          23 of 23 items passed, 332 s
  figures: timed_endpoints=84486 exceptions=8 excepted_endpoints=316 max_delays_ns=0.7407

A picture of the placed layout was drawn in this run. Later runs replaced it
with a picture of the routed block.

8 Not checked
=============

Clock tree, routing and sign-off timing were not run. Hold was not judged.
The hold repair of the placement stage left the register port inputs about
291 ps short, because the uncertainty of 0.3 ns on ``cfg_clk`` applies to
hold as well and their minimum input delay is 0. The placed netlist was not
proved equal to the RTL in this run.
