.. ============================================================================
.. signoff_01_full.rst  First full sign-off from a clean checkout
.. ============================================================================

=================================
Sign-off 01: Full Run
=================================

1 Run
=====

``make signoff`` ran in a fresh clone with an empty build folder: synthesis,
the layout flow to the filled and sealed GDS, the hand-off views, the scan
shift simulation, the four-state check, the clock tree and TopMetal2 checks,
then the sign-off command over every group. The flow took about ten minutes
at four threads and the sign-off command 36 minutes, most of it in DRC and
LVS. A first attempt with the kit's extra DRC rules was stopped after two of
their single-core passes had run for 100 minutes; the chip has over 10,000
cells, so the configuration now leaves them out, as the release does.

2 Results
=========

Every check that had something to judge passed except ``record``:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed, 1385 s
   PASS  drc          3 of 3 items passed, 2163 s
         note: not counted: 979 markers inside black boxes, where a bond pad
         meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for drtx
   SIGNOFF FAIL drtx (not signed off): 29 passed; failed: record

Table 1 gives the main figures.

.. table:: Table 1. Figures of the run

   ========================== ==================
   Figure                     Value
   ========================== ==================
   Setup slack, slow corner   +0.880 ns
   Hold slack, fast corner    +0.076 ns
   Clock latency, skew        1.93 ns, 0.27 ns
   Clock slew at typical      63.6 ps
   Port skew                  0.15 ns
   Power at virus activity    132.1 mW
   Static drop                0.37% (4.4 mV)
   Router violations          0
   Synthesized cells          18,385
   Sign-off utilization       53.2%
   ========================== ==================

3 Cause and fix
===============

The record check compares the run's figures with ``runs/signoff.csv``,
which did not exist yet. The figures were recorded with ``--record`` on the
same build and the file committed, and the sign-off command was run again
(sign-off 02).
