..
   ---------------------------------------------------------------------------
   handoff_views_clock_and_power.rst  Hand-off views, clock figures, idle power
   ---------------------------------------------------------------------------

==================================================
Hand-off views, clock figures and idle power ratio
==================================================

1 Runs
======

The hand-off views, the clock figures and the idle power ratio were made by
make from the final database of route-6, the two-lane flow before the port
buffers (6_final, written at the finishing stage with 0 wiring faults and 0
router markers). The flow was
being rebuilt at the same time, so the runs read a copy of that database and
its GDS, byte for byte equal to build/flow/6_final.odb and 6_final.gds when
the copy was taken. The layout sessions and the netlist simulation ran on
four threads. The targets are listed below.

=========================== =========================================== ==========
Target                      Work                                        Wall time
=========================== =========================================== ==========
``make views``              GDS, LEF, netlist, Liberty and SPEF at SS   2 min
                            and FF, SDC of func and shift
``make clock-figures``      Insertion, skew and tree slew at SS and FF  1.3 min
                            in func and shift
``make power-ratio``        Workload on RTL and on the final netlist,   13.5 min
                            power of the full-load and idle windows
=========================== =========================================== ==========

The fragment was not yet included by the Makefile, so make was given it as
a second makefile, with the copies of the database and the GDS named by
``VIEWS_DB`` and ``VIEWS_GDS``.

2 Views
=======

Each view that carries timing was written in a layout session of its own,
with one corner and the functional mode loaded, after extraction of the
routed wires. The Liberty views were written from copies of the functional
constraints without the set_driving_cell line, since the timing model would
otherwise count the port driver into every arc. The files under build/views
are listed below.

======================== ========== =====================================================
File                     Size       Content
======================== ========== =====================================================
dmrs_jce.gds             154 MB     Final GDS, copied from the finishing stage
dmrs_jce.lef             70 kB      Abstract, 346.68 um by 173.34 um, occupied layers
                                    blocked
dmrs_jce.v               22.9 MB    Final netlist, taps, fill and decaps included
dmrs_jce_SS.lib          1.1 MB     Timing model at SS (library dmrs_jce_SS)
dmrs_jce_FF.lib          1.1 MB     Timing model at FF (library dmrs_jce_FF)
dmrs_jce_SS.spef         74 MB      Extracted parasitics, SS session
dmrs_jce_FF.spef         74 MB      Extracted parasitics, FF session
dmrs_jce_func.sdc        189 kB     Functional constraints as the slow corner reads them
dmrs_jce_shift.sdc       189 kB     Shift constraints as the slow corner reads them
======================== ========== =====================================================

The kit has one set of extraction rules, so the two SPEF files hold the same
wires. The two timing models differ as expected. The clock to
``m_axis_tvalid`` arc starts at 431 ps at SS and 253 ps at FF, and the hold
check of ``s_axis_tvalid`` starts at 245 ps at SS and 149 ps at FF. Each
written SDC gives the port budgets as numbers against the register clock pin
nearest the mean clock arrival (``-reference_pin``), so it needs no helper
script at the chip level.

The sessions reported the following worst slack of the functional mode.

======== ============= ============= ============= =============
Corner   Setup clk     Setup cfg_clk Hold clk      Hold cfg_clk
======== ============= ============= ============= =============
SS       +41.1 ps      +3,045 ps     +14.8 ps      +239 ps
FF       +227.7 ps     +3,842 ps     +5.6 ps       +1.1 ps
======== ============= ============= ============= =============

3 Clock figures
===============

The check loads one corner and one mode a session, with extracted wires and
5% OCV. It walks each clock from its port through buffers, inverters and
clock gates, reads the early and late rising arrival of ``clk`` at every
register and macro clock pin, and reads the slew at every pin of both trees.
The limit of each pin is the one the timer holds it to (Liberty's or the
SDC's). The figures of clk are listed below. Shift mode gave the same
figures as func at both corners.

======================================== ============== ==============
Figure                                   SS             FF
======================================== ============== ==============
Register clock pins                      18,801         18,801
Register insertion, earliest to latest   304 to 389 ps  179 to 230 ps
Register mean insertion                  340.9 ps       201.3 ps
Register skew (late arrivals)            30.0 ps        22.2 ps
Macro clock pins                         16             16
Macro insertion, earliest to latest      254 to 312 ps  149 to 188 ps
Macro skew (late arrivals)               19.1 ps        17.6 ps
Macro mean against register mean         -60.2 ps       -35.0 ps
======================================== ============== ==============

The worst slew at each kind of tree pin, over both clocks, is given below.

=============================== ======== ========== ========== ===============================================
Pins                            Count    SS (ps)    FF (ps)    Worst pin at SS
=============================== ======== ========== ========== ===============================================
Clock ports                     2        46.5       23.7       clk
Driver outputs                  5,454    58.3       29.1       macro clock buffer of g_sram[11]
Buffer and inverter inputs      3,332    81.6       68.2       macro clock buffer of g_sram[0], input A
Clock gate clock inputs         2,122    58.0       45.7       u_tile_memory clock gate 467
Register clock pins             18,950   43.3       22.2       u_tracker.rho_reg[3][8]
Macro clock pins                16       44.1       22.4       u_tile_memory.g_sram[11].u_sram.u_macro
=============================== ======== ========== ========== ===============================================

29,860 tree pins carry a limit, all of them 320 ps from the cell
libraries, since the SDC sets no slew limit, and none is over it. The macro
clock pins carry no limit in the macro's view.

The check was then given a tightened limit, 60 ps on the clock network
(``CLOCK_SLEW_LIMIT=60``, a set_max_transition -clock_path on both clocks).
It failed in every session with exit 1, and the make target stopped::

  CLOCK SS func insertion 304.1 to 389.0 ps, register skew 30.0 ps, macro skew 19.1 ps, worst tree slew 81.6 ps, 20 over the limit
  CLOCK FF func insertion 178.7 to 230.4 ps, register skew 22.2 ps, macro skew 17.6 ps, worst tree slew 68.2 ps, 5 over the limit

All 20 pins over 60 ps at SS are inputs of tree buffers: the six macro
clock buffers of g_sram[0], [1], [12], [13], [7] and [6] (81.6 to 63.4 ps),
twelve buffers of the tree of net ``_0012_`` (76.8 to 61.7 ps) and two
buffers near the root of clk (65.8 and 65.5 ps). At FF five remain (68.2 to
61.2 ps). Each macro clock buffer stands beside its macro and is fed four
levels above the leaf nearest the pin, so the wire to its input is long.
The register and macro clock pins stay under 45 ps at SS.

4 Idle power ratio
==================

The workload run of the bench (``+test=workload +seed=1``) first ran on the
RTL, which gave the window times of its FIGURE lines: full load from the
second tile completion to the last (10,631 to 29,163 ns, 25,020 cycles) and
idle from 200 cycles after the last tile (29,312 to 32,275 ns, 4,000 cycles
with both clocks running and no tile). It then ran on the final netlist in
the simulator, in four states with the kit's cell models (timing paths off,
20 ps on each flop output, taps, fill and decaps left out) and the project's
macro model, under a harness that dumps the nets of the netlist to a VCD file
in the two windows. The netlist run ended with BENCH PASS and printed the
same FIGURE lines as the RTL run::

  FIGURE tile_cycles 6255
  FIGURE load_start_ns 10631
  FIGURE load_end_ns 29163
  FIGURE idle_start_ns 29312
  FIGURE idle_end_ns 32275
  run workload: 43873 cycles, 32497 ns, 6 tiles out, 9216 input beats taken

The netlist took 9 minutes on four threads, and the dump came to 1.56 GB.
The layout session then extracted the routed wires, read the functional
constraints with propagated clocks, read each window of the dump onto the
nets (367,023 pins annotated, none left out) and reported power at the
typical and the slow corner. Standard-cell power is the total without the
macro and pad groups. The figures in mW are listed below.

=================== ============ ============ ============ ============
Group               Full, TT     Idle, TT     Full, SS     Idle, SS
=================== ============ ============ ============ ============
Sequential          13.169       0.292        11.197       0.712
Combinational       11.965       0.262        11.753       1.701
Clock               16.364       0.762        13.422       0.933
Standard cells      41.498       1.316        36.372       3.346
Of which leakage    0.261        0.324        2.090        2.540
Macros (left out)   60.267       2.070        60.266       2.070
=================== ============ ============ ============ ============

The ratio of idle to full-load standard-cell power is 3.17% at the typical
corner and 9.20% at the slow corner, against the limit of 15%, and the check
passed at both::

  PASS power slow: idle 3.346 mW, full 36.372 mW, ratio 9.20% (limit 15%)
  PASS power typical: idle 1.316 mW, full 41.498 mW, ratio 3.17% (limit 15%)

At idle the clock gates hold the clock off the gated flops, so what remains
is the ungated trees and flops (0.76 mW of clock power at TT) and leakage.
Leakage at SS is about eight times that at TT, which makes up three
quarters of the idle figure there. The gated-flop check, which the target
was given after this run and now runs first, was run with the same command
on the final netlist. It traced 18,753 of 18,950 flops (98.96%) behind a
clock gate, against the target of 90%.

The check was then run with its limit at 5%
(``make power-ratio POWER_IDLE_LIMIT=5``) into a folder of its own.
The netlist run and the power figures came out the same, and the check
failed at the slow corner and stopped the target with exit 1::

  FAIL power slow: idle 3.346 mW, full 36.372 mW, ratio 9.20% (limit 5%)
  PASS power typical: idle 1.316 mW, full 41.498 mW, ratio 3.17% (limit 5%)

5 Not checked
=============

The views were not read back at a chip level. The LEF was not compared with
the GDS, the timing models were not compared with flat timing of the
netlist, and sign-off's levels check was not run on them. The macro has a
typical view only, so the arcs of both models that pass through it, and the
macro clock figures of section 3, are estimates. Its power is the view's own
and is left out of the ratio.

The clock figures were read at SS and FF only, since the flow loads no
typical corner. Sign-off holds clock pin slew to 60 ps at the typical corner
on ASAP7. At SS the register and macro clock pins stay under 45 ps, but 20
inputs of tree buffers exceed 60 ps (section 3), and whether they stay under
it at the typical corner was not measured.

The power figures rest on a zero-delay netlist simulation, so glitches are
not counted, and on the macro model of the project. The power check reads
the typical libraries from the kit with the one set of extraction rules.
Sign-off's own power and IR drop checks were not run.
