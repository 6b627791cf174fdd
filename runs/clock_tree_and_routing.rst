.. ---------------------------------------------------------------------------
.. clock_tree_and_routing.rst  Clock tree, repair and routing of the placed block
.. ---------------------------------------------------------------------------

=====================================
Clock tree and routing
=====================================

1 Runs
======

The clock tree, post-tree repair, global route, detailed route, ECO and
finishing stages were run by hand on placed databases, with the stage
contract of the make flow. The first run (route-1) took the four-lane
placement of synth-3 through detailed routing and finishing, before the
ECO stage existed. Runs route-2 to route-4 took the two-lane placement of
place-6 through every stage. Every stage ran on four threads, and detailed
routing alone on eight.

Both corners (SS and FF) and both modes (func and shift) were loaded in every
stage after the tree, so that the repairs saw the hold checks of the scan
chains too. Timing below is from the layout tool, with 5% OCV, the macro's
derate and the clock uncertainty. It rests on placement estimates up to the
repair stage, on global routes at the global route stage, and on extracted
wires from the detailed route on. Hold is the worst over both modes at the fast
corner.

2 Findings and fixes
====================

2.1 Macro clocks
----------------

The tree builder puts macros on a tree of their own, so the sixteen macro
clock pins are taken off their net before the tree is built and joined to
it afterwards. Three ways of joining them were tried on the four-lane
placement.

The table below gives the arrival of the macro clocks at the slow corner
against the mean arrival at the registers (late against mean, so about
15 ps of derate is included).

======================================================  ==================  ===================
Joined to                                               Macro clocks (ps)   Worst clock slew
======================================================  ==================  ===================
Leaf of the nearest register of each macro's wrapper    +46 to +57          64.6 ps
Leaf nearest the pin, directly                          up to +95           172 ps
Own buffer, one level above the nearest leaf            +42 to +54          49.7 ps
Own buffer, two levels above                            +18 to +33          49.7 ps
Own buffer, four levels above                           -2 to -50           49.7 ps
======================================================  ==================  ===================

The input registers of the end macros were placed in the middle channels, up
to 100 um from their macros, so the leaf of the register of a macro lies
far from it. The stage now gives each macro a buffer beside its clock pin, fed
four levels above the leaf nearest the pin. The macros are then clocked 3
to 50 ps ahead of the registers' mean at four lanes and 28 to 68 ps ahead
at two lanes, which covers most of the 50 ps of hold that
the macro inputs need. At two levels 2,100 macro input pins missed hold at
the fast corner by up to 39 ps. At four levels 134 missed, by 175 ps in all.

2.2 Hold padding
----------------

Before the first hold repair of the four-lane run, the ends that missed hold
at the fast corner were the following.

=========================================  =========  ================
Ends                                       Count      Padding needed
=========================================  =========  ================
Configuration domain, all inputs           274        75.6 ns
Configuration outputs and scan ports       34         8.6 ns
Scan inputs of the core chains             1,554      10.3 ns
Other data inputs of the core              524        13.1 ns
Macro inputs                               134        0.2 ns
=========================================  =========  ================

The configuration domain carries 300 ps of hold uncertainty (the locked
limit for cfg_clk), so each of its ends needs about 290 ps of delay. With
buffers alone and a margin of 10 ps, the repair stopped at its buffer limit
after 21,698 buffers with -193 ps left (that run had the macros clocked two
levels above their leaves). The kit's delay cells (HB1xp67 to
HB4xp67), which the settings bar with the other small cells, were then let
in for hold repair alone. The hold margin then set the number of buffers, as
listed below.

=====================  ==============  ==============
Hold margin (ps)       Hold buffers    Cells after
=====================  ==============  ==============
10                     13,984          114,789
6                      8,752           109,557
5                      8,437           109,242
3                      8,264           109,069
=====================  ==============  ==============

The repair stage keeps 5 ps. At global route the repair also pads ends that
meet hold narrowly, for coupling the sign-off timing does not count: a margin
of 5 ps added 4,009 buffers to move 112 ends from +0.2 ps, and a margin of 0
still added 3,891. That stage now repairs misses alone (a margin just under
0), and the ECO stage keeps 3 ps on extracted wires. The ECO margin was
later raised to 8 ps (Sign-off at the fixed outline, Section 3).

2.3 Global route
----------------

With layer adjustments of 0.50 on M2, 0.35 on M3 and 0.25 above, the first
routes overflowed 69,795 tracks, and nine rounds left 318 tracks over the
kept capacity. With 0.35, 0.30 and 0.25 on the two-lane block the first
routes overflowed 49,334 tracks, and six rounds left 108 to 145 tracks over
the kept capacity, all within free tracks, at the upper ends of the
channels. Detailed routing then closed in 38 to 50 s.

2.4 Output stream room count
----------------------------

The worst path after repair runs from m_axis_tready through the full adders
of the output FIFO's room count into u_output.fifo_free. Its port budget
counts from the mean clock arrival, and fifo_free sits on an early leaf::

  300.0  626.0 v input external delay
   10.7  636.7 v m_axis_tready (in)
   ...
   25.4  974.6 ^ u_output._09494_/Y (AO221x1_ASAP7_75t_SL)
  277.0 1017.7   clock network delay (propagated)
                  -3.8   slack (VIOLATED)

Three rounds of repair on extracted wires left it at -3.8 ps. The ECO stage
now gives a register that misses setup from an input port, and has 60 ps of
room on its own outputs, a clock one buffer later. In route-2 that moved
fifo_free[4] and fifo_free[5] (113 and 133 ps of room) behind one BUFx4, and
setup went from -4.9 to +7.9 ps, with hold met after one more round.

2.5 Macro row spacing
---------------------

The router ends with 7 violations, and its checker, which reads the macros
and the grid as sign-off does, with 3,073. All are M4 spacing at the seven
places where two macro pairs meet: the pairs stand 0.020 um apart, and M4
needs 0.024 um. 3,066 markers lie between the supply pins of one macro and
the obstruction of the next, and 7 between the two obstructions::

  violation type: Metal Spacing
    srcs: net:VSS inst:u_tile_memory.g_sram\[2\].u_sram.u_macro
    bbox = (45.4000, 93.6600) - (45.4680, 93.7560) on Layer M4

The gap is set by the macro placement of the floorplan stage, which the
routing stages leave as it is. It was not fixed in these runs, and the next
runs widened it (Layout flow in make, Section 2.1).

2.6 Fill
--------

The first finishing run stopped on a gap beside SLVT cells, because fill
found no SLVT filler cell. Fill now takes the decap and filler
cells of both threshold voltages.

2.7 Clock slew
--------------

With a slew aim of 60 ps, the routed four-lane block had 69.1 ps at the slow
corner on a configuration clock pin. The aim is now 50 ps, and the routed
two-lane block has 45.3 ps. The tree's latency grew from 325-341 ps to
341-355 ps.

3 Figures
=========

The stage figures of route-4, the two-lane run with the committed scripts,
are given below. Cells count standard cells without taps and fill. Area
counts cells and macros, as the layout reports it. Overflow counts the
tracks over the kept capacity of the global route, all within free tracks.

==============  ========  ========  ========  ========  ==========  ========  =========  ==========
Stage           WNS ps    TNS ps    Hold ps   Overflow  DRC         Cells     Area um2   Wall s
==============  ========  ========  ========  ========  ==========  ========  =========  ==========
Placement       -6.9      -39                 0                     79,476    36,425
Clock tree      -53.9     -1,578    -307                                      37,303     31
Repair          -59.9     -220      +5.1                            91,911    38,076     160
Global route    -41.7     -212      +0.2      124                             38,035     148
Detailed route  -19.8     -64       -8.6                7 / 3,073             38,035     52 (8 thr.)
ECO             +2.3      0         +7.1                3,073                 38,263     116
Finish          +2.1      0         +7.1                3,073       95,848    38,263     36
==============  ========  ========  ========  ========  ==========  ========  =========  ==========

The placement figures are those of place-6, with ideal clocks. The clock
tree row is timed with the port budgets on the tree, before any repair, and
route-4 shares its clock tree and repair stages with route-3. The DRC column
gives the router's count and the checker's.

The final runs are compared below.

=====================================  ===========  ===========  ===========  ===========
Figure                                 route-1      route-2      route-3      route-4
=====================================  ===========  ===========  ===========  ===========
Lanes                                  4            2            2            2
Clock slew aim (ps)                    60           60           50           50
Hold margin at global route (ps)       5            5            5            just under 0
Setup at the slow corner (ps)          +8.8         +7.8         +0.6         +2.1
Hold at the fast corner (ps)           -1.0         +6.2         +7.5         +7.1
Worst clock pin slew, slow (ps)        69.1         58.5         45.3         45.3
Cells                                  113,519      97,652       98,511       95,848
Delay cells (HB)                       12,710       15,099       15,623       12,955
SLVT share of cells                    16.4 %       17.7 %       12.0 %       12.4 %
Static IR drop VDD, default activity   6.11 %       6.27 %       5.69 %       5.70 %
Router markers (checker)               3,073        3,073        3,073        3,073
=====================================  ===========  ===========  ===========  ===========

Route-1 had no ECO stage. Route-2 ran it without the late clock step first
(-3.8 ps), then with it.

4 Not checked
=============

Sign-off was not run on these layouts. The IR drop above takes the layout
tool's default activity with propagated clocks and is over the 3% limit on
every run; the placed estimate without a tree was 1.93%. Its figure for the
limit must come from the workload's activity. Clock slew was measured at
the slow corner only, since the typical corner is not loaded in the flow.
The kit has no antenna rules, so the antenna check found nothing. The macro
has no layout in the kit, so it stays an empty cell in the GDS. The routed
netlist was not proved equal to the RTL, and the DRC and LVS decks were not
run.
