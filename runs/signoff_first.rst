.. ---------------------------------------------------------------------------
.. signoff_first.rst  First whole sign-off run of the routed block
.. ---------------------------------------------------------------------------

=====================================
First whole sign-off run
=====================================

1 Run
=====

The whole sign-off command ran once on route-6, the two-lane block that the
make flow built from synthesis (signoff-1 in the run table). It took 46
minutes beside other work on the machine. Its verdict was SIGNOFF FAIL::

  SIGNOFF FAIL dmrs_jce (not signed off): 8 passed; failed: gatesim, equiv,
  rtl, structure, placement, macros, grid, routing, antenna, drc, lvs,
  corners, parasitics, slack, clocks; open: mutants, crossings, power, ir,
  electrical, goals, record

Every failed check failed only on a row of the pending list under which
nothing failed any more, since those rows were written before the block was
routed. Apart from those rows, the checks listed as failed passed. The
figures of the run include the following::

  setup_slack_ns=0.045156 hold_slack_ns=0.002911 period_ns=0.7407
  synth_cells=76793 cell_area_um2=15610 core_area_um2=58975 core_aspect=2.0126
  wire_length_um=7.068e+05 bench_tile_cycles=6255

2 Misses
========

The items that failed on their own are listed below with their figures.

===============================  ===========================================  ==============================================
Item                             Figure                                       Cause
===============================  ===========================================  ==============================================
mutants: all                     25 of 30 caught (83.3%, at least 85%)        survivors in the tracker, the register port,
                                                                              the tile memory and the smoother need checks
crossings: other/rst_n           10 sources match no crossing                 the entry is given for shift mode, which the
                                                                              check does not search
power, ir                        not run                                      the workload named in the configuration
                                                                              (test=workload) is no run of the bench, whose
                                                                              run is test=workload,seed=1
electrical: port_buffers         52 ports meet logic with no buffer           the placement stage put no buffer on the ports
goals: bench_tile_cycles         6,255 (at most 3,200)                        the bound is the four-lane one, and the block
                                                                              is built at two lanes (6,272)
goals: utilisation_pct/max       64.96% (at most 63%)                         the final layout counts the tree, hold and
                                                                              repair cells; 61.90% at placement
record                           no row in runs/signoff.csv                   the run was made without --record
===============================  ===========================================  ==============================================

The excerpts below are the report's lines for the first four.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1668 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  crossings    6 of 7 items passed, 364 s
           fail other/rst_n: rst_n, cfg_rst_n, u_cfg_port.core_req, u_cfg_port.core_we,
           u_cfg_port.core_addr and 5 more: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   OPEN  power        0 of 1 items passed, 754 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
   OPEN  electrical   12 of 13 items passed, 900 s
           fail port_buffers: 52 ports meet logic with no buffer or pad between: cfg_addr[0],
           cfg_addr[1], cfg_addr[2], cfg_addr[3], cfg_addr[4] and 47 more

3 What passed
=============

Setup and hold passed in both modes at both corners on extracted
parasitics, with 45.2 ps of setup and 2.9 ps of hold to spare. Paths through
the macros rest on its typical timing view and are estimates. The DRC deck
found no class of marker beyond those of stock blocks (262,929 markers in 14
such rules, on 126 of the die's 630 windows), and the routing check found no
marker, open or short. Gate-level simulation, equivalence, the register
check, the clock checks, the grid, the macros, placement and LVS (traced
metal, no device extraction) passed.

4 Follow-up
===========

The placement stage now puts a buffer on every port that switches, and the
make flow was run again (route-7, in the record of the layout flow in
make). A second run of the command (signoff-2) took route-7 through the
electrical, slack, clocks, power and IR checks alone, with a copy of the
configuration, kept out of the repository, that named the workload run as
the bench names it (test=workload,seed=1). All five passed::

  PASS  electrical   13 of 13 items passed, 520 s
  PASS  slack        36 of 36 items passed, 523 s
  PASS  power        4 of 4 items passed, 1065 s
  PASS  clocks       16 of 16 items passed, 1398 s
  PASS  ir           2 of 2 items passed, 1593 s
  figures: power_mw=124.54 period_ns=0.7407 setup_slack_ns=0.023322 hold_slack_ns=0.004177

The workload drew 124.5 mW at the typical corner, 84.3 mW of it in the
macros, with the activity of all 366,360 pins annotated. Fed over the M9
pins along every strap, the grid dropped 1.99 mV (0.28%) on VDD and 1.63 mV
(0.23%) on VSS, against the limit of 3%. Both figures are estimates, because
the macro power rests on its typical-only view.

The pending list now holds the misses of the table above, without the port
buffers, with the power and IR rows giving the figures of signoff-2.

5 Not checked
=============

Power and static IR drop at the workload's activity were not judged by the
whole run, and route-7 has had only the five checks of signoff-2. The DRC
deck ran on a fifth of the die's windows. The macro has no layout, so it is
compared at its LEF pins, and its power rests on its Liberty view and the
specification's 1.5 mW.
