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

5 Not checked
=============

The LEF was not read back by a router, and the chip grid was not connected
to it. The GDS was not compared with the LEF. The models were checked in
the functional mode alone, and the offset between the flat session and
sign-off at the output ports is not explained. The paths through the macros
rest on their typical-only timing view, so the arcs of both models that pass
through it are estimates. The comparison scripts were run from a scratch
folder and are not part of the project.
