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

The figures come from the final layout of run route-11, from its whole
sign-off run signoff-5 and from the view check views-1 on the same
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
OCV derates applied to the model as well. So timed, the models of views-1
track flat timing of the block within 13 ps at SS and 7 ps at FF (Section
7).

3 Outline and pins
==================

The outline is listed below. The origin is the south-west corner of the
die, and the sixteen memory macros stand in one row along the north edge.

.. table:: Outline (route-11)

   ======================  =========================
   Quantity                Value
   ======================  =========================
   Die                     346.68 um x 173.34 um
   Core                    344.52 um x 171.18 um
   Core margin             1.08 um on every side
   Standard cell rows      634 of 0.27 um
   ======================  =========================

Every signal pin is a 0.024 um by 0.084 um rectangle at the outline. The pin
map of the LEF of views-1, which equals the DEF of route-11 pin for pin, is
given below. Positions run along the edge from the south-west corner.

.. table:: Pin map (views-1)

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
the layout flow (route-11).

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
pins, so the chip's M8 stops at the outline.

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
clock pins driven by ``BUFx4_ASAP7_75t_L`` (a slew at the pin of 45.6 ps at
SS and 23.3 ps at FF). The range runs from the earliest early arrival to the
latest late arrival, and the skew is the spread of the late arrivals.

.. table:: Clock insertion (route-11 for clk, views-1 for cfg_clk)

   ===========  ==============  ======  ==============  =======  =======  ==============  =======  =======
   Clock        Sinks           Count   SS range (ps)   SS mean  SS skew  FF range (ps)   FF mean  FF skew
   ===========  ==============  ======  ==============  =======  =======  ==============  =======  =======
   ``clk``      register clock  18,801  290.6 to 373.3  329.4    29.3     171.1 to 220.0  194.3    20.1
   ``clk``      macro clock     16      240.4 to 295.4  267.0    18.6     141.1 to 172.9  157.3    11.1
   ``cfg_clk``  register clock  149     97.4 to 124.5   109.9    7.7      57.0 to 72.5    64.6     4.8
   ===========  ==============  ======  ==============  =======  =======  ==============  =======  =======

The top balances its tree to the block's clock pins by these mean register
insertions, which are also the points from which the port budgets count.
The macros are clocked 62.3 ps (SS) and 37.0 ps (FF) ahead of the mean
register, which the block itself accounts for.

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

.. table:: Port timing (Liberty of views-1, sign-off slack of signoff-5)

   ==========================  =====  =============================  ===========================  ==================  ==================
   Ports                       Count  Liberty, SS (ps)               Liberty, FF (ps)             Sign-off slack SS,  Sign-off slack FF,
                                                                                                  setup / hold (ps)   setup / hold (ps)
   ==========================  =====  =============================  ===========================  ==================  ==================
   ``s_axis_*`` inputs         143    setup -27.2, hold 238.3        setup -21.8, hold 145.5      +77.3 / +35.3       +209.5 / +16.2
   ``m_axis_tready``           1      setup -10.1, hold 219.0        setup -21.3, hold 142.2      +87.6 / +50.2       +237.3 / +17.3
   ``s_axis_tready``           1      clock to output 505.5-531.9    clock to output 288.9-300.0  +172.3 / +181.8     +276.4 / +92.3
   ``m_axis_*`` outputs        146    clock to output 401.3-507.3    clock to output 233.7-285.0  +234.8 / +83.4      +326.2 / +38.9
   ``cfg_*`` inputs            42     setup 868.4, hold -451.9       setup 431.7, hold -247.3     +3,716 / +249.0     +4,202 / +5.1
   ``cfg_ack``, ``cfg_rdata``  33     clock to output 752.7-1,067.6  clock to output 408.0-547.6  +3,712 / +306.6     +4,199 / +24.4
   ==========================  =====  =============================  ===========================  ==================  ==================

The worst hold of the whole block is a port path: ``cfg_addr[3]`` into the
register port meets hold at FF by 5.1 ps (signoff-5). Paths inside the block
meet it by 6.2 ps on ``cfg_clk`` and 8.1 ps on ``clk``, each a scan path
between neighbouring flops. Against flat timing of the block, the Liberty
reads the hold of the ports up to 6.0 ps better at FF and 12.9 ps better at
SS, and setup at the outputs up to 13.2 ps worse (views-1). A top that closes
hold on the Liberty must therefore keep a hold margin of 6 ps at FF and
13 ps at SS on every path into and out of the block, or confirm those paths
in flat timing with the routed netlist and SPEF. Sign-off drove the clock
pins as in Section 6, and the inner paths were not timed at other clock
slews.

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

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, stitched
by location (dmrs_jce Interface Specification, Section 3.5). Chain 15 holds
the ``cfg_clk`` domain and the other chains the ``clk`` domain, so no chain
mixes the two clocks. ``scan_en`` is the scan enable of every flop and the
test enable of every clock gate, so all gates are open while it is high. It
must be 0 in ``func``. In ``shift`` both clocks run at 10 ns, and the scan
ports have 2.5 ns each way. The chain lengths are listed below.

.. table:: Scan chains (route-11)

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

.. table:: Power of one instance (route-11, signoff-5)

   ==================================  ===========  ===========
   Figure                              TT           SS
   ==================================  ===========  ===========
   Standard cells, full load           40.7 mW      35.5 mW
   Standard cells, idle                1.32 mW      3.19 mW
   Macros by their view, full load     60.3 mW      60.3 mW
   Macros by their view, idle          2.07 mW      2.07 mW
   Block, full load                    101.0 mW     95.7 mW
   Block, idle                         3.39 mW      5.26 mW
   Sign-off total, full load           124.5 mW     not run
   Idle to full load, standard cells   3.24%        8.98%
   ==================================  ===========  ===========

98.96% of the flops are behind a clock gate (route-11). The four instances
of the chip draw 498 mW at full load by sign-off's total at TT, and 13.6 mW
(TT) or 21.0 mW (SS) at idle.

The block is held to a static IR drop of 3% of the supply per rail. Its own
drop, from the M9 pins to the cells at the workload's power, is 0.30% of the
supply (2.09 mV at the typical 0.70 V at which sign-off judges it,
signoff-5), which leaves 2.70% to the chip grid down to those pins. The
layout flow's own analysis, at the slow corner with default activity and
260 mW, read 1.74% (route-11).

12 Sources of the figures
=========================

The figures above are read as listed below. After a new final layout each
is refreshed from the same source.

.. table:: Sources

   ===============================  =======  =====================================================
   Figures                          Section  Source
   ===============================  =======  =====================================================
   Outline, pin map                 3        LEF of ``make views``, checked against the final DEF
   Straps on M8 and M9              4        Power grid settings of the layout flow, final DEF
   Insertion and skew of clk        6        ``make clock-figures``
   Insertion and skew of cfg_clk    6        Hand-off views against layout and sign-off, Section 4
   Port timing of the Liberty       7        Liberty of ``make views`` in a timing session as in
                                             Hand-off views against layout and sign-off, Section 3
   Sign-off port slack              7        Sign-off's slack of each port, functional mode
   Liberty against flat timing      2, 7     Hand-off views against layout and sign-off, Section 3
   Worst hold, inner hold           7        Sign-off's slack check (hold at FF)
   Scan chains                      10       Scan stitching report of the layout flow
   Power, idle ratio, gated share   11       ``make power-ratio``, sign-off's power figure
   IR drop                          11       Sign-off's IR drop figure, layout flow's own report
   ===============================  =======  =====================================================
