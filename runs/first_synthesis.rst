..
   ---------------------------------------------------------------------------
   first_synthesis.rst  First synthesis of the whole block at full size
   ---------------------------------------------------------------------------

================================
First synthesis at full size
================================

1 Runs
======

Two runs (synth-1 and synth-2) synthesized every unit of the block at four
lanes, with the functional constraints at 740.7 ps and the slow corner. Both
read the RTL before its first complete commit, so the units were still
changing between them. Run synth-2 read the later state. The timing figures
are estimates of the synthesis tool, which places nothing, and the macros
have a typical view only.

The first attempt stopped before building anything, because the store of the
output FIFO (4,640 bits) was over the memory limit of the synthesis script
(4,096 bits). The FIFO of 32 words of 145 bits is meant to be flops, so the
limit was raised to 8,192 bits. The next run completed. Synthesis of synth-2
reported 91,807 cells, 20,255 of them registers, and an area of 36,036 um2,
with the 741 ps clock met by 11 ps on its own estimate of the wires. It
inferred 2,087 clock gates for 13,900 register bits.

2 Cells by unit
===============

The cells of each unit are compared below with the sizing estimate of the
plan. The last row groups the output, ingest, registers, configuration
port, reset, sequencer and the coarse clock gates.

============================== ========= ========= =========
Unit                           Plan      synth-1   synth-2
============================== ========= ========= =========
Correlator (4 lanes)           20,000    19,854    19,535
Combiner (4 lanes)             16,000    16,817    17,224
Smoother                       12,000    16,293    15,273
Tracker                        10,000    14,205    13,224
Tile memory and read chain     8,000     14,027    14,128
Output, ingest and the rest    9,000     12,425    12,423
Total                          75,000    93,621    91,807
============================== ========= ========= =========

The output FIFO alone takes about 8,800 cells, and the tile memory's
registered request bus and read chains 14,100. The standard cells of synth-2
cover 14,021 um2, or 0.153 um2 a cell, against the 0.12 um2 that the plan
assumed for placed cells.

3 Threshold voltage mix
=======================

With the stock leakage price, a trial on the correlator alone put 44.6% of
its cells in SLVT. At a price of 0.15 the share fell to 21.2% with the clock
still met by the estimate, and at 0.4 to 8.3% for 4.5% more cells. The script
uses 0.15. The whole block then came to 15.2% SLVT in synth-1 and 10.9% in
synth-2, below the limit of 28% of cells.

4 Lane count
============

A trial at LANES = 2 on the RTL of synth-2, which is built but not tested at
that value, gave 72,841 cells (correlator 11,333, combiner 8,769, tile memory
11,941). The placed count adds the clock tree, hold buffers and repair to the
synthesized count. The lane count that comes nearest the 85,000 placed cells
of the specification therefore depends on that growth, which the placement
of synth-3 measured (Section 5).

5 Placement of synth-3
======================

A third synthesis (92,522 cells, 12.0% SLVT, +12 ps by the estimate) went
through the floorplan, scan swap and placement stages. The layout reports
below were read after placement and repair, before the clock tree.

.. code-block:: text

   placed cells                      97626
   utilization                       61.71 %
   SLVT share of cells               11.38 %
   worst slack max 11.9
   tns max 0.0

Placement added 5,104 cells (5.5%) to the synthesized count, before the clock
tree and hold repair. The placed netlist, with its scan chains stitched, was
proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs left
out. Timing repair had resized some scan flops into SLVT, which the equivalence
job then had to read. Placement later barred SLVT flops
(Clock gate test enables and flop Vt, Section 2.3).

6 Checks run
============

The early sign-off of synth-1's netlist, and of the first placed DEF, passed
the constraint checks (lock, sdc, constrained, exceptions) in both modes,
and the tap rule on the DEF. The equivalence checker proved synth-2's
netlist equal to the RTL, with the macros compared at their pins and scan
held off. Clock tree, routing and sign-off timing were not run.
