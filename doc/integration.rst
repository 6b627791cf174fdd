==============================
dmrs_jce Integration Notes
==============================

1 Block
=======

``dmrs_jce`` is delivered as a hard ASAP7 macro, four instances of which sit
in the baseband. It is one flat level with a single supply (VDD, VSS) and no
power domains. The ports and their behaviour are given in the dmrs_jce
Interface Specification, and the internal design in the dmrs_jce Block
Specification. These notes give what the chip top must provide and what it
receives.

2 Hand-off views
================

The Makefile builds the views listed below from the repository's own
checkout.

.. table:: Hand-off views

   ======================  ==========================================================
   View                    Content
   ======================  ==========================================================
   GDS                     Full layout, cells and macros merged
   LEF                     Abstract with pins, obstructions and supply pins
   Liberty                 Timing models at the SS and FF corners
   Netlist                 Routed gate-level netlist with scan stitched
   SPEF                    Extracted parasitics of the routed block
   SDC                     Constraints by mode (``func``, ``shift``)
   ======================  ==========================================================

The memory timing in every view rests on the abstract ``fakeram_256x128``
model, so the block's timing and power figures are estimates until a
compiled memory replaces it.

3 Placement at the top
======================

The outline is a 2:1 rectangle, with the ingest stream on the west edge, the
output stream on the east edge, and the clocks, resets, register port and scan
on the south edge. The sixteen memory macros fill the north edge of the
block. An instance should sit with its west edge toward the DMA that feeds
it, because the ingest budget assumes that the DMA sits close. Signal routing
inside the block uses M1 to M7, and M8 and M9 carry its power grid, so the
top does not route signals over the block.

4 Clocks and constraints
========================

The top must supply the two clocks listed below. They are asynchronous to
each other, and both must run during and after either reset for the minimum
lengths of the dmrs_jce Interface Specification, Section 3.4.

.. table:: Clocks to supply

   ===========  ===========  ===========  ==========================
   Clock        Mode         Period       Uncertainty, setup / hold
   ===========  ===========  ===========  ==========================
   ``clk``      ``func``     740.7 ps     22 ps / 10 ps
   ``clk``      ``shift``    10 ns        22 ps / 10 ps
   ``cfg_clk``  both         10 ns        0.3 ns / 0.3 ns
   ===========  ===========  ===========  ==========================

Every input is captured directly by a register and every output is driven
directly by one. The block is held to the port budgets below, counted
from the mean clock arrival at the block, with each input driven by
``BUFx4_ASAP7_75t_L`` and each output loaded with 5 fF. Paths at the top
must fit within the remainder of the period.

.. table:: Port budgets

   ==========================================  =========  ======================
   Ports                                       Mode       Budget at the top
   ==========================================  =========  ======================
   ``s_axis_*`` inputs and ``s_axis_tready``   ``func``   330 ps
   ``m_axis_*`` outputs and ``m_axis_tready``  ``func``   300 ps
   ``cfg_*``                                   ``func``   5 ns each way
   ``scan_*``                                  ``shift``  2.5 ns each way
   ==========================================  =========  ======================

The paths between ``clk`` and ``cfg_clk`` inside the block go through
synchronizers only. At the top, no path runs between the two clocks through
the block, and the two clocks are declared asynchronous.

5 Resets
========

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time, in any order and with any overlap. Each is synchronized inside
the block. A core reset alone clears the core and holds register accesses
until it ends, and a configuration reset alone clears only the register port.
Neither needs the other, and no reset sequencing is required at the top.
Each must be held for at least its minimum length (dmrs_jce Interface
Specification, Section 3.4), which for ``cfg_rst_n`` covers an access that
the reset drops as well as its synchronizer. The master of the register port
must keep ``cfg_req`` low while ``cfg_rst_n`` is asserted and ignore
``cfg_ack`` until ``cfg_rst_n`` has risen. An access that a configuration
reset drops may or may not have been performed, so the master repeats it
after the reset if it needs the outcome (Section 3.3 of the same
specification).

6 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` (dmrs_jce Interface Specification, Section 7). The master holds
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable from before ``cfg_req``
rises until ``cfg_ack`` rises, and must not assume a fixed latency. New
settings take effect only through a write to ``COMMIT`` and apply from the
next tile whose correlation starts after the commit.

7 Scan
======

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, stitched
by location. Chain 15 holds the ``cfg_clk`` domain and the other chains the
``clk`` domain, so no chain mixes the two clocks. Both clocks run at 10 ns in
``shift``. ``scan_en`` is the scan enable of every flop and the test enable
of every clock gate, so all gates are open while it is high. It must be 0 in
functional mode.

8 Power and IR drop
===================

The block's grid has M1 and M2 rails and straps up to M9, and the chip grid
connects to its top straps on M8 and M9. The block is held to a static IR
drop of 3% of the supply per rail, taking 1.5 mW per memory macro, measured
from its own supply pins. The drop of the chip grid down to those pins adds to
it, so the chip budget must share the limit between the two levels.

The standard-cell power at idle (clocks running, no tiles) is at most 15% of
the power at full load, with at least 90% of the flops behind clock gates.
The full load is one full 4-slot tile every 6,272 ``clk`` cycles, the
spacing bound at 2 lanes.
