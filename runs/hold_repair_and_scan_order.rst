..
   ---------------------------------------------------------------------------
   hold_repair_and_scan_order.rst  Hold repair at its cause, and clean routes
   ---------------------------------------------------------------------------

=====================================
Hold repair and scan order
=====================================

1 Runs
======

Route-11 met timing at sign-off with 14,753 delay cells, 15% of its 98,207
cells, and 11,293 of the cells that hold repair inserted fed scan inputs.
Its global route kept 13 tracks over the capacity held back for detailed
routing. The runs below took the cause of each in turn. Each ran the whole
flow from the floorplan on 8 threads unless noted, and the figures are the
flow's own, on extracted wires for the routed stages.

=========  ==================================================================
Run        Change against the run before
=========  ==================================================================
route-12   Chains restitched along the tree, parasitics read before the
           constraints, ECO hold margin 3 ps plus 3 ps on ports (8 ps on all
           before), clock transition limit of 74 ps in the constraints, M6
           power straps at 10.8 um per net (5.4 um before), channel tops at
           40% in global placement (50% before)
route-13   Buffers on scan links over 15 um and at the chain ends, which took
           setup behind the tree from -75.5 to -8.5 ps, but after routing
           only from +11.7 to +13.0 ps (not taken)
route-14   As route-12, with the macro clock buffers five tree levels above
           the nearest leaf (four before) and global-route setup repair
           aimed at 25 ps
route-15   As route-14, with 0.28 of M3 kept back for detailed routing (0.30
           before)
route-16   As route-15, with the macro clock buffers back at four levels
route-17   As route-16, with 0.33 of M2 and 0.26 of M3 kept back
route-18   As route-17, with the tree drivers that feed macro clock buffers
           sized up to the root buffer (final layout)
=========  ==================================================================

Trials at global route that decided the channel tops and M6 ran 4 threads
side by side from the route-12 scripts: M6 at 10.8 um left 7 tracks over
(grt-7), with a pin-edge placement halo of 1.08 um as well 3 (grt-8, not
taken), and with the channel tops at 40% none (grt-9). M6 back at 5.4 um
with the rest of route-15 left 5 (grt-10). M5 straps of 0.408 um, tried for
the drop (grt-11), left 22.

2 Shift hold on the scan links
==============================

The sample below was read on the tree of route-11 before hold repair, in
``shift`` at FF on the placement's wire estimate. Of the 18,950 scan inputs,
1,772 missed hold and 3,861 had under 5 ps. A typical ``clk`` link joined two
flops of the output store on different fine clock gates, whose clock paths
part below the fourth tree level.

.. code-block:: text

   Startpoint: u_output.store[29][37]$_DFFE_PP_
   Endpoint:   u_output.store[31][37]$_DFFE_PP_      (SI)
     launch clock at CLK   184.9   clk to QN 28.6   arrival 213.5
     capture clock at CLK  217.2   uncertainty 10.0   CRPR -21.3
     library hold time       4.1   required 210.0    slack +3.6

The capture flop sat 32 ps later on the tree, and the common path gave only
21 ps back, since the 5% derate applies to the 100 ps of uncommon clock path
on each side. The SI hold time (about 4 ps) and the uncertainty (10 ps) were
small beside that. A link whose two flops hang on one leaf keeps its whole
clock path in common, and meets hold by the clock-to-output delay, about
28 ps, less 14 ps. The chains had been stitched by location after global
placement, before any tree existed, and 13,055 of the 18,950 links joined
flops on different leaves.

Every ``cfg_clk`` link missed by 270 to 285 ps, because the clock's 0.3 ns
uncertainty applies to hold as well, and no order helps there.

The fix restitches each domain's chain once the tree is built (flow/
scan_order.tcl, sourced by the clock tree stage): the flops are taken in the
order of their tree, each leaf's flops by nearest neighbour and the branches
of a net by the nearest centroid from the last flop taken, and the 15 equal
runs of the ``clk`` order are handed to the chains west to east as their
ports stand. Repeaters that only fed the old links are removed. On the same
tree, the links between leaves fell to 2,561 and the scan inputs under 5 ps
to 237, 149 of them on the ``cfg_clk`` chain. The scan wire fell from
71,552 um to 51,524 um, and its 99th percentile from 31.9 um to 25.4 um.

3 Flow against sign-off
=======================

Sign-off read the worst ``cfg_clk`` hold of route-10 3.5 ps below the flow.
The same path on route-11 is listed below from both.

.. code-block:: text

                                    flow (route-11 ECO)   sign-off (signoff-5, FF)
   reference register of budget     blocked               sync_out[31]
   its clock arrival                62.2 ps               59.5 ps
   cfg_addr[3] to core_addr[3] D    311.3 ps              309.4 ps
   capture clock                    69.5 ps               69.2 ps
   slack                            +9.4 ps               +5.1 ps

The port budgets count from a register near the mean clock arrival, which the
timing helper picks when the constraints are read. The flow read the
constraints before the routed parasitics, so it picked a register 2.7 ps
later than sign-off did, which read its parasitics first. Register paths read
alike in both (``clk`` hold +8.1 ps in route-11 and signoff-5), since the flow
extracts with the same rules. The stages now estimate or extract their
parasitics before they read the constraints. With several corners loaded the
flow still picks the register that is nearest the mean over both corners,
where sign-off takes it at one corner, so the routed ECO keeps 3 ps of hold
on register paths and 3 ps more on port paths, in place of 8 ps on every
path.

4 Macro inputs
==============

With the chains restitched, route-12 padded 1,969 write data inputs of the
macros, about 125 of each, where route-11 padded 580. On the tree the write
data inputs of macro 4 met hold by 12.4 ps at FF, above the repair's margin
of 5 ps. Setup repair behind the tree then resized 21,287 cells, most of them
on paths that met, and the inverters between the data registers and the
macro pins came out faster.

Route-14 and route-15 hung the macro clock buffers five tree levels above the
nearest leaf instead of four, which clocked the macros 36 to 67 ps ahead of
the registers' mean at SS (14 to 41 ps at four levels in route-12), and the
padded macro inputs fell to 760. The clock figures of route-15 then failed:
the wire from the upper tree net to each buffer beside its macro reached up
to 141 ps of transition against the limit of 74 ps, and register skew rose to
61.7 ps. A trial that put the buffer beside the driver of its source net
instead reached 301 ps at the macro pin on the placement's estimate. The
buffers went back to four levels (route-16), and the padding of the macro
inputs stays. In route-17 the clock figures still found 5 tree pins over the
limit, up to 85.3 ps: one BUFx6f tree driver carried four macro buffers, two
of them about 110 um away. Route-18 sizes each tree driver that feeds macro
buffers (6 of them) up to the root buffer, and its worst tree pin is 64.1 ps
at SS.

5 Global route
==============

Route-11 kept 13 tracks over the capacity held back for detailed routing,
single tracks on M6 and M2 to M4 beside the macros' address and control pins
at the channel tops and at the band's top edge. Every other M6 power strap
was dropped (M6 carries little of the drop, which M8 spreads with straps of
over five times its width), and the channel tops were held to 40% in global
placement, which took a trial to none (grt-9). The runs that followed kept 0
to 2 single tracks over, each time at another gcell edge of a channel's write
data stretch on M2 or M3 (route-13 to route-16). Keeping 0.33 of M2 and 0.26
of M3 back cleared them in a trial (grt-12) and in route-17, but route-18,
whose tree differs from route-17's only in six driver sizes, again kept one
M3 track over, on one gcell edge that has free tracks. Detailed routing left
no marker in any of these runs. The last track is not fixed at a cause.

The grid change costs drop. The flow's own estimate at SS with the default
activity (255 mW, macros at 1.5 mW each) rose from 1.74% on route-11 to
2.73% on route-18, mostly along the M5 straps, which now run twice as far to
an M6 strap. On route-18 the estimate takes 251 mW and gives 2.73% on VDD and
2.36% on VSS. Wider M5 straps took the placement's estimate back from 1.31% to
1.02% but left 22 tracks over at global route (grt-11).

6 Results
=========

The figures of route-11 and of the final layout, route-18, are listed below.
Flow figures are the flow's own on extracted wires, and the power ratio comes
from make power-ratio on each final netlist (an estimate on the typical-only
macro view). Delay cells are the kit's
HB cells, and the classes count the cells that hold repair inserted by the
pins that they finally feed.

===========================================  ===============  ===============
Figure                                       route-11         route-18
===========================================  ===============  ===============
Placed cells                                 80,529           80,578
Placed utilization                           61.96%           62.00%
Final cells                                  98,207           91,648
Delay cells                                  14,753 (15.0%)   7,189 (7.8%)
Inserted cells feeding scan inputs           11,293           2,119
of these on the ``cfg_clk`` chain            1,394            1,408
Inserted cells feeding ``cfg_clk`` data      1,042            1,053
Inserted cells feeding macro inputs          624              1,986
Links between clock leaves                   13,055           2,561
Setup at SS, flow                            +27.0 ps         +38.1 ps
Hold at FF, flow, ``clk`` / ``cfg_clk``      +8.1 / +8.6 ps   +8.3 / +6.0 ps
Worst clock tree pin at SS                   61.2 ps          64.1 ps
Register skew at SS                          29.3 ps          25.3 ps
Global route tracks over kept capacity       13               1
Drop at SS, default activity, flow           1.74%            2.73%
Idle to full-load cell power, SS / TT        8.98% / 3.24%    9.37% / 3.41%
===========================================  ===============  ===============

7 What limits the aim
=====================

The aim was under a quarter of the scan input padding (2,823 cells) and under
5% of all cells as delay cells. The scan inputs now take 2,119 inserted
cells, 19% of route-11's. The delay cells are 7.8% of the cells. Of them,
2,461 serve ``cfg_clk`` paths, whose 0.3 ns hold uncertainty needs about
0.3 ns of delay cells on every register-to-register path and scan link of
that domain at FF, and 1,986 pad the macros' write data inputs, where setup
repair's resizing leaves the inverter in front of each pin faster than the
50 ps hold time of the typical-only macro view allows. Without those two
classes the delay cells would be under 3% of the cells.

8 Not checked
=============

No run tried lockup latches or a slower Vt for the ``cfg_clk`` delay
cells: with the same hold uncertainty on every edge a latch does not remove
the check, and the plan keeps logic in LVT and SLVT. No run limited setup
repair behind the tree to failing paths, which might leave the macro input
inverters as they were. The port margin of 3 ps over register paths is
not derived from a measurement of the reference register's spread between
corners.

