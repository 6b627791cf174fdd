.. ---------------------------------------------------------------------------
.. port_timing_probes.rst  Port timing figures of the interface specification
.. ---------------------------------------------------------------------------

=====================================
Port timing probes
=====================================

1 Run
=====

The dmrs_jce Interface Specification gives a few figures that it takes from
simulation of the RTL: when ``s_axis_tready`` and a held ``cfg_ack`` rise
after ``rst_n``, the acknowledge latency of an idle port, the lengths of a
short ``rst_n`` pulse that reset the core, the write that such a pulse
repeats, the edge at which ``ERROR`` is set and the hold of back-to-back
one-beat tiles. They were first read from a scratch testbench that was not
committed. The testbench tests/interface/dmrs_jce_port_timing_tb.sv now
measures each of them and compares it with the value that the specification
states, and ``make port-timing`` runs it as part of ``make test``.

Run port-timing-1 was ``make port-timing`` in a clean clone at commit
584e2c8, with the simulator on one thread. It took 8.5 s of wall time,
compile included, on a machine loaded with other runs. All 22 figure lines
agreed and the run ended with PASS and exit 0. Two of its lines are shown
below.

.. code-block:: text

   longest rst_n pulse that never resets, ns  stated 22.0  measured 22.0  ok
   20 ns pulse in a write: performed twice    stated 69 of 120  measured 69 of 120  ok

2 Method
========

The testbench drives the block through its ports only. It reads two internal
signals, the reset root, to count core resets, and the access state of the
register file, to count the accesses that the core performs and the ``clk``
edge of each. Each trial starts with both resets asserted for 200 ns, and
both clocks are restarted then, with ``clk`` shifted against ``cfg_clk`` by
the fractional part of the trial number times the golden ratio. A trial's
outcome therefore depends on its own number and offsets and not on the
trials before it, and the clock phases spread evenly over the trials.

Edges are counted from the event, so the first rising edge after ``rst_n``
rises is edge 1. The edge at which ``ERROR`` is set is found from reads of
``ERROR`` swept across the tile's last beat in 0.25 ns steps. A read
performed at the set edge or before returns 0, and one performed later
returns 1, so the set edge is the last performing edge that read 0. A clear
of both bits swept the same way must keep the bits when it is performed at
the set edge or before and clear them when it is performed later.

3 Results
=========

The figures of port-timing-1 are listed below with the value that the
specification stated before this run. The specification now states the
measured value and names the run.

.. table:: Figures of port-timing-1

   ==================================================  =====================  =====================  ==========
   Figure                                              Stated before          Measured               Trials
   ==================================================  =====================  =====================  ==========
   ``s_axis_tready`` rise, ``clk`` edge after          6                      6                      40
   ``rst_n`` rises
   Beat offered at the release, accepting edge         7                      7                      40
   ``cfg_ack`` of an access raised 1 ns after the      8 or 9                 8 to 9                 40
   first ``cfg_clk`` edge, edge after ``rst_n``
   ``cfg_ack`` of an access held through the reset     8 or 9                 8 to 9, performed      40
                                                                              once
   ``cfg_ack`` rise on an idle port, ``cfg_clk`` edge  5                      5                      40
   ``cfg_ack`` fall, edge after ``cfg_req`` falls      1                      1                      40
   The same during a core reset                        1                      1                      18 of 20
   Unsampled low of ``cfg_req``                        not seen               ack held 20 edges,     1
                                                                              no access performed
   Longest ``rst_n`` pulse that never resets           22.5 ns                22.0 ns                40 each
   Shortest ``rst_n`` pulse that always resets         31.5 ns                33.0 ns                40 each
   Pulses that reset part of the core                  none                   0                      4,000
   20 ns pulse in a write, write performed twice       114 of 120             69 of 120              120
   Pulse start after ``cfg_req`` that repeats          not stated             up to 16.75 ns,        120
   the write at every phase, and at none                                      none from 17.5 ns
   ``ERROR`` set, ``clk`` edge after the last beat     4                      4                      160
   Clear at, before and after the set edge             set wins at the edge   3/3 and 88/88 kept,    160
                                                                              69/69 cleared
   Back-to-back one-beat tiles, hold of the second     3 cycles               3 cycles               1
   ``ERROR`` of the second such tile                   4 + 3                  7                      160
   ==================================================  =====================  =====================  ==========

Pulse lengths ran from 0.5 ns to 50 ns in 0.5 ns steps, each at 40 phases
0.25 ns apart, and every length from 22.5 ns to 32.5 ns reset the core at
some phases and not at others. The repeated write was swept with the pulse
starting 0 ns to 29.75 ns after ``cfg_req`` rose, 0.25 ns apart. No trial
reset the core, ``cfg_ack`` rose once in each, and ``THRESHOLD`` read the
written value afterwards. Only the trials at 17.0 ns (once) and 17.25 ns
(twice) lay between the two bands.

Three figures changed. The scratch testbench took ten phases of the pulse,
and its trials drifted against both clocks with the time at which they ran.
The same sweep in this testbench, before the clocks were restarted for each
trial, gave 22.5 ns, 32.0 ns and 113 of 120, so those figures moved with the
phases sampled. Forty phases find the wider band of 22 ns and 33 ns, about
one ``cfg_clk`` period wide, as the round trip through the configuration
side predicts. The count of repeated writes depends mostly on where the
pulse starts against the request, so the sweep now starts at the request and
the specification gives the start offsets as well as the count.

4 Broken inputs
===============

The test was run on broken inputs to see it fail. The RTL copies were made
outside the repository, and rtl/ is unchanged. Each run is listed below.

.. table:: Runs on broken inputs

   ==================================================  ===============================================
   Input                                               Outcome
   ==================================================  ===============================================
   RTL copy with one more register between the reset   ``s_axis_tready`` rises at edge 7, the beat is
   root and the reset distribution                     taken at edge 8, both DIFFERS, FAIL, exit 1
   RTL copy with the error events one more cycle in    ``ERROR`` set at edge 5, the second tile's at
   the register file                                   edge 8, both DIFFERS, FAIL, exit 1
   Simulator command that does not exist               exit 127, no PASS line, make fails
   ==================================================  ===============================================

The extra reset cycle did not move the held ``cfg_ack`` out of edges 8 to 9,
since one more ``clk`` cycle (0.74 ns) in the answer is mostly hidden by the
``cfg_clk`` synchronizer that it crosses. The length of the reset tree is
therefore checked by the rise of ``s_axis_tready``.

5 Not checked
=============

The run covers the functional mode only, so nothing here holds for ``shift``
with ``clk`` at 10 ns. The RTL synchronizers take exactly two edges, so the
extra cycle that a rise close to an edge can cost in silicon, and
metastability in general, is not seen. The netlist was not simulated. The
figures rest on the phases sampled, which are listed in the table above, and
a band edge can move by a step when more are taken.

In port-timing-1 the configuration reset was not exercised, nor were a
short ``rst_n`` pulse during a read, a pulse while ``cfg_rst_n`` is
asserted, or the other reasons for the skid buffer to hold a beat (a write
meeting a read, both memory halves full). The port timing test of revision
1.3 adds a core reset that falls 20 ns before to 25 ns after the release of
``cfg_rst_n``, and two core resets 0 to 100 ns apart with accesses raised
before, in and between them (Reset sequencing in metal, Section 2). Its
sweeps give the edges of Section 3.2 of the Interface Specification for
requests raised before ``rst_n`` falls, early and late in the reset and in
the first cycle after it, with the case boundaries taken at their nominal
times. They hold ``cfg_rst_n`` low only before the core reset, and raise no
request while it is low, which the master must not do. A request raised in the
first cycle after a second reset that closely follows the first is checked
against the eighth or ninth edge too (661 accesses, port-timing-r13-2).
The testbench runs in the simulator only and is not
part of the sign-off bench.
