.. ---------------------------------------------------------------------------
.. scan_enable_and_vt.rst  Clock gate test enables and flop threshold voltage
.. ---------------------------------------------------------------------------

=============================================
Clock gate test enables and flop Vt
=============================================

1 Runs
======

The placed design of the third synthesis (92,522 cells at four lanes, First
synthesis at full size, Section 5) was read again with the floorplan and
scan check, and then taken through the floorplan, scan swap and placement
stages once more with the fixes below, on four threads (place-4 in the run
table). Both placements use the same netlist, so the figures differ only by
the fixes. Timing is setup at the slow corner with ideal
clocks, 5% OCV and the clock uncertainty, on wires estimated from the
placement.

2 Findings and fixes
====================

2.1 Test enables of the clock gates
-----------------------------------

Synthesis infers 2,099 fine clock gates (ICGx1) and ties their test enable
(SE) to one low tie cell, which also holds some constant registers. Only
the nine coarse gates of the units had SE on ``scan_en``. In shift mode the
registers behind a closed fine gate therefore see no clock, and cannot
shift. Placement repair then copied the tie cell for every load, which added
2,331 tie cells to the block.

The scan swap stage now finds every instance of an ICG master and moves its
SE pin to ``scan_en``, and removes any tie cell that is left without a
load. At both lane counts the remaining tie still holds constant registers,
so none was dead after the swap. Placement repair then made 232 copies of
it instead of 2,331.

2.2 Shift enable tree
---------------------

The shift enable reached 20,255 scan flops through buffers that design
repair had chained by fanout, 19 levels deep, with up to 67 loads a buffer.
After the stitching, the placement stage now builds its own tree by
location. The loads are halved across the longer side of their spread until
each group holds at most 64, and a BUFx12f stands at the centre of each
group. Above the leaves each buffer drives at most eight others, so the
port drives one buffer. Repair leaves the tree alone (dont_touch), since the
enable is constant in the functional constraints.

A first tree with 64 loads on every level left up to 1,064 ps of slew at
the leaf buffers' inputs, which lie far apart, against the library limit of
320 ps. With eight loads above the leaves the worst slew on the tree is
55.7 ps, read in the shift constraints with the case analysis of
``scan_en`` lifted.

2.3 SLVT flops
--------------

Setup repair after placement had resized 794 scan flops into SLVT, although
flops and clock cells must be LVT. The placement stages now bar every SLVT
sequential cell (flops, clock gates and latches). Repair then used SLVT
logic instead, so the SLVT share of cells rose from 11.4% to 12.8%, well
below the limit of 28%, and the worst slack was 2 ps better.

2.4 Check
---------

The floorplan and scan check now also fails when a clock gate's SE is not
on the shift enable (through buffers or inverter pairs), when a scan flop is
off the enable tree or a tree buffer drives more than 64 loads, and when a
sequential cell is SLVT or SLVT cells exceed 28% of all cells. On the placed
DEF from before the fixes it failed as follows::

  FAIL  scan enable tree       port fanout 2, 482 nets in 19 levels, largest fanout 67, limit 64, 0 scan flops off the tree
  FAIL  clock gate enables     9 of 2108 clock gates take SE from scan_en, not u_cfg_port.clockgate$_1 (SE on net6856)
  FAIL  threshold voltage      SLVT 11.38% of 97626 cells, limit 28%, SLVT sequential cells ['SDFHx1_ASAP7_75t_SL', 'SDFHx2_ASAP7_75t_SL', 'SDFHx3_ASAP7_75t_SL']
  check_floorplan: 3 failed

After the fixes it passed::

  PASS  scan enable tree       port fanout 1, 586 nets in 4 levels, largest fanout 44, limit 64, 0 scan flops off the tree
  PASS  clock gate enables     2108 of 2108 clock gates take SE from scan_en
  PASS  threshold voltage      SLVT 12.81% of 95562 cells, limit 28%
  check_floorplan: 0 failed

3 Figures
=========

The placements before the fixes (synth-3 placed) and after them (place-4)
are compared below.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Placed cells                    97,626          95,562
Tie cells                       2,332           233
Clock gates with SE on scan_en  9 of 2,108      2,108 of 2,108
Shift enable tree levels        19              4
SLVT scan flops                 794             0
SLVT share of cells             11.38%          12.81%
Utilization                     61.71%          61.65%
Worst setup slack (ps)          +11.9           +13.9
Total negative slack (ps)       0               0
Global route overflow           0               0
Flops behind a clock gate       not counted     99.02%
==============================  ==============  ==============

4 Not checked
=============

A scan shift simulation through the chains has not been run, so the open
fine gates in shift are shown by the netlist's connections alone. Hold in
shift mode and the enable tree's timing after the clock tree were not
checked.
