..
   ---------------------------------------------------------------------------
   reset_scan_and_gating_checks.rst  Four-state reset, scan shift, gated flops
   ---------------------------------------------------------------------------

==========================================
Reset, scan shift and gated-flop checks
==========================================

1 Runs
======

Three of the project's own checks were run on two threads, and each was
also given a broken input to see it fail. The reset check ran on the RTL as
committed (last RTL change 59b941c, two lanes). The scan and gated-flop
checks ran on the netlist written from the placed database of the two-lane
synthesis (place-5, with 79,476 placed cells and 18,955 flops), the same
database that placement reported 98.95% gated flops for. The commands are
listed below.

======================== =============================== ===========
Target                   Check                           Run time
======================== =============================== ===========
``make check-reset``     Four-state reset from unknown   under 1 s
``make check-scan``      Shift through all 16 chains     18 s
``make check-gating``    Flops behind a clock gate       3 s
======================== =============================== ===========

The placed netlist is written to the checks' own build folder, so the two
netlist checks do not rebuild it while its database is unchanged. The runs
here were made with ``make -o build/flow/3_place.odb``, because the RTL in the
work tree had moved on from the placed database.

Since then ``make check-scan`` and ``make check-gating`` read the handed-off
netlist (build/views/dmrs_jce.v), which the layout view writes from the
final database with the clock tree, the hold cells and the routed ECO.
``make check-scan-placed`` still shifts the placed netlist, so a stitching
fault shows before routing. The run on the final layout of route-18 is
given in section 6.

2 Four-state reset
==================

The RTL runs in four states from time 0 with every register, the macro
contents and the clock gate latches unknown. ``rst_n`` is held low for
45.9 ns and ``cfg_rst_n`` for 20 ns, the minimum lengths that the dmrs_jce
Interface Specification, Section 3.4, gave at the time, with both clocks
running (``cfg_clk`` 3.3 ns out of phase). The minimum of ``cfg_rst_n`` was
later raised to 44.5 ns (dmrs_jce Design Review, finding D10).

From the release of the later reset, every control output is sampled once a
cycle of its clock, midway through the cycle. These are ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` on ``clk``, and
``cfg_ack`` on ``cfg_clk``. ``m_axis_tdata`` on a valid beat and
``cfg_rdata`` under ``cfg_ack`` are checked as well. The run idles for 4,000
cycles, reads ``ID``, sends one legal one-slot tile of 384 beats and waits
for its output.

The results of that first run are listed below.

=================================== ==========================
Figure                              Result
=================================== ==========================
Samples on ``clk``                  6,741
Samples on ``cfg_clk``              500
Unknown control samples             0
Unknown data on valid beats         0
``ID`` read                         0x4A434501
Output beats (192 + 1 information)  193, one with tlast
=================================== ==========================

The runs with a broken input are listed below. Each ended with exit 1.

=============================================== ==========================================
Input                                           Outcome
=============================================== ==========================================
``rst_n`` low for 20 ns                         242,933 unknown samples, no output tile,
                                                ``ID`` read 0, stopped at 60 us
``rst_n`` low for 35 to 38 ns                   ``cfg_ack`` unknown at 38.3 ns
``rst_n`` low for 39 ns                         passes
RTL copy without the reset of ``m_axis_tuser``  5,783 unknown samples of ``m_axis_tuser``
=============================================== ==========================================

The short resets show where the margin lies. ``cfg_ack`` is unknown until the
fifth rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls (43.3 ns here),
because the configuration reset passes a synchronizer and its distribution
register before it clears the port. This agreed with the dmrs_jce Interface
Specification, Section 3.3, as it then stood, which allowed an acknowledge at
any of the first five edges. A reset of ``cfg_rst_n`` alone at 20 ns from an
unknown state therefore leaves ``cfg_ack`` unknown for about two cycles after
its release. The check samples from the release of both resets, as the
power-up case needs, and is not run with ``cfg_rst_n`` alone. The fix of
finding D10 later cleared the port straight from the synchronizer, and the
specification now allows the first three edges only.

The bench now holds ``cfg_rst_n`` low for 44.5 ns by default, the minimum of
the dmrs_jce Interface Specification, Section 3.4, and ``rst_n`` for 45.9 ns
as before. That run (checks-reset-2, ``make check-reset`` on the RTL of
release 1.0, two threads, 2.6 s) passed with the same figures as the table
above: 6,741 samples on ``clk``, 500 on ``cfg_clk``, no unknown control
sample, no unknown data on a valid beat, ``ID`` read 0x4A434501 and 193
output beats with one ``tlast``. In the same session ``rst_n`` low for 20 ns
failed again (242,832 unknown control samples, ``ID`` read 0, exit 1), and
``cfg_rst_n`` low for 20 ns and for 8 ns with ``rst_n`` at 45.9 ns passed,
since the core reset waits for the configuration side's answer.

3 Scan shift
============

The check traces each chain from ``scan_out[i]`` back to ``scan_in[i]``
through scan flops, buffers and inverters, and fails on a chain that ends
anywhere else, on a flop on two chains or on none, and on a core chain with a
flop outside ``clk`` or chain 15 with one outside ``cfg_clk``. Every
``SDFH`` link inverts, so a chain's output is the input delayed by its length
and inverted when the count of flops and inverters is odd.

The netlist then runs in shift mode with ``scan_en`` at 1, both clocks at
10 ns and ``cfg_clk`` 3 ns out of phase. Each chain takes its own
pseudo-random stream for twice the longest chain plus 64 cycles, and each
``scan_out`` is compared at every cycle once its chain is full. The cells
come from run-time copies of the kit's RVT models, renamed to the LVT and
SLVT cells that the netlist uses, and the macro from the project's own model.
The timing paths of the cell models are off, and each flop output has 20 ps
of delay so that a clock behind extra zero-delay gates never catches a
neighbour's new value. A run without that delay also passed on this netlist,
which has no clock tree yet.

The traced chains and the shift results are listed below.

======= ======= ========== ========= ========== ===========
Chain   Flops   Inverting  Buffers   Compared   Mismatches
======= ======= ========== ========= ========== ===========
0       1,253   yes        37        1,319      0
1       1,254   no         71        1,318      0
2       1,253   yes        152       1,319      0
3       1,254   no         198       1,318      0
4       1,254   no         118       1,318      0
5       1,253   yes        47        1,319      0
6       1,254   no         56        1,318      0
7       1,253   yes        41        1,319      0
8       1,254   no         55        1,318      0
9       1,254   no         41        1,318      0
10      1,253   yes        23        1,319      0
11      1,254   no         16        1,318      0
12      1,253   yes        6         1,319      0
13      1,254   no         22        1,318      0
14      1,254   no         2         1,318      0
15      151     yes        3         2,421      0
======= ======= ========== ========= ========== ===========

All 18,955 flops are on a chain, chains 0 to 14 on ``clk`` and chain 15 on
``cfg_clk``. The buffer column counts the repair buffers and inverters on the
scan paths, which pass the pattern unchanged in parity.

For the broken input, a copy of the netlist had the scan input of the 601st
flop of chain 7 tied to 0. The trace failed (chain 7 ends on a constant
after 653 flops, and 600 flops are on no chain). Shifted with the chain table
of the intact netlist, chain 7 gave 655 mismatches in 1,319 compared bits
and the others none, and the check ended with exit 1.

4 Gated flops
=============

The check traces the clock pin of every flop back to its port through
buffers, inverters and clock gates, and counts a flop as gated when a clock
gate lies on the way. It fails below 90%, and on any clock pin that does not
reach ``clk`` or ``cfg_clk``. The counts are listed below.

=========== ========= =======
Clock       Gated     Free
=========== ========= =======
``clk``     18,684    120
``cfg_clk`` 72        79
=========== ========= =======

This gives 18,756 of 18,955 flops, 98.95%, as placement reported. The free
flops are the register port (75), the register file (90), the reset
distribution (20), the ingest skid buffer (5) and the nine gate enable
registers.

A netlist copy with all 2,126 clock gates replaced by buffers gave 0.00%
and failed with exit 1. With only the 2,117 fine gates replaced, the nine
unit gates alone still held 96.90% of the flops behind a gate.

5 Scan shift on the port-buffered netlist
=========================================

Once every switching port had a buffer (route-7), the trace found no flop
on any chain. The trace walks back from each ``scan_out`` net and stopped on
any port net, so it stopped at once on the output port itself, which a port
buffer now drives. It now stops only on an input port other than the
chain's own ``scan_in``. On the placed netlist of route-7 (88,015 cells) the
trace then found all 18,950 flops on the 16 chains, 149 to 1,254 long, and
every chain shifted with no mismatch.

A netlist copy in which the buffer on ``scan_out[0]`` was fed from another
chain's flop failed the trace (chain 0 reached ``scan_in[10]``, and the
flops of chain 10 stood on two chains), with exit 1.

6 Checks on the handed-off netlist of route-18
==============================================

The three checks ran on two threads after ``make views`` on the final layout
of route-18. The reset check on the RTL gave the same figures as in section
2 and passed. The netlist checks read build/views/dmrs_jce.v, with 234,213
cells and 18,950 flops. The trace found every flop on a chain, and every
chain shifted without a mismatch, as listed below.

======= ======= ========== ========= ========== ===========
Chain   Flops   Inverting  Buffers   Compared   Mismatches
======= ======= ========== ========= ========== ===========
0       1,253   yes        67        1,319      0
1       1,254   no         45        1,318      0
2       1,254   no         134       1,318      0
3       1,253   yes        96        1,319      0
4       1,253   yes        36        1,319      0
5       1,253   yes        60        1,319      0
6       1,254   no         83        1,318      0
7       1,253   yes        74        1,319      0
8       1,253   yes        45        1,319      0
9       1,254   no         48        1,318      0
10      1,253   yes        97        1,319      0
11      1,253   yes        85        1,319      0
12      1,254   no         50        1,318      0
13      1,254   no         90        1,318      0
14      1,253   yes        96        1,319      0
15      149     yes        1,435     2,423      0
======= ======= ========== ========= ========== ===========

The chains were restitched along the clock tree once it was built, and
their lengths equal those of the scan order report of the clock tree stage.
The buffer column now counts the hold cells as well, 2,541
on all scan paths. Chain 15 carries 1,435 of them, which the 300 ps hold
uncertainty of ``cfg_clk`` puts on its links. The shift ran with the 20 ps
delay on each flop output.

For the broken input, a copy of the handed-off netlist in a scratch folder
had the scan input of ``u_registers.tiles[14]`` tied to 0. The trace failed
(chain 5 ends on a constant after 1,050 flops, and 203 flops are on no
chain), chain 5 gave 772 mismatches in 1,522 compared bits and the others
none, and the check ended with exit 1.

The gated-flop check on the same netlist counted the flops below.

=========== ========= =======
Clock       Gated     Free
=========== ========= =======
``clk``     18,681    120
``cfg_clk`` 72        77
=========== ========= =======

This gives 18,753 of 18,950 flops, 98.96%, and the check passed. The free
flops are the register file (90), the register port (75), the reset
distribution (18), the nine gate enable registers and the ingest skid
buffer (5).

The clock figures and the power ratio ran in the same session on the same
layout. Both passed, and their lines are given below. Shift mode gave the
same clock figures as func at both corners.

.. code-block:: text

   CLOCK SS func insertion 274.1 to 348.6 ps, register skew 25.3 ps, macro skew 14.4 ps,
         cfg_clk insertion 89.2 to 119.6 ps, worst tree slew 64.1 ps, 0 over the limit
   CLOCK FF func insertion 159.5 to 210.4 ps, register skew 23.9 ps, macro skew 13.9 ps,
         cfg_clk insertion 52.9 to 68.9 ps, worst tree slew 52.3 ps, 0 over the limit
   PASS power slow: idle 3.408 mW, full 36.359 mW, ratio 9.37% (limit 15%)
   PASS power typical: idle 1.415 mW, full 41.456 mW, ratio 3.41% (limit 15%)

The mean insertions of the clock figures are listed below. The macro mean
lies 56.3 ps (SS) and 31.2 ps (FF) before the register mean. The macros take
60.27 mW at full load and 2.07 mW at idle by their view at both corners,
which the ratio leaves out.

==========================  ==========  ==========  ==========
Sinks                       Count       SS (ps)     FF (ps)
==========================  ==========  ==========  ==========
``clk`` register clock      18,801      307.0       180.8
``clk`` macro clock         16          250.6       149.6
``cfg_clk`` register clock  149         103.5       60.8
==========================  ==========  ==========  ==========

7 Not checked
=============

``make check-scan-placed`` was not run on the placed netlist of route-18.
On the handed-off netlist the scan check was not run without the flop
output delay, and the broken input of the gated-flop check was not
repeated. The scan check shifts and does not
capture. The reset check ran with one ``cfg_clk`` phase, with both resets
falling at time 0, and not with ``cfg_rst_n`` alone. Verilator was not used for any of the
three.
