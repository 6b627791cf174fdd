.. ---------------------------------------------------------------------------
.. flow_in_make.rst  Whole layout flow in make, macro row and power grid
.. ---------------------------------------------------------------------------

===================
Layout flow in make
===================

1 Runs
======

The clock tree, repair, global route, detailed route, ECO and finishing
stages now run in make behind placement, each with a content stamp, so
``make flow`` goes from the synthesized netlist to the final database, DEF
and GDS. Two runs are recorded. Route-5 took the netlist of synth-4 through
every stage on four threads in a build folder of its own, to try the stage
scripts and the new grid. Route-6 is the make flow from synthesis at two
lanes on eight threads, after the output FIFO's room count took the ready
input a cycle later (synth-5, place-7 and route-6 in the run table).

Timing below is the layout tool's, with 5% OCV, the macro's derate and the
clock uncertainty, on estimated wires up to the repair stage, on global
routes at the global route stage and on extracted wires from the detailed
route on. Setup is the worst over both modes at the slow corner and hold the
worst at the fast corner.

2 Findings and fixes
====================

2.1 Macro row spacing
---------------------

Neighbouring macro pairs stood 0.020 um apart, and the router's checker
found 3,073 M4 spacing markers between the supply pins of one macro and the
obstruction of the next. The supply pins lie 0.048 um inside the macro's
edge and are wide metal, which needs 0.072 um of spacing, so the pairs must
stand at least 0.024 um apart. The floorplan now adds that gap before it
rounds the pair pitch up to the placement grid, which gives 0.074 um. The
channels narrowed from 9.578 um to 9.524 um, and the outline, which is
derived from the netlist alone, did not change. Both runs ended with no
marker from the router or its checker.

2.2 Power grid
--------------

The routed block of route-4 dropped 5.70% on VDD in the flow's own analysis,
against the limit of 3%. The grid was fed over its M9 pins, which run along
every M9 strap as the chip's straps will feed it, so the drop lay below M9.
Variants of the grid were laid on that routed database and analysed at the
sheet and cut resistances that sign-off takes for the kit, with 1.5 mW per
macro and the layout tool's default activity (222 mW in all). The table
below lists them. Widths and pitches are in um, the pitch being that of one
net's straps.

==========  ===========  ===========  ===========  ===========  =========
Variant     M5           M6           M7           M8 and M9    VDD drop
==========  ===========  ===========  ===========  ===========  =========
route-4     0.120, 2.16  0.288, 5.4   0.544, 10.8  1.6, 21.6    5.33%
a           0.120, 2.16  0.288, 5.4   0.544, 10.8  1.6, 10.8    3.72%
b           0.120, 2.16  0.288, 5.4   0.544, 10.8  1.6, 5.4     3.33%
c           0.120, 2.16  0.288, 5.4   0.544, 5.4   1.6, 5.4     2.75%
d           0.120, 2.16  0.288, 2.7   0.544, 5.4   1.6, 5.4     2.58%
e           0.120, 1.08  0.288, 5.4   0.544, 5.4   1.6, 5.4     1.60%
f           0.120, 1.08  0.288, 5.4   0.544, 10.8  1.6, 5.4     2.13%
g           0.216, 2.16  0.288, 5.4   0.544, 5.4   1.6, 5.4     1.95%
h           0.216, 2.16  0.288, 5.4   0.544, 10.8  1.6, 5.4     2.48%
==========  ===========  ===========  ===========  ===========  =========

The worst cells sat in the correlator lanes, and most of the drop came from
the 21.6 um between M8 straps, along which M7 carried the current, and from
the M2 to M5 via stacks. M8 and M9 carry no signals, so their straps were
brought to 5.4 um first. At global route M5 and M7 had the most free tracks
(9% and 14% used) and M6 the fewest (29%, with the overflow at the channel
tops), so M7 went to 5.4 um and the M5 straps to 0.216 um, which puts more
cuts into each stack, and M6 kept its straps. That is variant g. Halving the
M5 pitch instead (variant e) gave 1.60% but takes about a third of M5.

On route-6 the flow's own analysis gives 1.96% on VDD and 1.89% on VSS with
default activity, the placed estimate 0.88% and 0.83%. At the kit's
resistances route-5 read 1.82% on VDD and 2.34% on VSS. The figure of
sign-off itself, at the activity of the workload, is given in First whole
sign-off run, Section 4.

2.3 Shift enable tree names
---------------------------

The first sign-off attempt on route-6 could not read the final netlist: each
buffer of the shift enable tree had the name of the net it drives, and a
Verilog module keeps nets and instances in one name space (585 pairs). The
buffers now take a name of their own, and route-6 was run again from the
floorplan with the same figures.

2.4 Stage settings and the final gate
-------------------------------------

The tuning values of the new stages (tree buffers and aims, the macro clock
levels, the delay cells and hold margins, the layer adjustments, the late
clock step, the ECO rounds and the fill cells) stand in the settings by
stage with their reasons. The kit's delay cells are let in for hold repair
alone and barred again after it. The finishing stage lists every miss (an
illegal macro or placement, a loose supply pin or a grid in pieces, a net
without wires or a wiring fault, a router marker by rule and layer, negative
slack by mode and corner) and stops unless the pending list of sign-off names
it. With a pending list that lacked the M4 spacing markers and a hold miss it
stopped on both::

  GATE STOPPED: 2 misses not listed as pending: routing:rules/Metal_Spacing/M4
  (3073 markers); slack:hold/func/FF (-1.0 ps)

2.5 Port buffers
----------------

The whole sign-off run on route-6 (signoff-1) found 52 ports that meet logic
with no buffer between, the register port among them. The placement stage
now puts a buffer on every port that switches before the timing-driven
placement, which added 204 input and 196 output buffers. Route-7 is the make
flow run again with that change, from the same netlist. Its setup fell from
+41.1 ps to +17.7 ps and its hold rose to +6.2 ps. The electrical and slack
checks of sign-off passed on it (13 of 13 and 36 of 36 items in signoff-2,
First whole sign-off run, Section 4). Its final netlist was proved equal to
the RTL as well, and the early sign-off of its placed DEF passed (lock, taps,
exceptions, constrained and sdc).

3 Figures
=========

The stage figures of route-6 are given below. The clock tree row is timed
with the port budgets on the tree, before any repair. Cells count standard
cells without taps and fill. Area counts cells, taps and macros as the
layout reports them. Overflow counts the tracks over the kept capacity of
the global route, all within free tracks. Wall times are those of the first
route-6 run, on eight threads.

==============  ========  ========  ========  ========  ======  ========  =========  ======
Stage           WNS ps    TNS ps    Hold ps   Overflow  DRC     Cells     Area um2   Wall s
==============  ========  ========  ========  ========  ======  ========  =========  ======
Placement       +31.6     0                   0                 79,841    36,504     52
Clock tree      +10.4     0         -307.4                                37,364     28
Repair          +20.2     0         +1.9                        91,805    38,059     72
Global route    +38.6     0         +0.1      220                         38,080     52
Detailed route  +41.1     0         -1.0                0                 38,080     41
ECO             +41.1     0         +3.8                0                 38,308     55
Finish          +41.1     0         +4.7                0       95,777    38,308     29
==============  ========  ========  ========  ========  ======  ========  =========  ======

Synthesis gave 76,809 cells, 18,950 of them registers, 10.4% SLVT, with
12 ps to spare by its estimate. Placement reached 61.90% utilization at the
same outline (346.68 x 173.34 um), 11.75% SLVT, and 98.96% of the flops
behind a clock gate. The final block has 12,561 delay cells and 15.4% SLVT
cells, and its worst clock pin slew at the slow corner is 44.1 ps.

The three routed runs are compared below.

=====================================  ===========  ===========  ===========
Figure                                 route-5      route-6      route-7
=====================================  ===========  ===========  ===========
Netlist                                synth-4      synth-5      synth-5
Port buffers                           no           no           yes
Threads                                4            8            8
Setup at the slow corner (ps)          +2.0         +41.1        +17.7
Hold at the fast corner (ps)           +5.6         +4.7         +6.2
Router markers (checker)               0            0            0
Global route overflow                  203          220          185
Cells                                  95,374       95,777       95,647
Delay cells (HB)                                    12,561       12,190
SLVT share of cells                                 15.4%        11.3%
Static IR drop VDD, VSS (flow)         1.91, 2.42%  1.96, 1.89%  1.66, 1.85%
Flow wall time after synthesis (s)     741          338          625
=====================================  ===========  ===========  ===========

The wall time of route-7 includes a detailed route of 284 s on a machine
busy with other runs; the same stage took 41 s in route-6.

The final netlist of route-6 was proved equal to the RTL with ``make
equivalence`` in 74 s on four threads, with scan held off and the taps,
fill and decaps left out. The checker ended with exit 0, having compared the
16 macros at their pins alone.

4 Not checked
=============

The IR figures of this record take default activity. The kit has no
antenna rules, so the antenna check found nothing. Clock slew was measured
at the slow corner only.
