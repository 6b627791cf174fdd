..
   ---------------------------------------------------------------------------
   worst_paths.rst  Worst setup and hold paths of the final sign-off run
   ---------------------------------------------------------------------------

=====================================
Worst paths
=====================================

1 Run
=====

The paths below come from the timing reports of signoff-6, the whole
sign-off run of commit 9b418ca (route-18) from a fresh clone, which reads
the layout flat with its own extraction, one corner at a time. Slack is in
ps. Paths through the macros rest on the typical-only memory view.

2 Setup, func at SS
===================

The five worst register paths of ``clk`` at SS are listed below. The
port and crossing paths of the report, bounded at one core period, have over
360 ps.

=====  =====================================  =========================================  ========
Slack  Startpoint                             Endpoint                                   Unit
=====  =====================================  =========================================  ========
+42.2  ``active_c1[2]``                       ``product_inner[2][19]``                   smoother
+44.0  ``g_lane[1].input_estimate[31]``       ``g_lane[1].product_is[25]``               combiner
+44.2  ``g_lane[1].total_re[1]``              ``g_lane[1].scaled_high_re[30]``           combiner
+44.4  ``g_cordic[0].count[0]``               ``g_cordic[0].z[23]``                      tracker
+44.4  ``g_lane[0].input_estimate[1]``        ``g_lane[0].product_rr[23]``               correlator
=====  =====================================  =========================================  ========

Each is one partial-product stage of a multiplier or the CORDIC's angle
update, as planned in the dmrs_jce Block Specification, Section 12. The worst
path takes a tap select of the smoother through a select, an XNOR of the
Booth recoding and a carry-save row of full adders and majority gates into
the product register. The five lie within 2.2 ps of each other, so the
margin is spread over the datapath rather than held by one path.

For more setup margin the next steps would be, in this order: aim the routed
repair at a setup margin as the global route repair is (25 ps there kept
+38.1 ps after routing in route-18), allow more SLVT (11.5% of the placed
cells against the limit of 28%), and move the clock of the multiplier
product registers by a buffer where their next stage has room. A second
register stage in the multipliers would take more, but the RTL is frozen.

3 Hold, FF
==========

The five worst hold paths at FF are listed below. Both modes report the same
five, since ``scan_en`` leaves these paths as they are.

=====  ========================================  =========================================
Slack  Startpoint                                Endpoint
=====  ========================================  =========================================
+4.1   port ``cfg_wdata[24]``                    ``u_cfg_port.core_wdata[24]``
+4.4   ``u_cfg_port.cfg_rdata[23]``              ``u_cfg_port.cfg_rdata[21]`` (scan link)
+4.9   ``u_cfg_port.u_sync_core.sync_out[8]``    ``u_cfg_port.u_sync_core.sync_out[32]``
       (scan link)
+5.8   ``u_cfg_port.u_sync_core.capture[29]``    ``u_cfg_port.u_sync_core.capture[20]``
       (scan link)
+6.2   ``u_cfg_port.core_wdata[27]``             ``u_cfg_port.core_wdata[23]`` (scan link)
=====  ========================================  =========================================

All five are ``cfg_clk`` paths, which carry 0.3 ns of hold uncertainty and
about ten delay cells each. The worst is a register port input, which the
routed repair padded to 6 ps of its own reading; sign-off reads it 1.9 ps
lower (6.0 ps in the flow's report of route-18). The worst ``clk`` paths hold
by 7.7 ps, on scan links of the output store. None of the five is on a
macro pin.

4 Figures
=========

The main figures of signoff-6 are listed below, as its report gives them.
Signoff-7 gave the same values. Slack is in ps, on sign-off's own extraction
with 5% OCV and the uncertainties of the constraints, and both modes give
the same hold slack at each corner. Power is at TT over the workload's
full-load window. Paths through the macros, the power and the IR drop rest
on the typical-only macro view and are estimates.

=====================================  ===================================
Figure                                 signoff-6
=====================================  ===================================
Setup slack, func SS / TT / FF         +42.2 / +181.2 / +229.7
Setup slack, shift SS                  +362.8
Hold slack, SS / TT / FF               +27.0 / +13.9 / +4.1
Total negative slack                   0
Cells in the final layout              91,648
Utilization, final layout              64.51%
Wire length (um)                       719,570
Router markers                         0
DRC, beyond stock rule classes         0
Power at TT (mW)                       125.2
IR drop, VDD / VSS                     0.36% (2.55 mV) / 0.30% (2.08 mV)
Register skew (ps)                     24.0
Tile spacing (cycles)                  6,255 in every arrival order
Coverage, lines / branches             99.27% / 97.59%
Mutants, all / control                 25 of 30, 14 of 20
=====================================  ===================================
