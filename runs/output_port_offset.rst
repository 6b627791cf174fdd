==================================
Output port offset of the views
==================================

1 Runs
======

The view check views-2 (Hand-off view check) found that the layout tool's
flat timing session read the output ports of release 1.0 tighter than
sign-off, by about 43.6 ps at SS on ``clk`` and 15 ps on ``cfg_clk``, and
left the cause open. Run port-offset-1 timed the output ports of the
database of signoff-8 (release 1.0, byte-identical to route-18) in two
sessions on sign-off's own SPEF: one in the layout tool as the flow runs it,
and one that follows sign-off's timing script in OpenSTA. Each term of a few
paths was compared, then every one of the 196 outputs.

2 Cause
=======

The two timers read ``set_output_delay -reference_pin`` in opposite ways.
OpenSTA, which sign-off runs, takes the reference register's clock arrival
on the data path's side (late for setup, early for hold) and gives no clock
reconvergence credit. The layout tool treats the reference as a capture
clock (early for setup, late for hold) and credits the clock path that the
launch register and the reference register share. On inputs both take the
reference as the launch clock, which is why only the outputs differ. The
offset is the reference register's late less early arrival, less the layout
tool's credit, and it is the same for setup and hold. The terms of two
sampled paths at SS are listed below (sign-off, then the flat session).

.. table:: Terms of two output paths at SS (ps)

   ============================  ========================  ========================
   Term                          ``m_axis_tdata[52]`` max  ``cfg_rdata[23]`` min
   ============================  ========================  ========================
   Clock port driver             21.65 / 21.65             18.49 / 18.48
   Launch clock and data path    522.67 / 522.55           678.85 / 678.91
   Reference clock arrival       331.12 / 280.15           92.56 / 112.96
   Reconvergence credit          0 / 7.31                  0 / 5.53
   Slack                         227.15 / 183.60           286.29 / 271.48
   ============================  ========================  ========================

Every other term (source latency, load, output delay, uncertainty, derates)
agreed within 0.2 ps.

3 Result
========

With each output budget set without ``-reference_pin``, as OpenSTA reads it
(the budget less the reference register's late arrival for the maximum and
its early arrival for the minimum), the flat session matched sign-off on
every output within 0.7 ps at SS and 0.12 ps at FF. The remaining 0.4 to
0.7 ps at SS comes from the two sessions picking different reference
registers near the mean arrival (means 305.40 and 305.28 ps).

.. table:: Sign-off less flat session over all outputs (ps)

   ==========================  ==============  =============  ==============  =============
   Outputs                     SS before       SS after       FF before       FF after
   ==========================  ==============  =============  ==============  =============
   ``m_axis_*``                43.39 to 43.64  0.43 to 0.68   9.74 to 16.58   -0.08 to 0.07
   ``s_axis_tready``           32.82 to 32.98  0.47 to 0.63   25.10 to 25.24  -0.09 to 0.05
   ``scan_out[0:14]``          23.17 to 43.64  0.45 to 0.68   13.27 to 25.30  -0.12 to 0.11
   ``cfg_ack``, ``cfg_rdata``  14.78 to 15.04  -0.10 to 0.17  -0.04 to 8.38   -0.08 to 0.10
   ==========================  ==============  =============  ==============  =============

The cause lies in the layout tool's reading of the constraint, not in the
project, so the views and constraints of release 1.2 are unchanged. The
slow-corner timing model came out byte for byte the same with the budgets
read either way, so the offset does not reach the hand-off Liberty. The
Integration Notes, Section 14, tell the chip team how the two readings
differ.

4 Not checked
=============

Shift mode and the TT corner were not compared. A separate effect was seen
and not pursued: the views session extracts with the layout tool, which
reads 9.3% more wire capacitance than sign-off's SPEF over all nets, so the
slow model's least clock-to-output values lie 0.9 to 15.6 ps above those on
sign-off's SPEF. The 6.9 ps setup offset on the ``m_axis_tready`` input and
the chip team's own reading of ``-reference_pin`` were not examined.
