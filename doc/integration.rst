==============================
dmrs_jce Integration Notes
==============================

1 Block
=======

``dmrs_jce`` is delivered as a hard ASAP7 macro, four instances of which sit
in the baseband. It is one flat level with a single supply (VDD, VSS) and no
power domains. The ports and their behaviour are given in the dmrs_jce
Interface Specification, and the internal design in the dmrs_jce Block
Specification. These notes give what the chip top must provide and what it
receives.

The figures come from the final layout of run route-18, from its whole
sign-off run signoff-6 and from the view check views-2 on the same
database. Each table names its run, and Section 12 lists where each figure
is read, so that a new layout can refresh them. Paths through the memory
macros rest on the typical-only ``fakeram_256x128`` timing view, so the
timing figures through them, the power and the IR drop are estimates until
a compiled memory replaces it.

2 Hand-off views
================

The views are built by ``make views`` from the final database, each view
that carries timing in a layout session of its own with one corner loaded.
The timing models are written from the functional constraints without the
port driving cell, which the model would otherwise count into every arc.
The LEF and the two Liberty files are committed in handoff/, and sign-off
holds them equal to the views that it finds built. After a new final layout
``make handoff`` copies them there. The views are listed below.

.. table:: Hand-off views

   =========  ==============================  =========  ==============================================
   View       File                            Committed  Content
   =========  ==============================  =========  ==============================================
   GDS        build/views/dmrs_jce.gds        no         Full layout, cells and macros merged
   LEF        handoff/dmrs_jce.lef            yes        Abstract: pins, supply pins on M9, obstructions
   Liberty    handoff/dmrs_jce_SS.lib,        yes        Timing models of the functional mode at SS
              handoff/dmrs_jce_FF.lib                    and FF
   Netlist    build/views/dmrs_jce.v          no         Routed netlist with scan stitched
   SPEF       build/views/dmrs_jce_SS.spef,   no         Extracted parasitics (the kit has one set of
              build/views/dmrs_jce_FF.spef               extraction rules, so the two hold equal wires)
   SDC        build/views/dmrs_jce_func.sdc,  no         Constraints of each mode, port budgets as
              build/views/dmrs_jce_shift.sdc             numbers against a register clock pin
   =========  ==============================  =========  ==============================================

The Liberty files carry the block's clock insertion in clock tree path arcs
of ``clk`` and ``cfg_clk``, which the timer counts only for propagated
clocks. The top must time the block with propagated clocks and with its own
OCV derates applied to the model as well. So timed, the models of views-2
track flat timing of the block within 16 ps at SS and 8 ps at FF (Section
7).

3 Outline and pins
==================

The outline is listed below. The origin is the south-west corner of the
die, and the sixteen memory macros stand in one row along the north edge.

.. table:: Outline (route-18)

   ======================  =========================
   Quantity                Value
   ======================  =========================
   Die                     346.68 um x 173.34 um
   Core                    344.52 um x 171.18 um
   Core margin             1.08 um on every side
   Standard cell rows      634 of 0.27 um
   ======================  =========================

Every signal pin is a 0.024 um by 0.084 um rectangle at the outline. The pin
map of the LEF of views-2, which equals the DEF of route-18 pin for pin, is
given below. Positions run along the edge from the south-west corner.

.. table:: Pin map (views-2)

   =====  =====  =========================================  ====  ======================
   Edge   Layer  Ports                                      Pins  Position (um)
   =====  =====  =========================================  ====  ======================
   West   M4     ``s_axis_tdata``, ``s_axis_tuser``,        144   y 58.99 to 86.64
                 ``s_axis_tvalid``, ``s_axis_tlast``,
                 ``s_axis_tready``
   East   M4     ``m_axis_tdata``, ``m_axis_tuser``,        147   y 16.94 to 70.90
                 ``m_axis_tvalid``, ``m_axis_tlast``,
                 ``m_axis_tready``
   South  M5     ``clk``                                    1     x 166.48
   South  M5     ``rst_n``, ``scan_en``                     2     x 172.81, 176.36
   South  M5     ``cfg_clk``, ``cfg_rst_n``                 2     x 180.11, 180.20
   South  M5     ``cfg_req``, ``cfg_we``, ``cfg_addr``,     75    x 182.51 to 200.56
                 ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
   South  M5     ``scan_in[i]``, ``scan_out[i]``            32    x 10.86 to 335.82, one
                                                                  pair every 21.53 um
   North  none                                              0
   =====  =====  =========================================  ====  ======================

4 Power grid
============

The block's grid has M1 and M2 rails and straps on M5 to M9. Its supply pins
are its M9 straps, and the chip grid lands on them over the whole outline.
The straps on M8 and M9 are listed below, from the power grid settings of
the layout flow (route-18).

.. table:: Top straps

   =====  ==========  =======  ===================  =============================  ======
   Layer  Direction   Width    Pitch of one net     Centres of the first straps    Pins
   =====  ==========  =======  ===================  =============================  ======
   M8     horizontal  1.6 um   5.4 um               VSS y 2.43 um, VDD y 5.13 um   no
   M9     vertical    1.6 um   5.4 um               VSS x 2.43 um, VDD x 5.13 um   yes
   =====  ==========  =======  ===================  =============================  ======

Each net has 64 M9 pins, from y = 1.071 um to 172.269 um. The chip's M9
straps over an instance must be 1.6 um wide at 5.4 um for each net, VDD and
VSS 2.7 um apart, and fall on these pins. With the chip's VSS straps at x = p
modulo 5.4 um, an instance in R0 is placed at x = p - 2.43 um and a mirrored
one (MY) at x = p - 4.05 um, modulo 5.4 um. The block's M8 straps are no
pins, so the chip's M8 stops at the outline. The straps on M5 to M7 stay
inside the block (dmrs_jce Block Specification, Section 11). The M6 straps
now stand 10.8 um apart for each net in place of 5.4 um, which leaves tracks
for the buses along the macro row and raises the block's own drop (Section
11).

5 Keep-outs
===========

The LEF obstructs M1 to M8 and the threshold-voltage layers over the whole
outline, so the top places no cell and routes no signal over the block. M9
is left free of obstruction, since only the supply pins lie there, and it
carries only the chip's supply straps over the block. The pins are reached
from outside the outline on M4 (west and east) and M5 (south), within the
spans of Section 3. The north edge has no pins.

6 Clocks
========

The top must supply the two clocks listed below. They are asynchronous to
each other, and both must run during and after either reset for the minimum
lengths of the dmrs_jce Interface Specification, Section 3.4.

.. table:: Clocks to supply

   ===========  ===========  ===========  ==========================
   Clock        Mode         Period       Uncertainty, setup / hold
   ===========  ===========  ===========  ==========================
   ``clk``      ``func``     740.7 ps     22 ps / 10 ps
   ``clk``      ``shift``    10 ns        22 ps / 10 ps
   ``cfg_clk``  both         10 ns        0.3 ns / 0.3 ns
   ===========  ===========  ===========  ==========================

The insertion delay from each clock pin to the register and macro clock
pins is listed below. It was read on extracted wires with 5% OCV, with the
clock pins driven by ``BUFx4_ASAP7_75t_L`` (a slew at the pin of 43.3 ps at
SS and 22.0 ps at FF). The range runs from the earliest early arrival to the
latest late arrival, and the skew is the spread of the late arrivals. The
figures are equal in both modes.

.. table:: Clock insertion (route-18)

   ===========  ==============  ======  ==============  =======  =======  ==============  =======  =======
   Clock        Sinks           Count   SS range (ps)   SS mean  SS skew  FF range (ps)   FF mean  FF skew
   ===========  ==============  ======  ==============  =======  =======  ==============  =======  =======
   ``clk``      register clock  18,801  274.1 to 348.6  307.0    25.3     159.5 to 210.4  180.8    23.9
   ``clk``      macro clock     16      226.5 to 276.0  250.6    14.4     133.1 to 166.9  149.6    13.9
   ``cfg_clk``  register clock  149     89.2 to 119.6   103.5    10.6     52.9 to 68.9    60.8     5.4
   ===========  ==============  ======  ==============  =======  =======  ==============  =======  =======

The top balances its tree to the block's clock pins by these mean register
insertions, which are also the points from which the port budgets count.
The macros are clocked 56.3 ps (SS) and 31.2 ps (FF) ahead of the mean
register, which the block itself accounts for.

The constraints of both modes hold every pin of both clock trees to a
transition of 74 ps, a tenth of the core period. The limit covers the two
clock pins as well, so the top must deliver each clock with a transition of
at most 74 ps there. Inside the block the worst tree transition is 64.1 ps at
SS and 52.3 ps at FF, with no pin over the limit (route-18).

7 Port timing
=============

Every input is captured directly by a register and every output is driven
directly by one. The block is held to the port budgets below, counted from
the mean clock arrival in the block, with each input driven by
``BUFx4_ASAP7_75t_L`` and each output loaded with 5 fF. Paths at the top
must fit within the rest of the period.

.. table:: Port budgets

   ==========================================  =========  ======================
   Ports                                       Mode       Budget at the top
   ==========================================  =========  ======================
   ``s_axis_*`` inputs and ``s_axis_tready``   ``func``   330 ps
   ``m_axis_*`` outputs and ``m_axis_tready``  ``func``   300 ps
   ``cfg_*``                                   ``func``   5 ns each way
   ``scan_*``                                  ``shift``  2.5 ns each way
   ==========================================  =========  ======================

The port timing of the Liberty files is listed below with the slack that
sign-off found at the budgets. Setup and hold are taken against the rising
edge at the block's clock pin and clock to output from it, with propagated
clocks, the slews of Section 6 at the clock pins, the driver and load above,
and no derate or uncertainty. A negative setup lets data arrive after the
edge. The register port carries the delay cells that the 300 ps hold
uncertainty of ``cfg_clk`` needs, which makes its setup and clock to output
long and its hold negative.

.. table:: Port timing (Liberty of views-2, sign-off slack of signoff-6)

   ==========================  =====  =============================  ===========================  ==================  ==================
   Ports                       Count  Liberty, SS (ps)               Liberty, FF (ps)             Sign-off slack SS,  Sign-off slack FF,
                                                                                                  setup / hold (ps)   setup / hold (ps)
   ==========================  =====  =============================  ===========================  ==================  ==================
   ``s_axis_*`` inputs         143    setup -12.2, hold 205.8        setup -27.6, hold 131.9      +86.4 / +47.2       +229.7 / +16.5
   ``m_axis_tready``           1      setup 7.5, hold 193.2          setup -12.5, hold 124.0      +102.9 / +59.9      +245.4 / +23.8
   ``s_axis_tready``           1      clock to output 473.2-498.5    clock to output 269.4-280.0  +184.0 / +170.4     +283.8 / +85.6
   ``m_axis_*`` outputs        146    clock to output 388.1-490.6    clock to output 225.5-274.7  +227.2 / +88.3      +321.9 / +43.4
   ``cfg_*`` inputs            42     setup 1,524.6, hold -458.6     setup 775.0, hold -250.7     +3,075 / +249.7     +3,866 / +4.1
   ``cfg_ack``, ``cfg_rdata``  33     clock to output 725.1-1,229.7  clock to output 393.0-633.4  +3,535 / +286.3     +4,106 / +14.9
   ==========================  =====  =============================  ===========================  ==================  ==================

The longest setup of the register port is that of ``cfg_req``. The other 41
inputs of the port need at most 849.4 ps at SS and 419.0 ps at FF.

The worst hold of the whole block is a port path: ``cfg_wdata[24]`` into the
register port meets hold at FF by 4.1 ps (signoff-6). Paths inside the block
meet it by 4.4 ps on ``cfg_clk`` and 7.7 ps on ``clk``, each a scan path
between neighbouring flops. The routed ECO keeps 3 ps of hold margin on
register paths and 6 ps on port paths, each against the register near the
mean clock arrival that the flow picks. Sign-off picks its own such register
at the fast corner, and reads ``cfg_wdata[24]`` 1.9 ps below the flow
(Worst paths, Section 3).

Against flat timing of the block, the Liberty reads the hold of the ports up
to 5.9 ps better at FF and 13.8 ps better at SS, and setup at the outputs up
to 15.3 ps worse (views-2). A top that closes hold on the Liberty must
therefore keep a hold margin of 6 ps at FF and 14 ps at SS on every path
into and out of the block, or confirm those paths in flat timing with the
routed netlist and SPEF. Sign-off drove the clock pins as in Section 6, and
the inner paths were not timed at other clock slews.

The paths between ``clk`` and ``cfg_clk`` inside the block go through
synchronizers only. At the top, no path runs between the two clocks through
the block, and the two clocks are declared asynchronous.

8 Resets
========

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time, in any order and with any overlap. Each is synchronized inside
the block, and no reset sequencing is required at the top. Each must be held
for at least its minimum length, 45.9 ns for ``rst_n`` and 44.5 ns for
``cfg_rst_n`` in ``func`` (dmrs_jce Interface Specification, Section 3.4).
A core reset alone clears the core and holds register accesses until it
ends, and a configuration reset alone clears only the register port
(Sections 3.2 and 3.3 of the same specification). The master of the
register port must keep ``cfg_req`` low while ``cfg_rst_n`` is asserted and
ignore ``cfg_ack`` until ``cfg_rst_n`` has risen, and it repeats after the
reset an access that the reset dropped if it needs the outcome.

9 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` (dmrs_jce Interface Specification, Section 7). The master holds
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable from before ``cfg_req``
rises until ``cfg_ack`` rises, and must not assume a fixed latency. New
settings take effect only through a write to ``COMMIT`` and apply from the
next tile whose correlation starts after the commit (Section 6.3 of the same
specification). The outcome where a request meets a reset or another
request is given in Section 8 of it.

10 Scan
=======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``
(dmrs_jce Interface Specification, Section 3.5). Chain 15 holds the
``cfg_clk`` domain and the other chains the ``clk`` domain, so no chain
mixes the two clocks. Once the clock tree is built, each domain is
restitched in the order of its tree, and the ``clk`` order is cut into 15
equal runs handed to the chains west to east (Hold repair and scan order,
Section 2). The order of the flops on a chain therefore changes with every
layout, and the test patterns must be generated from the delivered
netlist. ``scan_en`` is the scan enable of every flop and the
test enable of every clock gate, so all gates are open while it is high. It
must be 0 in ``func``. In ``shift`` both clocks run at 10 ns, and the scan
ports have 2.5 ns each way. The chain lengths are listed below.

.. table:: Scan chains (route-18)

   =======  ===========  ==============
   Chains   Clock        Flops a chain
   =======  ===========  ==============
   0 to 14  ``clk``      1,253 or 1,254
   15       ``cfg_clk``  149
   All      both         18,950
   =======  ===========  ==============

11 Power and IR drop
====================

The power of one instance is listed below, on the bench's workload: full
load from the second tile completion to the last, and idle with both clocks
running and no tile. The macros are counted by their typical-only view, so
every figure is an estimate. Sign-off's own total at full load also takes
each macro at 1.5 mW on top of its view.

.. table:: Power of one instance (route-18, signoff-6)

   ==================================  ===========  ===========
   Figure                              TT           SS
   ==================================  ===========  ===========
   Standard cells, full load           41.5 mW      36.4 mW
   Standard cells, idle                1.42 mW      3.41 mW
   Macros by their view, full load     60.3 mW      60.3 mW
   Macros by their view, idle          2.07 mW      2.07 mW
   Block, full load                    101.7 mW     96.6 mW
   Block, idle                         3.48 mW      5.48 mW
   Sign-off total, full load           125.2 mW     not run
   Idle to full load, standard cells   3.41%        9.37%
   ==================================  ===========  ===========

98.96% of the flops are behind a clock gate (route-18). The four instances
of the chip draw 501 mW at full load by sign-off's total at TT, and 13.9 mW
(TT) or 21.9 mW (SS) at idle.

The block is held to a static IR drop of 3% of the supply per rail. Two
figures of its own drop exist, on different power, and they leave different
shares of the 3% to the chip grid down to the M9 pins. They are listed below.

.. table:: Static IR drop of the block

   ==============================  ======  =============  ===============  ================  =========
   Basis                           Power   Supply         Block, VDD/VSS   Left to the chip  Run
   ==============================  ======  =============  ===============  ================  =========
   Sign-off, workload's activity   125 mW  0.70 V (TT)    0.36% / 0.30%    2.64% / 2.70%     signoff-6
   Layout flow, default activity   251 mW  0.63 V (SS)    2.73% / 2.36%    0.27% / 0.64%     route-18
   ==============================  ======  =============  ===============  ================  =========

Sign-off judges the drop on the workload's activity, 2.55 mV on VDD and
2.08 mV on VSS, so on that basis the chip grid may drop 2.64% of the supply
(18.5 mV at 0.70 V) on VDD down to the block's pins. The flow's estimate
takes about twice the workload's power at the slow corner, with each macro
at 1.5 mW. If the chip holds the limit on that basis, only 0.27% on VDD and
0.64% on VSS are left to its grid. The flow's figure was 1.74% on route-11,
before the M6 straps were thinned (Section 4).

12 Sources of the figures
=========================

The figures above are read as listed below. After a new final layout each
is refreshed from the same source.

.. table:: Sources

   ===============================  =======  =====================================================
   Figures                          Section  Source
   ===============================  =======  =====================================================
   Outline, pin map                 3        LEF of ``make views``, checked against the final DEF
   Straps on M6, M8 and M9          4        Power grid settings of the layout flow, final DEF
   Insertion, skew, tree slew       6        ``make clock-figures``, both clocks
   Port timing of the Liberty       7        Liberty of ``make views`` in a timing session as in
                                             Hand-off views against layout and sign-off, Section 3
   Sign-off port slack              7        Sign-off's slack of each port, functional mode
   Liberty against flat timing      2, 7     Hand-off views against layout and sign-off, Sections
                                             3 and 5
   Worst hold, inner hold           7        Sign-off's slack check (hold at FF)
   Scan chains                      10       Scan order report of the clock tree stage,
                                             ``make check-scan``
   Power, idle ratio                11       ``make power-ratio``, sign-off's power figure
   Gated share                      11       ``make check-gating``
   IR drop                          11       Sign-off's IR drop of each rail, the layout flow's
                                             report after its last stage
   ===============================  =======  =====================================================

13 Revision 1.1
===============

Revision 1.1 adds the ``SATURATION`` register at word address 0x0A and reads
0x4A434502 from ``ID`` (dmrs_jce Interface Specification, Sections 6.1 and
6.4). Software that checks ``ID`` must accept both values. Nothing else
changes at the ports, and a driver written for 1.0 works unchanged, since
0x0A read 0 and ignored writes in 1.0.

Revision 1.1 is a functional ECO on the routed layout of 1.0. Its LEF is the
LEF of 1.0, byte for byte, so the outline, pins, keep-outs and grid of
Sections 3 to 5 hold unchanged, and only the timing views and the netlist
are new (handoff/eco1). The largest change of each kind of arc between the
timing models of 1.1 and 1.0 is listed below, read from the committed views
of both revisions, those of 1.1 from the ECO run eco-1. A second reading
by script (libcmp-1) found the changes on ``scan_in[10]`` and
``scan_out[3]``, which the first had left out.

.. table:: Timing model of revision 1.1 against 1.0

   ==============================================  =============  =============
   Arc                                             Change at SS   Change at FF
   ==============================================  =============  =============
   Minimum period of ``clk``                       9.84 ps        under 0.1 ps
   Minimum pulse width of ``clk``                  6.07 ps        0.20 ps
   Clock tree path of ``clk``                      up to 3.13 ps  up to 0.75 ps
   Setup and hold of ``scan_in[5]``                up to 8.73 ps  up to 4.26 ps
   Setup and hold of ``scan_in[10]``               up to 1.97 ps  up to 0.97 ps
   Setup of ``rst_n``                              5.34 ps        2.52 ps
   Setup and hold of other inputs                  under 1.0 ps   under 0.7 ps
   Clock to output of ``scan_out[3]``              up to 2.15 ps  up to 1.15 ps
   Clock to output, every other output             under 1.0 ps   under 0.4 ps
   ==============================================  =============  =============

The power of the block over the workload at TT is 125.3 mW in revision 1.1
against 125.2 mW in 1.0, with 2.33 mW of leakage against 2.33 mW, and the
idle share of the full-load standard-cell power is 9.51% at SS and 3.56% at
TT against 9.37% and 3.41% (eco-signoff-1 and its power ratio check, against
signoff-8). The static IR drop stays at 0.36%. These figures rest on the
typical-only macro view and are estimates.

The 27 new flops join the scan chains, which grow by 0 to 17 flops each
(chain 5 to 1,270 flops), and the scan shift check reads their lengths from
the final netlist. The chip's scan patterns must be generated from the
netlist of 1.1.

14 Release 1.2
==============

Release 1.2 is revision 1.1 laid out again from synthesis for power and
area (dmrs_jce Block Specification, Section 15). Its function, registers and
``ID`` are those of 1.1. Its LEF is the LEF of 1.0 byte for byte, so the
outline, pins, keep-outs and the grid on M8 and M9 of Sections 3 to 5 hold
unchanged. Below M8 the grid has every M6 strap (5.4 um) and M7 straps at
2.7 um. The timing views and the netlist are new (handoff/r12).

The block's clock tree is built again, and the ``clk`` insertion grows by
about 72 ps at SS, so the chip's tree must be balanced to the views of
1.2. Most port arcs move with it: outputs come later and inputs need less
setup and more hold. The largest change of each kind of arc between the
committed timing models of 1.2 and 1.0 is listed below (libcmp-2, 1.2 less
1.0).

.. table:: Timing model of release 1.2 against 1.0

   ==================================================  ==================  ==================
   Arc                                                 Change at SS        Change at FF
   ==================================================  ==================  ==================
   Minimum period of ``clk``                           +9.8 ps             +7.5 ps
   Minimum period of ``cfg_clk``                       +129.6 ps           -26.9 ps
   Clock tree path of ``clk``, late and early          +77.3, +73.4 ps     +36.4, +38.8 ps
   Clock tree path of ``cfg_clk``, late and early      +32.2, +41.4 ps     +16.3, +20.0 ps
   Hold of ``s_axis_*``                                up to +78.3 ps      up to +44.5 ps
   Setup of ``s_axis_*``                               up to +31.9 ps      up to +20.8 ps
   Hold of ``scan_in`` to ``clk``                      up to +78.1 ps      up to +56.7 ps
   Setup of ``cfg_req``                                +376.1 ps           +70.7 ps
   Clock to output of ``m_axis_*``, late               up to +226.8 ps     up to +82.1 ps
   Clock to output of ``cfg_ack``, late                +914.5 ps           +367.8 ps
   Clock to output of ``cfg_rdata``, late              up to +575.2 ps     up to +223.5 ps
   Input capacitance                                   -7.9 to +2.6 fF     -8.0 to +2.6 fF
   ==================================================  ==================  ==================

The register port's changes stay within its 5 ns budget, and sign-off
holds every port of 1.2 to the budgets of Section 7 (r12-signoff-1). The
pin list, directions, buses and arcs are the same. The largest input
capacitance rises are on ``scan_en`` (2.89 to 5.45 fF) and
``s_axis_tvalid`` (1.42 to 3.81 fF). The model of 1.0 tied
``m_axis_tuser[2]`` to ``m_axis_tuser[9]`` as the same signal, which 1.2
times separately. Seven ``m_axis_tdata`` outputs are driven by smaller
cells, and their largest load in the model falls from 92.16 to 23.04 fF.

The power of one instance is listed below against revision 1.1, on the
bench's workload with the windows of Section 11, from the power runs of
release 1.2 (r12-signoff-1 and its power ratio check) and of revision 1.1
(eco-signoff-1). The figures rest on the typical-only macro view and are
estimates.

.. table:: Power of one instance, release 1.2 against revision 1.1

   ==================================  ================  ================
   Figure                              1.1               1.2
   ==================================  ================  ================
   Standard cells, full load, TT       41.55 mW          39.42 mW
   Standard cells, full load, SS       36.44 mW          33.89 mW
   Standard cells, idle, TT            1.48 mW           1.14 mW
   Standard cells, idle, SS            3.47 mW           2.63 mW
   Leakage of the cells, idle, SS      2.53 mW           1.93 mW
   Sign-off total, full load, TT       125.3 mW          123.2 mW
   Idle to full load, SS / TT          9.51% / 3.56%     7.77% / 2.89%
   ==================================  ================  ================

The four instances of the chip draw 493 mW at full load by
sign-off's total at TT, against 501 mW with 1.0 and 1.1, and 12.8 mW (TT) or
18.8 mW (SS) at idle, with the macros' idle power of Section 11.

The static IR drop of the block on both bases is listed below. On the
default-activity basis the chip grid keeps 1.59% of the supply on VDD and
1.48% on VSS, against 0.27% and 0.64% with 1.0.

.. table:: Static IR drop of release 1.2

   ==============================  ======  =============  ===============  ================  ===============
   Basis                           Power   Supply         Block, VDD/VSS   Left to the chip  Run
   ==============================  ======  =============  ===============  ================  ===============
   Sign-off, workload's activity   123 mW  0.70 V (TT)    0.33% / 0.18%    2.67% / 2.82%     r12-signoff-1
   Layout flow, default activity   252 mW  0.63 V (SS)    1.41% / 1.52%    1.59% / 1.48%     r12-t6a
   ==============================  ======  =============  ===============  ================  ===============

Nothing changes at the pins. The chip's scan patterns must be generated from
the netlist of 1.2, whose chains hold the same flops in another order.

15 Release 2.0, the 1.5 GHz speed grade
=======================================

Release 2.0 runs ``clk`` at 666.6 ps (1.5 GHz) and is otherwise a drop-in
for releases 1.0 to 1.2 (dmrs_jce Block Specification, Section 16). Its
RTL, function, registers and ``ID`` are those of revision 1.1, synthesized
again at the new clock and laid out with the flow of release 1.2 and an
overlay of its own. Its LEF is the LEF of 1.0 byte for byte, so the outline,
pins, keep-outs and the grid on M8 and M9 of Sections 3 to 5 hold
unchanged, and the port budgets of Section 7 keep their picoseconds. The
timing views and the netlist are new (handoff/g15).

The clocks and the reset lengths of the grade are listed below. The reset
lengths count the same cycles as in the dmrs_jce Interface Specification,
Section 3.4, at the shorter period, rounded up to 0.1 ns.

.. table:: Clocks and reset lengths of release 2.0

   ==============================  =========  ======================================
   Item                            Mode       Value
   ==============================  =========  ======================================
   ``clk`` period                  ``func``   666.6 ps
   ``clk`` period                  ``shift``  10 ns
   ``cfg_clk`` period              both       10 ns
   ``rst_n`` alone                 ``func``   8 T + 4 C = 45.4 ns
   ``cfg_rst_n`` alone             ``func``   4 C + 6 T = 44.0 ns
   ``clk`` tree transition         both       at most 66 ps
   ==============================  =========  ======================================

Every latency of the ports counts the same ``clk`` and ``cfg_clk`` cycles as
in revision 1.1, because the RTL is unchanged, so the latencies of the
output stream and of the register port in nanoseconds shrink by the ratio
of the periods wherever they count ``clk`` cycles. The turnaround between
the passes is 113 cycles (75.3 ns against 83.7 ns), and full tiles complete
every 6,255 cycles (4.17 us against 4.63 us), so the grade carries a tenth
more tiles. The port-timing testbench, run at 666.6 ps on the grade's
sources (port-timing-g15-1), gives every figure of the Interface
Specification but two, which follow from the shorter period. A pulse on
``rst_n`` of 32.0 ns or more always resets the core (33.0 ns at 1.35 GHz),
and a 20 ns pulse started after a write's ``cfg_req`` repeats the write if
it starts up to 17.00 ns after the request and not from 17.25 ns (16.75 and
17.50 ns at 1.35 GHz). Pulses up to 22 ns never reset the core, as before.

The clock tree is built again, and the chip's tree must be balanced to the
views of 2.0. The largest change of each kind of arc between the committed
timing models of 2.0 and 1.2 is listed below (libcmp-3, 2.0 less 1.2).

.. table:: Timing model of release 2.0 against 1.2

   ==================================================  ==================  ==================
   Arc                                                 Change at SS        Change at FF
   ==================================================  ==================  ==================
   Minimum period of ``clk`` (653.3 ps at SS)          -59.1 ps            -28.0 ps
   Clock tree path of ``clk``, late and early          +36.8, +11.1 ps     +15.2, +6.8 ps
   Hold of ``s_axis_*``                                up to +61.8 ps      up to +37.2 ps
   Setup of ``s_axis_*``                               -61.3 to +29.5 ps   -41.7 to +16.4 ps
   Hold of ``scan_in`` to ``clk``                      up to +75.5 ps      up to +40.9 ps
   Setup of ``m_axis_tready``                          -122.7 ps           -48.6 ps
   Hold of ``m_axis_tready``                           +69.7 ps            +37.9 ps
   Clock to output of ``m_axis_*``, late               -57.5 to +59.2 ps   -41.0 to +33.1 ps
   Clock to output of ``cfg_ack``, late                -33.9 ps            -15.9 ps
   Input capacitance of ``m_axis_tready``              0.68 to 7.23 fF
   Input capacitance of ``clk``                        9.87 to 1.30 fF
   ==================================================  ==================  ==================

The pin list, directions, buses and arcs are the same. The largest output
load that the model allows on seven ``m_axis_tdata`` outputs rises from
23.04 to 92.16 fF, since they are driven by larger cells again.

Hold inside the block is met with little to spare at FF (g15-signoff-1,
read from its FF hold report). The five worst paths are ``cfg_clk`` paths
of the register port: links of the scan chain out of the ``cfg_clk``
synchronizers and the port's own state and read data, with +2.0 to +4.5 ps
above the 300 ps of hold uncertainty that ``cfg_clk`` carries. The worst
``clk`` path, a divider register of the tracker, keeps +8.5 ps above the
10 ps of ``clk``. The views give these margins to the chip only through the
pins, so a chip whose flat timing extracts the block's boundary nets in its
own context, or clocks ``cfg_clk`` with a smaller uncertainty, should time
the block's inner hold paths at FF again rather than rely on the views.

The power of one instance is listed below against release 1.2, on the
bench's workload with the windows of Section 11, from the power run of
release 2.0 (g15-signoff-1 and its power ratio check) and that of release
1.2 (r12-signoff-1). The figures rest on the typical-only macro view and
are estimates.

.. table:: Power of one instance, release 2.0 against release 1.2

   ==================================  ================  ================
   Figure                              1.2 (1.35 GHz)    2.0 (1.5 GHz)
   ==================================  ================  ================
   Standard cells, full load, TT       39.42 mW          46.00 mW
   Standard cells, full load, SS       33.89 mW          39.36 mW
   Standard cells, idle, TT            1.14 mW           1.35 mW
   Standard cells, idle, SS            2.63 mW           2.98 mW
   Leakage of the cells, idle, SS      1.93 mW           2.13 mW
   Sign-off total, full load, TT       123.2 mW          138.9 mW
   Idle to full load, SS / TT          7.77% / 2.89%     7.57% / 2.93%
   ==================================  ================  ================

The four instances of the chip draw 556 mW at full load by sign-off's total
at TT, against 493 mW with 1.2, and 13.7 mW (TT) or 20.2 mW (SS) at idle,
with the macros' idle power of Section 11. The macros' share follows the
clock, since each is read and written every cycle as at 1.35 GHz.

The static IR drop of the block on both bases is listed below. On the
default-activity basis the chip grid keeps 0.78% of the supply on VDD and
0.91% on VSS, against 1.59% and 1.48% with 1.2, so a chip grid that was
sized to the default-activity figures of 1.2 must be checked again.

.. table:: Static IR drop of release 2.0

   ==============================  ======  =============  ===============  ================  ===============
   Basis                           Power   Supply         Block, VDD/VSS   Left to the chip  Run
   ==============================  ======  =============  ===============  ================  ===============
   Sign-off, workload's activity   139 mW  0.70 V (TT)    0.25% / 0.21%    2.75% / 2.79%     g15-signoff-1
   Layout flow, default activity   324 mW  0.63 V (SS)    2.22% / 2.09%    0.78% / 0.91%     g15-t5a
   ==============================  ======  =============  ===============  ================  ===============

Nothing changes at the pins. The chip's scan patterns must be generated from
the netlist of 2.0, whose chains hold the same flops in another order.

16 Release 3.0, the square derivative
=====================================

Release 3.0 is release 2.0 for a square slot (dmrs_jce Block
Specification, Section 17). Its registers, ``ID``, clocks, reset lengths
and port budgets are those of release 2.0 (Section 15), so the chip's
clocking and software need no change. Its RTL is revision 1.3, whose
function differs from release 2.0's in two points. A zero correlation,
which a still channel below about -33 dBFS gives, has the angle 0, where
releases 1.0 to 2.0 filter it as a phase step of about 100 degrees per
slot (dmrs_jce Tracker Numerics, Section 3). A core reset that starts
shortly after a configuration reset or another core reset runs without a
break until after ``rst_n`` rises, where releases 1.0 to 2.0 can end it for
about 15 cycles while ``rst_n`` is low and take stream beats meanwhile
(dmrs_jce Interface Specification, Section 3.2). The netlist, the outline,
the pins and the abstract are new, and the layout carries spare cells for
metal-only changes, four of which carry the reset change of revision 1.3.
The views are in handoff/square.

16.1 Outline and pins
---------------------

The outline and the pin map of the abstract are listed below. The sixteen
macros stand in two rows of eight, along the north and south edges, with
the datapath band between them, and the south edge is open only in four
channel mouths and a corridor in its middle. Every interface keeps its
edge and the order of its pins along that edge from release 1.0, and every
signal pin is the same 0.024 um by 0.084 um rectangle.

.. table:: Outline and pin map of release 3.0

   ====================  =====  ================================  ====  =============================
   Edge or item          Layer  Ports                             Pins  Position (um)
   ====================  =====  ================================  ====  =============================
   Die                                                                  245.16 x 245.16
   Core                                                                 243.00 x 243.00, margin 1.08
   West                  M4     ``s_axis_*``                      144   y 86.89 to 158.27
   East                  M4     ``m_axis_*``                      147   y 86.84 to 158.32
   South                 M5     ``clk``, ``rst_n``, ``scan_en``,  5     x 121.79 to 123.37
                                ``cfg_clk``, ``cfg_rst_n``
   South                 M5     the other ``cfg_*``               75    x 116.56 to 128.60
   South                 M5     ``scan_in[i]``, ``scan_out[i]``   32    x 21.04 to 224.12, in the
                                                                        channel mouths
   North                        none                              0
   ====================  =====  ================================  ====  =============================

The pins' positions differ from release 2.0's on every edge, and their
order along each edge does not. The grid's top straps keep release 2.0's
widths, pitches and offsets (Section 4): each net has 45 M9 pins, the first
VSS strap centred at x = 2.43 um and the first VDD strap at x = 5.13 um.
The keep-outs of Section 5 hold on the new outline.

16.2 Timing model
-----------------

The clock tree is built again, and the chip's tree must be balanced to the
views of 3.0. The change of each kind of arc between the committed timing
models of 3.0 and 2.0 is listed below (libcmp-5, ``scripts/compare_liberty.py``,
3.0 less 2.0). Each figure is the range, over the rise and fall tables of
the arcs of that kind, of the change of each table's largest entry.

.. table:: Timing model of release 3.0 against 2.0

   ==================================================  ====================  ====================
   Arc                                                 Change at SS          Change at FF
   ==================================================  ====================  ====================
   Clock tree path of ``clk``, late                    -42.0 to -31.5 ps     -15.7 to -14.2 ps
   Clock tree path of ``clk``, early                   -32.2 to -32.0 ps     -25.5 to -21.7 ps
   Clock tree path of ``cfg_clk``, late and early      +2.1 to +5.4 ps       +0.8 to +2.0 ps
   Setup of ``s_axis_*``                               -132.3 to +41.1 ps    -56.5 to +37.3 ps
   Hold of ``s_axis_*``                                -50.9 to +35.9 ps     -34.6 to +1.0 ps
   Clock to output of ``m_axis_*``                     -119.8 to +37.4 ps    -44.3 to +26.2 ps
   Setup of ``cfg_addr`` and ``cfg_wdata``             -71.7 to +84.2 ps     -27.3 to +45.5 ps
   Hold of ``cfg_addr`` and ``cfg_wdata``              -51.9 to +66.3 ps     -23.8 to +24.7 ps
   Clock to output of ``cfg_rdata``                    -389.6 to +415.3 ps   -172.3 to +187.8 ps
   Input capacitance of ``s_axis_tdata``               -1.6 to +18.3 fF      -1.7 to +18.3 fF
   ==================================================  ====================  ====================

The pin list, directions, buses and arcs are the same as in release 2.0.
The register port's hold and clock-to-output change most, since its pins
now stand in the corridor and its logic beside them. The change in metal
of revision 1.3 moves the register port's arcs by up to 0.4 ps and the
minimum ``cfg_clk`` period from 3.03 to 3.07 ns at SS, and no other arc by
more than 0.09 ps (libcmp-6, against the views of sq-t29 that the table
reads).

16.3 Power and drop
-------------------

The power of one instance is listed below against release 2.0, on the
bench's workload with the windows of Section 11, from the power runs of
release 3.0 (sq-signoff-3 and its power ratio check, the same as before the
change in metal) and of
release 2.0 (g15-signoff-1; its clock buffers and gates from signoff-13,
as the sum of sign-off's power of each clock buffer and clock gate). The figures rest on the typical-only macro view and are
estimates.

.. table:: Power of one instance, release 3.0 against release 2.0

   ==================================  ================  ================
   Figure                              2.0               3.0
   ==================================  ================  ================
   Standard cells, full load, TT       46.00 mW          49.71 mW
   Standard cells, full load, SS       39.36 mW          42.97 mW
   Standard cells, idle, TT            1.35 mW           2.60 mW
   Standard cells, idle, SS            2.98 mW           4.26 mW
   Clock buffers and gates, sign-off   16.96 mW          19.12 mW
   Sign-off total, full load, TT       138.9 mW          142.5 mW
   Idle to full load, SS / TT          7.57% / 2.93%     9.91% / 5.23%
   ==================================  ================  ================

The four instances of a chip draw 570 mW at full load by sign-off's total
at TT, against 556 mW with 2.0. Most of the increase is in the clock tree,
which spans the square's two macro rows, and the idle share rises because
the tree runs in idle too. The standard cells exceed the grade's budget of
48.2 mW (sign-off reads 49.05 mW).

The static IR drop of the block on both bases is listed below. On the
default-activity basis the chip grid keeps 1.15% of the supply on VDD and
1.09% on VSS, against 0.78% and 0.91% with 2.0.

.. table:: Static IR drop of release 3.0

   ==============================  ======  =============  ===============  ================  ===============
   Basis                           Power   Supply         Block, VDD/VSS   Left to the chip  Run
   ==============================  ======  =============  ===============  ================  ===============
   Sign-off, workload's activity   143 mW  0.70 V (TT)    0.18% / 0.24%    2.82% / 2.76%     sq-signoff-3
   Layout flow, default activity   318 mW  0.63 V (SS)    1.85% / 1.91%    1.15% / 1.09%     sq-metal-2
   ==============================  ======  =============  ===============  ================  ===============

16.4 Spare cells
----------------

The layout holds 80 clusters of spare cells for metal-only changes, each a
run of 13 cells in one row, 5.18 um long: one ``SDFHx1`` scan flop, two
``NAND2x1``, two ``NOR2x1``, four ``INVx2``, one ``AOI22x1``, one
``OAI22x1``, one ``BUFx4f`` and the ``TIELOx1`` whose net holds every spare
input low. All are LVT. The gates' outputs are open. The flops are clocked
from the ungated ``clk``, take the shift enable, stand on the scan chains
and have their data input tied, so a change that uses one frees its data
input and reads its output, and leaves it on its chain. The chip's scan
patterns cover them. No standard cell is farther than 26.3 um from a spare
of each kind (make sq-spares on the layout of revision 1.2, sq-t29). The
change of revision 1.3 took both ``NAND2x1``, one ``INVx2`` and the
``OAI22x1`` of the cluster at (116.2, 44.0) in the south corridor, and the
other 1,036 spares remain free (dmrs_jce Block Specification, Section
17.8). The cluster origins
(x, y in um, from the die's south-west corner, each at the west end of its
run) are listed below by region.

.. table:: Spare cell clusters of release 3.0

   ===========================  ========  ========================================================
   Region                       Clusters  Origins (um)
   ===========================  ========  ========================================================
   Band, west third             14        (1.5, 102.1) (1.5, 122.0) (1.5, 142.0) (19.5, 92.1)
                                          (19.5, 132.0) (19.5, 152.0) (21.5, 112.0) (39.5, 122.0)
                                          (39.5, 143.9) (41.5, 99.9) (59.5, 88.0) (59.5, 112.0)
                                          (59.5, 133.9) (59.5, 156.1)
   Band, middle third           13        (76.0, 99.9) (77.5, 139.9) (79.5, 122.0) (91.5, 152.0)
                                          (93.5, 92.1) (99.5, 113.9) (109.5, 139.9) (113.5, 98.0)
                                          (119.5, 122.0) (129.5, 148.0) (135.5, 94.0)
                                          (139.5, 113.9) (155.5, 128.0)
   Band, east third             13        (157.5, 149.8) (161.5, 98.0) (175.5, 132.0)
                                          (177.5, 156.1) (181.5, 88.0) (185.5, 109.9)
                                          (195.5, 136.1) (207.5, 115.8) (211.5, 92.1)
                                          (217.5, 152.0) (219.5, 132.0) (231.5, 88.0)
                                          (231.5, 115.8)
   Channels 3 and 4 (west)      8         (19.5, 187.9) (19.5, 240.0) (29.5, 169.8) (29.5, 213.8)
                                          (19.5, 4.0) (19.5, 55.9) (29.5, 30.0) (29.5, 74.0)
   Channels 2 and 5             8         (75.7, 200.1) (77.5, 173.9) (81.5, 240.0) (87.5, 217.9)
                                          (75.7, 44.0) (79.5, 69.9) (81.5, 4.0) (87.5, 25.9)
   Corridors                    8         (116.2, 172.0) (116.2, 197.9) (116.2, 240.0)
                                          (117.5, 221.9) (116.2, 4.0) (116.2, 44.0) (116.2, 68.0)
                                          (117.5, 21.9)
   Channels 1 and 6             9         (147.5, 167.9) (147.5, 217.9) (153.5, 240.0)
                                          (159.5, 200.1) (147.5, 17.8) (147.5, 58.0)
                                          (149.5, 38.1) (159.5, 4.0) (159.5, 71.8)
   Channels 0 and 7 (east)      7         (205.5, 169.8) (205.5, 213.8) (215.5, 190.1)
                                          (215.5, 240.0) (205.5, 31.9) (215.5, 4.0) (215.5, 61.8)
   ===========================  ========  ========================================================

Within a cluster the cells follow the order of the list above from its
origin: the tie, then the flop, the NAND, NOR, inverter, AOI and OAI gates
and the buffer. The chip's scan patterns must be generated from the netlist
of 3.0, whose chains hold the spare flops as well.
