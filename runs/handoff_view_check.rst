..
   ---------------------------------------------------------------------------
   handoff_view_check.rst  Hand-off views checked against layout and sign-off
   ---------------------------------------------------------------------------

==========================================
Hand-off views against layout and sign-off
==========================================

1 Run
=====

Run views-1 built the hand-off views with ``make views`` and ``make handoff``
from a copy of the final database of route-11 (6_final.odb, whose DEF has
SHA-256 67061f14...), which is the layout that signoff-5 judged. The copies
were named by ``VIEWS_DB`` and ``VIEWS_GDS``, so make did not touch the layout
stages. The build took 56 s with two sessions at a time on two threads each,
and 61 s one session at a time on four threads. Both builds gave the same
bytes for the LEF, both Liberty files, the netlist, the SPEF and the SDC.
Their bodies are also equal to the views that the same database gave before
the banner was added, except for the obstruction on M9 (section 2), and
sign-off's rebuilt check passed on the committed copies::

  PASS  rebuilt      3 of 3 items passed, 2 s

2 Abstract against the DEF
==========================

The LEF of views-1 was compared with 6_final.def of route-11, pin by pin. The
results are listed below.

=====================================  ===============================  ===============================
Item                                   LEF                              DEF
=====================================  ===============================  ===============================
Outline                                346.68 x 173.34 um               die 346.68 x 173.34 um
Signal pins                            403                              403, same names and directions
Pin shapes                             0.024 x 0.084 um at the edge     equal rectangles, 0 differ
West edge, M4                          144 ``s_axis_*``, y 58.99-86.64  same
East edge, M4                          147 ``m_axis_*``, y 16.94-70.90  same
South edge, M5                         112 (clocks, resets, register    same
                                       port, scan), x 10.86-335.82
VDD and VSS                            64 rectangles each on M9,        64 M9 stripes each, same centres
                                       1.6 um wide, 5.4 um pitch
Obstructions                           M1 to M8 and the Vt layers over  
                                       the whole outline
=====================================  ===============================  ===============================

The abstract writer obstructs every layer that the block uses over the
whole outline, M9 included, on top of the VDD and VSS pins. M9 holds only
the supply stripes, each of which is a pin, so the obstruction would keep
the chip grid off the pins it must land on. The view script now drops the
M9 obstruction, and the LEF of views-1 has none.

3 Timing models against flat timing
===================================

Each model was checked in three timing sessions of the same corner. The flat
session read the final database, the libraries of the corner and the SPEF
of signoff-5, with the functional SDC. The model session read the Liberty of
views-1 in a wrapper netlist with the same ports. Both reported the worst
setup and hold slack of every port, from each input and to each output.

The flat session was first run with the SDC as it stands. Its slack of the
input ports agrees with signoff-5's to 0.4 ps at both corners, except the
hold of ``cfg_req``, which reads 6.0 ps lower at SS and 5.6 ps lower at FF. Its slack of the output ports reads 15 to 48 ps
lower at SS and 0 to 27 ps lower at FF, in setup and hold alike, with the
same constraints. The cause was not found. The session is on the safe side
of sign-off there.

Because the model has no register to refer the port budgets to, the
comparison itself counts every budget from the clock port, in both
sessions. The differences of model slack minus flat slack (ps), by port
group, are listed below. OCV is the 5% derate of the block's constraints,
applied at the top to the model as well. The reset inputs are left out,
since their paths are bounded by a maximum delay that the model does not
carry.

=================  =======  ==============  ==============  ==============  ==============
Ports              Check    Ideal clocks,   Propagated,     Propagated      Propagated
                            SS              SS              and OCV, SS     and OCV, FF
=================  =======  ==============  ==============  ==============  ==============
``s_axis_*`` in    setup    -265 to -260    -1.1 to +4.3    -2.2 to +3.3    -0.9 to +2.0
``s_axis_*`` in    hold     +366 to +371    -1.6 to +3.2    -2.6 to +2.2    -2.3 to +0.7
``m_axis_*`` out   setup    +380 to +388    +12.9 to +21.2  -13.2 to -3.8   -7.1 to -2.6
``m_axis_*`` out   hold     -241 to -229    +23.8 to +35.7  +2.8 to +11.4   +1.9 to +6.0
``cfg_*`` in       hold     +127 to +137    +2.5 to +13.2   +2.2 to +12.9   +0.9 to +5.5
``cfg_*`` out      setup    +159 to +167    +35.7 to +43.0  -12.1 to -3.4   -5.8 to -1.6
``cfg_*`` out      hold     -66 to -51      +40.8 to +56.2  +2.9 to +11.6   +1.1 to +5.1
=================  =======  ==============  ==============  ==============  ==============

The model carries the clock insertion in ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its clock pins, which the timer applies only
to propagated clocks. With ideal clocks the clock to output of
``m_axis_tdata[5]`` read 147 ps at SS, and 496 ps with propagated clocks.
The chip must therefore time the block with propagated clocks. The model
holds no derate of its own. With the same 5% OCV at the top as in the block,
it tracks flat timing to 13 ps at SS and 7 ps at FF, pessimistic in setup at
the outputs and up to 12.9 ps at SS and 6.0 ps at FF optimistic in hold.

The Liberty figures of each port group, at both corners, are given in the
dmrs_jce Integration Notes, Section 7. They were read in the model session
with propagated clocks, a clock slew at the pins of 45.6 ps at SS and 23.3 ps
at FF (the clock port slew of route-11), a ``BUFx4_ASAP7_75t_L`` on every
data input, 5 fF on every output, and no derate or uncertainty.

4 Insertion of cfg_clk
======================

The clock figures of make give ``clk`` alone. The insertion of ``cfg_clk``
was read in one more session per corner, with the wires extracted and the
constraints read as the clock figures do. The session gave the same ``clk``
figures as the clock figures of route-11, and the following for the 149
flops of ``cfg_clk``.

==========  ==================  ==========  ==========
Corner      Earliest to latest  Mean        Skew
==========  ==================  ==========  ==========
SS          97.4 to 124.5 ps    109.9 ps    7.7 ps
FF          57.0 to 72.5 ps     64.6 ps     4.8 ps
==========  ==================  ==========  ==========

5 Views of route-18 (views-2)
=============================

Run views-2 repeated the checks of sections 2 and 3 on the views of the
final layout of route-18 (6_final.def with SHA-256 7f6fdf6e...), which is
the layout that signoff-6 judged. The views were those that ``make views``
had built in the main build folder. The fresh clone of signoff-6 rebuilt
the same DEF, LEF, Liberty files, netlist and SPEF byte for byte, and its
rebuilt check passed on the committed copies. The sessions ran from a
scratch copy of the database and views, one thread each and two at a time.
The flat sessions read the SPEF of signoff-6, and the comparison took
sign-off's slack from the timing reports of signoff-6 at the same corner.

The LEF is byte for byte the LEF of views-1, and the comparison with the DEF
gave the same result as in section 2: 403 signal pins with equal names,
directions and shapes, the same spans on each edge, 64 M9 pins of each
supply net on the centres of the DEF's M9 stripes, and no M9 obstruction.

The flat session with the SDC as it stands agrees with signoff-6 to 0.7 ps
at the input ports at both corners, apart from the setup of
``m_axis_tready`` at SS, which reads 6.9 ps lower. At the output ports it
again reads lower, by the same amount in setup and in hold. The offsets are
listed below.

==========================  ==============  ==============
Outputs                     SS (ps)         FF (ps)
==========================  ==============  ==============
``m_axis_*``                43.4 to 43.6    9.7 to 16.6
``s_axis_tready``           32.8 to 33.0    25.1 to 25.2
``scan_out[0:14]``          23.2 to 43.6    13.3 to 25.3
``cfg_ack``, ``cfg_rdata``  14.8 to 15.0    0 to 8.4
``scan_out[15]``            10.8            8.3
==========================  ==============  ==============

Signoff-6 counts the port budgets from ``u_smoother.out_data[22]`` (clk) and
``u_cfg_port.core_wdata[5]`` (cfg_clk) at SS, and from
``u_output.store[19][138]`` and ``u_cfg_port.cfg_rdata[20]`` at FF. Since
the inputs agree, the reference register alone does not explain the
offset, and its cause is still not found. The session stays on the safe side
of sign-off.

The differences of model slack minus flat slack (ps) are listed below,
counted from the clock port in both sessions as in section 3. The reset
inputs are left out again.

=================  =======  ==============  ==============  ==============
Ports              Check    Propagated,     Propagated      Propagated
                            SS              and OCV, SS     and OCV, FF
=================  =======  ==============  ==============  ==============
``s_axis_*`` in    setup    -0.9 to +3.4    -1.8 to +2.4    -0.8 to +1.4
``s_axis_*`` in    hold     -2.0 to +0.6    -2.9 to -0.4    -1.9 to -0.7
``m_axis_*`` out   setup    +12.3 to +21.0  -12.8 to -3.0   -6.8 to -1.7
``m_axis_*`` out   hold     +23.1 to +35.0  +1.8 to +11.4   +0.8 to +5.4
``cfg_*`` in       setup    -15.9 to -1.4   -16.2 to -1.6   -7.4 to -0.8
``cfg_*`` in       hold     +2.3 to +10.3   +2.0 to +10.0   +0.8 to +4.2
``cfg_*`` out      setup    +35.5 to +51.7  -15.3 to -5.9   -7.5 to -2.6
``cfg_*`` out      hold     +42.5 to +68.6  +5.1 to +13.8   +2.2 to +5.9
=================  =======  ==============  ==============  ==============

With the 5% OCV applied at the top, the models track flat timing to 16.2 ps
at SS and 7.5 ps at FF. They are pessimistic in setup at the outputs and at
``cfg_req`` (-16.2 ps at SS), and optimistic in hold by up to 13.8 ps at SS
and 5.9 ps at FF, both at the register port outputs. Against views-1 the
hold optimism grew by 0.9 ps at SS and fell by 0.1 ps at FF, so the hold
margin that the dmrs_jce Integration Notes, Section 7, ask of the top is
14 ps at SS and stays 6 ps at FF.

The Liberty figures of each port group were read as in section 3, with the
clock slew at the pins of route-18 (43.3 ps at SS and 22.0 ps at FF), and
are given with signoff-6's slack in the dmrs_jce Integration Notes, Section
7. The longest setup of the register port, 1,524.6 ps at SS, is that of
``cfg_req``. In views-1 it was 868.4 ps, and the other 41 inputs now need at
most 849.4 ps. The clock figures of make now give the insertion of
``cfg_clk`` as well, so the session of section 4 was not repeated.

6 Not checked
=============

The LEF was not read back by a router, and the chip grid was not connected
to it. The GDS was not compared with the LEF. The models were checked in
the functional mode alone, and the offset between the flat session and
sign-off at the output ports is not explained in either run. In views-2 the
views were not rebuilt on other thread counts, and the model with ideal
clocks was not run. The paths through the macros rest on their typical-only
timing view, so the arcs of both models that pass through it are estimates.
The comparison scripts were run from a scratch folder and are not part of
the project.
