.. ---------------------------------------------------------------------------
.. global_route_overflow.rst  Global route overflow at the macro pin edges
.. ---------------------------------------------------------------------------

=====================================
Global route overflow
=====================================

1 Cause
=======

The flow with the fixed outline (route-8, the same layout as route-7) ended
global routing with 185 tracks over the capacity kept for the detailed
router, on 181 gcell edges, and 169 after the repair at global route. The
router reported free tracks on every one of them, and detailed routing
finished with no marker, so the overflow was against the kept share alone.
The router put its tightest area at (242.8, 166.4) to (245.1, 168.7) um, at
101% of what detailed routing can fill.

Of the 185 tracks, 131 were on M6 and 124 lay over a macro within 1.2 um of
its pin edge, nearly all between 150 um and 173 um, which is the top quarter
of the macro row. The write data and control pins of the macros lie there
(write data from 39 um of the macro's height, address, enable and clock from
78 um), and the write buses run out from the issue stage and back along the
row, crossing the macros on M6, the one horizontal signal layer above them.
The nets of the hottest gcells were write bus stages, their return stages,
macro enables and addresses, and a macro clock net. Their registers crowded
at the top of each channel, so the crossings did too. A smaller group sat at
the bottom of the channels, beside the read pins.

2 Trials
========

The first trials changed the capacity kept on M6, from the repaired database
of route-8. A region adjustment over the macro row only takes capacity away,
and a smaller share kept on M6 everywhere lowered the overflow only by
crowding what the detailed router can fill. The later trials held the ends
of each channel (between facing macros) to a lower density during global
placement and removed those partial blockages before legalization. The
results are listed below.

=========  ============================================  =========  =========  ========  =========
Run        Change                                        Overflow   Final      Tightest  Setup at
                                                         (tracks)   (tracks)   area      GR (ps)
=========  ============================================  =========  =========  ========  =========
route-8    none (kept share M2 0.35, M3 0.30, M4-M7      185        169        101%      +19.3
           0.25)
grt-1      M6 share 0.10 more over the macro row         520                   95%
grt-2      M5 to M7 shares more over the macro row       767                   97%
grt-3      M6 share 0.15 everywhere                      85                    111%
grt-4      M6 share 0.10 everywhere                      8                     119%
grt-5      top 8 um of each channel at 40%               124        98         103%      +21.0
grt-6      top 20 um at 50%                              24         24         98%       +9.1
route-9    top 20 um at 50%, bottom 12 um at 50%         14         13         96%       +10.6
route-10   top 20 um at 50%, bottom 16 um at 40%         13         13         96%       +25.3
=========  ============================================  =========  =========  ========  =========

Run grt-4 left 2.8% of the die above what detailed routing can fill, so a
smaller kept share was not taken. The channel ends of route-10 went into the
placement stage. The 13 tracks left are single tracks on 13 gcell edges,
spread over the band and the channel mouths, and the router stopped
improving on them after six rounds.

3 Result
========

Route-10 is the flow with the channel ends, run from synthesis at 8
threads. Its figures against route-8 are listed below (layout tool,
extracted wires).

=====================================  ==============  ==============
Figure                                 route-8         route-10
=====================================  ==============  ==============
Global route overflow (tracks)         185             13
Setup slack at SS (ps)                 +17.7           +26.9
Hold slack at FF (ps)                  +6.2            +3.5
Hold buffers of the routed ECO         3,910           0
Cells, fill and taps excluded          95,663          92,476
Placed cells                           80,242          80,529
Utilization at placement               61.91%          61.96%
Router markers                         0               0
=====================================  ==============  ==============

Route-8 missed hold by 0.6 ps after routing and its ECO added 3,910 hold
buffers, while route-10 met hold after routing with 3.4 ps and needed none.
A trial with an ECO hold margin of 8 ps (route-11) met hold by 8.1 ps at the
cost of 5,744 hold buffers. It was first left aside, but the whole sign-off
run of route-10 (signoff-4) read its fast-corner hold at +0.04 ps, 3.5 ps
below the flow, so the margin of 8 ps went into the ECO stage and route-11
is the flow as committed (Sign-off at the fixed outline, Section 3).

4 Not done
==========

The overflow is not zero. The 13 tracks left have free tracks and detailed
routing leaves no marker. No trial moved the macro pins or the bus stages.
Setup and the overflow after repair were not recorded for grt-1 to grt-4.
