.. ============================================================================
.. signoff_06_release_2_0.rst  Release 2.0 sign-off from a clean checkout
.. ============================================================================

==================================
Sign-off 06: Release 2.0
==================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit f3f5dfb, beside the locked
limits, with an empty build folder. It built release 2.0's layout beside
release 1.0's, then release 1.1's ECO database, and checked the four levels
two at a time: release 2.0 (``drtx2``) with release 1.0 (``drtx``), then
release 1.1 (``drtx_eco``) with release 1.2 (``drtx_power``). Each level went
to GDS with its views, reports, own checks, drop runs and sign-off run,
release 1.1 with its reset runs, releases 1.1, 1.2 and 2.0 with their power
breakdowns and release 2.0 with its SRAM read paths and unit slack. It ran
beside the full-deck DRC of run drc 04 and CI's trial in a fresh clone, and
the whole run took 123 minutes. The sign-off command's release bars ran on
release 2.0's configuration on the working tree's build, whose DEF is the
same byte for byte (section 3).

A first attempt at commit 17c5818 checked the four levels side by side. The
memory ran out in release 1.1's sign-off run (a python3 of 8 GB was killed,
after its corners check), so release 1.1 was not judged. Release 1.0 and
release 2.0 gave SIGNOFF PASS in that attempt, and release 1.2 SIGNOFF
OPEN, as here. The Makefile now checks the levels two at a time.

2 Results
=========

Release 1.0 and release 2.0 passed:

.. code-block:: text

   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lvs          24 of 24 items passed, 1290 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS drtx2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 passed, and release 1.2 passed every check but its core power
goal, which the pending list holds, as in sign-off 05:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 203 s
   PASS  bench        17 of 17 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 1279 s
   PASS  lvs          24 of 24 items passed, 2078 s
   PASS  drc          3 of 3 items passed, 2586 s
   SIGNOFF PASS drtx_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  frozen       6 of 6 items passed, 347 s
   PASS  bench        17 of 17 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 831 s
   PASS  lvs          24 of 24 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2647 s
           fail core_logic_power_mw: 35.606 (at most 33.8) [open: 35.606 mW against 33.8 mW at most; clock buffers sized dow
   SIGNOFF OPEN drtx_power (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 2.0's own checks:

.. code-block:: text

   View read-back passed
   setup_slack_ns     1.174900   1.174898     -0.002  func slow_1p08V_125C
   hold_slack_ns      0.093921   0.093920     -0.001  shift fast_1p32V_m40C
   SCAN SHIFT PASS
   X CHECK PASS
   adc_clk      2617     2.180         1.360        1.586      0.226  pass
   line_clk     1008     2.180         1.484        1.807      0.323  pass
   ring_clk      337     2.180         1.327        1.399      0.072  pass
   Clock tree check passed
   TopMetal2 spacing check passed
   directed runs: 8 passed, 0 failed
   register file mutants: 4 tried, 0 failures
   mutant proof element_last: equivalent (exit 0)
   Pin list written to doc/pins.rst: 59 signal and 18 supply pads, 8 scan chains
   drop maps passed with 0 misses
   all       0/256      49.4      50.1     0.011     0.011     0.001     0.000     1.381

Every generated document of the clone (Pin List, Timing Excerpts, drop maps,
picture) equals the committed one. Releases 1.0, 1.1 and 1.2 rebuilt their
final DEFs byte for byte equal to those of sign-off 05, and release 2.0's
equals that of the working tree on which run drc 04 ran.

The mutant proof's line above is a summary: the equivalence tool's own
verdict line stands in the tools folder's log excerpts, under sign-off 06.

3 Release bars
==============

``signoff run signoff/drtx2.toml --release`` on the working tree's build
gave SIGNOFF PASS, with nothing open:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS drtx2: 30 passed; not applicable: frozen, rebuilt, levels, faults

4 Same GDS
==========

``make LAYOUT=drtx2 gds-compare`` in the clone, with the GDS of run drc 04
as reference, found the two equal, shape by shape. CI's command (``.ci/run``)
passed in a fresh clone of commit 6052ee7 with an empty HOME, 17 of 17
steps, in 10 minutes 49 seconds beside this run.

Table 1 gives the main figures of release 2.0.

.. table:: Table 1. Release 2.0 figures

   ============================== ===================
   Figure                         Value
   ============================== ===================
   Setup slack, slow, func        +1.175 ns
   Hold slack, fast, shift        +0.094 ns
   Clock skew (own check)         0.323 ns at most
   Insertion from the PAD pin     1.81 ns at most
   Drop at virus activity         0.291% (3.493 mV)
   Drop at BIST activity          0.390% (4.686 mV)
   Power at virus activity        122.1 mW
   Core logic power, virus        27.61 mW
   Synthesized cells              17,387
   Registers                      3,946
   Die area                       8,791,575 µm²
   ============================== ===================
