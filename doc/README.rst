..
   ---------------------------------------------------------------------------
   README.rst  Documents of dmrs_jce, its tests and tools
   ---------------------------------------------------------------------------

====================
dmrs_jce documents
====================

1 Documents
===========

The block is specified by the documents listed below.

.. table:: Documents

   ===================================  ==========================================================
   Document                             Content
   ===================================  ==========================================================
   dmrs_jce Block Specification         Design, numerics, memory and passes, clocking, floorplan,
                                        power grid, sizing and verification plan, the power and
                                        area recovery of release 1.2, the 1.5 GHz speed grade
                                        of release 2.0 and the square derivative of release 3.0
   dmrs_jce Interface Specification     Ports, resets, stream formats and order, registers, the
                                        outcome where requests meet, throughput
   dmrs_jce Tracker Numerics            Bit-exact formats, CORDIC, normalized magnitude and
                                        Kalman filter of the phase tracker
   dmrs_jce Saturation Status ECO Plan  The ``SATURATION`` register of revision 1.1, its detectors
                                        and how the change reaches the database of release 1.0
   dmrs_jce Design Review               Faults found in the reviews, their fixes and the runs
                                        that cover them
   dmrs_jce Integration Notes           What the chip top supplies and receives
   ===================================  ==========================================================

2 Tests and tools
=================

The tests run with ``make test``, which runs the model's self-test, the unit
tests, the testbench runs and the port timing test. The port timing test
holds the reset, handshake and error timing that the dmrs_jce Interface
Specification gives. ``make eco-test`` runs the same tests on the patched
sources of revision 1.1, ``make g15-test`` on those of release 2.0, whose
port timing and four-state reset tests run at 666.6 ps, and ``make sq-test``
on those of revision 1.3, release 3.0's RTL, whose windows run adds a
still case and whose port timing test adds core resets that follow another
reset closely.

The flow needs the installed sign-off command ``signoff``, which the
configurations in signoff/ set up. The parts that belong to a particular
synthesis, simulation, place and route or equivalence tool stand in tools/,
where dmrs_jce design tools gives the tools, their versions and the step
each one runs.
