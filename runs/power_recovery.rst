==================================
Power and area recovery trials
==================================

1 Runs
======

Release 1.2 lays the patched design of revision 1.1 out again from
synthesis with the settings of the dmrs_jce Block Specification, Section
15. The trials below each ran the whole flow from the floorplan on the same
synthesized netlist, in a copy of the sources with the settings of that
trial, and were judged at global route and on the final database. Setup
marked GR is that of global route, where the trial was stopped. Power
and leakage come from the workload run on the final netlist (estimates on
the typical-only macro view), as revision 1.1's own power run gives them:
41.55 mW at TT over the full-load window and 2.53 mW of leakage at SS over
the idle window for the standard cells (eco-signoff-1). The drop is the
layout's own estimate at SS with the default activity, macros at 1.5 mW.

.. list-table:: Trials of release 1.2
   :header-rows: 1
   :widths: 9 39 10 8 8 12 9

   * - Run
     - Change against the trial before
     - Setup ps (flow)
     - GR over (final)
     - Delay cells
     - Drop VDD/VSS %
     - Power TT mW
   * - r12-t1
     - RVT, RVT delay cells, M6 at 5.4 um, BUFx4 root, power recovery behind the tree
     - +31.4
     - 1
     - 5.12%
     - 1.62/1.73
     - 39.69
   * - r12-t2a
     - Pins from the abstract, repair of failing paths only behind the tree, M5 at 0.312 um, strip under the row
     - +28.6 (GR)
     - 8
     -
     -
     -
   * - r12-t2b
     - As r12-t2a, no SLVT in repairs
     - -63.5 (GR)
     - 8
     -
     -
     -
   * - r12-t3a
     - Root buffers behind the gates removed, M6 and M7 at 2.7 um, hold margin 3 ps
     - +29.9
     - 25
     -
     - 1.73/1.40
     -
   * - r12-t4a
     - BUFx4 root again, M6 at 3.6 um, M7 at 1.8 um
     - +24.8 (GR)
     - 24
     -
     -
     -
   * - r12-t4b
     - M6 at 5.4 um, M7 at 1.35 um
     - +30.0 (GR)
     - 19
     -
     -
     -
   * - r12-t5a
     - M7 at 2.7 um, density 0.50
     - +22.6
     - 4
     - 3.96%
     - 2.40/2.62
     -
   * - r12-t5b
     - As r12-t5a, power priced in placement and repair
     - +27.7
     - 1
     - 4.15%
     - 1.65/1.95
     - 39.47
   * - r12-t6a
     - As r12-t5b, SLVT cells padded by one site
     - +28.5
     - 3
     - 4.15%
     - 1.41/1.52
     -
   * - r12-t6b
     - As r12-t5b, SLVT cells padded by two sites
     -
     -
     -
     - 1.56/1.70
     -

2 Power and leakage
===================

The power of release 1.0 by cell class (pwr-1, route-18 priced with the
workload's full-load activity at TT) put the clock tree first. A
``BUFx16f`` root buffer stood behind 2,054 of the 2,122 clock gates, and
the tree's 3,287 buffers drew 14.6 mW of 41.5 mW. The 21,490 buffers and
inverters drew 4.2 mW and the 7,189 delay cells only 0.1 mW. The trial
r12-t1 (pwr-2) gave the classes below.

.. table:: Standard-cell power at TT by class (mW)

   ====================  ===========  ===========
   Class                 route-18     r12-t1
   ====================  ===========  ===========
   Clock tree buffers    14.56        13.73
   Flops                 13.15        12.88
   Logic                 7.90         7.62
   Buffers, inverters    4.18         3.95
   Clock gates           1.57         1.45
   Delay cells           0.10         0.06
   ====================  ===========  ===========

The BUFx4 roots drew the same internal power as the ``BUFx16f`` roots
(1.25 mW), and removing the root buffers behind the gates left gates
driving their registers with up to 229 ps of transition on spread gated
nets (r12-t3a), so that was not kept. Leakage at SS fell by 25.9% already
in r12-t1, with 56% of the cells in RVT, flops among them.

3 Drop and routing capacity
===========================

On the routed database of r12-t1 the grid was rebuilt with the straps of
each variant and the drop estimated again (grid-1 to grid-14, one of which stopped on a strap width the kit does not allow). The
variants are listed below.

.. table:: Drop of grid variants on the routed database of r12-t1

   =========================================  ==========
   Straps added to M6 at 5.4 um               VDD/VSS %
   =========================================  ==========
   none                                       1.62/1.73
   M7 at 2.7 um                               1.43/1.55
   M7 at 1.8 um                               1.41/1.50
   M7 at 1.35 um                              1.38/1.49
   M6 at 2.7 um                               1.52/1.47
   M6 at 2.7 um and M7 at 2.7 um              1.32/1.31
   M6 at 3.6 um and M7 at 2.7 um              1.37/1.36
   M5 at 1.62 um                              1.37/1.49
   =========================================  ==========

The full trials showed what each costs at global route. M6 straps at 2.7
um took the channels' bus tracks (r12-t3a, 14 of 25 tracks over on M6),
M7 at 1.8 and 1.35 um took most of M7 and pushed its wires onto M3
(r12-t4a, r12-t4b), and a wider M5 blocked M3 and M4 (r12-t2a). M7 at 2.7
um costs little. The estimate also moved by up to 0.8 points between
trials of one grid. Its worst rows in r12-t5a were clusters of SLVT gates
of the correlator's multipliers at 15 to 16 mV, against 1 to 4 mV over the
rest of the band. Padding each SLVT cell by one site spread them (r12-t6a,
1.41% and 1.52%), and two sites did not (r12-t6b).

The last tracks over the kept capacity stand at single gcell edges at the
channels' mouths and under the row. Rerouting the 56 nets through the edges
over of r12-t5b, on a fresh global route of its database, returned the same
routes three times (grt-mend-1), because the router leaves edges that have
free tracks.

4 Result
========

Release 1.2 takes the settings of r12-t6a. Its final DEF was rebuilt byte
for byte in the clean sign-off run signoff-9, with seven threads, after
r12-t6a had been built with five and again with seven. The power run on it
(pwr-3) and the recovery check give the figures below against revision 1.1.

.. table:: Release 1.2 against revision 1.1

   ===================================  ==============  ==============
   Figure                               Revision 1.1    Release 1.2
   ===================================  ==============  ==============
   Final cells                          91,836          88,505
   Delay cells                          7,197 (7.84%)   3,675 (4.15%)
   Standard-cell power, TT, full load   41.55 mW        39.42 mW
   Standard-cell leakage, SS, idle      2.53 mW         1.93 mW
   Idle to full load, SS / TT           9.51% / 3.56%   7.77% / 2.89%
   Drop, default activity, VDD / VSS    2.74% / 2.37%   1.41% / 1.52%
   Global route tracks over             1 (of 1.0)      3
   Setup at SS, flow                    +28.6 ps        +28.5 ps
   Register skew at SS                  24.8 ps         35.9 ps
   Worst clock tree pin at SS / FF      64.1 / 52.3 ps  57.7 / 48.9 ps
   ===================================  ==============  ==============

The power target (8%) and the VSS drop (1.5%) are missed, and three tracks
stay over the kept capacity, two more than release 1.0.

The clean run signoff-9 was one ``make -j 2 signoff RECORD=1
SIGNOFF_JOBS=12`` in a fresh clone of e35b427 with an empty build folder
and HOME, 2 h 47 min, with the layouts of 1.0 and 1.2 side by side. Its
final DEFs equal route-18, eco-1 and r12-t6a byte for byte. Each release
ended SIGNOFF OPEN with only the mutant bar open: 1.0 with 28 checks passed
(signoff-9), 1.1 with 29 (eco-signoff-2) and 1.2 with 29 (r12-signoff-1),
where the frozen pins, the rebuilt LEF and Liberty (3 of 3) and the goals
(10 of 10) passed. The own checks of all three passed but the recovery
check of 1.2, on which ``make`` exited 2. The sign-off figures of 1.2 are
listed below.

.. table:: Sign-off of release 1.2 (r12-signoff-1)

   ==============================  ==========================================
   Figure                          Release 1.2
   ==============================  ==========================================
   Setup, func, SS / TT / FF       +32.9 / +152.6 / +202.0 ps
   Setup, shift, SS                +298.1 ps
   Hold, FF / TT / SS              +4.5 / +15.2 / +24.8 ps
   Clock skew                      35.7 ps
   Placed cells, utilization       88,505, 63.4%
   Drop with the workload          0.33% VDD, 0.18% VSS
   Power at TT over the workload   123.2 mW (125.3 mW in 1.1), estimate
   Router and DRC markers          0 and 0
   Mutants                         25 of 30, 14 of 20
   ==============================  ==========================================

The release run r12-release-1, ``signoff run signoff/dmrs_jce-r12.toml
--release -j 10`` on the clone of signoff-9 (45 min), gave SIGNOFF FAIL with
30 checks passed and only the mutant bar failed, since the release bars
allow no pending row. Release 1.2 is therefore not signed off.

The verdict lines of signoff-9 and the targets of its recovery check
(r12-recovery-1) read as follows.

.. code-block:: text

   SIGNOFF OPEN dmrs_jce (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN dmrs_jce-eco1 (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN dmrs_jce-r12 (not signed off): 29 passed; open: mutants
   PASS  frozen       4 of 4 items passed
   PASS  goals        10 of 10 items passed
   PASS  rebuilt      3 of 3 items passed

   target                              before                after      limit
   delay cells, share of final cells   7.84 %               4.15 %  <= 5.00 %  PASS
   std-cell power, TT full load    41.5511 mW  39.4165 mW (-5.1 %)  <= -8.0 %  FAIL
   std-cell leakage, SS idle        2.5272 mW  1.9307 mW (-23.6 %) <= -20.0 %  PASS
   static IR drop VDD, SS              2.74 %               1.41 %  <= 1.50 %  PASS
   static IR drop VSS, SS              2.37 %               1.52 %  <= 1.50 %  FAIL
   global route overflow                    1                    3       <= 0  FAIL

5 Not checked
=============

The power of r12-t2a to r12-t4b, r12-t5a and r12-t6b was not measured.
Removing the root buffers behind the clock gates with each gate sized for
the spread of its net, and a looser clock transition aim, were not tried.

The project's own equivalence run of release 1.2 (``make r12-equivalence``,
with the RVT Liberty) ran later as r12-equiv-1, in the clone of signoff-9,
where make reran only the equivalence step. The final netlist was proved
equal to the patched RTL in 77 s, with 16 macros compared at their pins and
the taps, fill and decaps left out. CI's step for release 1.2 took part of
the 1,750 s of the CI run of its landing, whose step times were not kept.

The reader of scripts/netlist_graph.py dropped pins wired to a
concatenation, which are the macros' address and data buses, so the
recovery check added those pins back itself and the other users of the
reader (gated flops, scan shift, power ratio) did not see them. The reader
now parses concatenations bit by bit, most significant bit first, and the
recovery check uses it as it is (reader-1). On the final netlists of
revision 1.1 and release 1.2 it gives the loads and drivers that the old
reader gave with the check's own addition, 4,224 macro bus pin bits in
each, and the recovery report of signoff-9 comes out byte for byte. On a
hand-written netlist whose only delay cell drives one bit of a nested
concatenation on the macro's write data, the old check counted the cell as
having no load and the new one as a macro input. With a comma left out of
that concatenation, the old check passed and the new one failed with the
line ``concatenation does not close`` and exit 1. The gated-flop check gave
the same output with both readers.
