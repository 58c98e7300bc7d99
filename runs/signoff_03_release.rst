.. ============================================================================
.. signoff_03_release.rst  Release sign-off from a clean checkout
.. ============================================================================

=================================
Sign-off 03: Release 1.0
=================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 41765ec with an empty build
folder: synthesis, the layout to the filled and sealed GDS, the hand-off
views with their read-back, the timing reports, the project's own checks,
the directed runs and unit testbenches, the mutant proof, the pin list, the
drop runs at virus and BIST activity, and the sign-off command over every
group (43 minutes in all). The sign-off command's release bars then ran on
the same build (``signoff run signoff/drtx.toml --release``, 30 minutes).

The layout repeats route 08: the final DEF equals that of sign-off 02 byte
for byte, and ``make gds-compare`` found the release GDS equal, shape by
shape, to the GDS on which the kit's extra rules passed in run drc 01.

2 Results
=========

The project's own checks and runs passed:

.. code-block:: text

   View read-back passed
   setup_slack_ns     0.880159   0.880159      0.000  func slow_1p08V_125C
   hold_slack_ns      0.076294   0.076294      0.000  shift fast_1p32V_m40C
   SCAN SHIFT PASS
   X CHECK PASS
   Clock tree check passed
   TopMetal2 spacing check passed
   register file mutants: 4 tried, 0 failures
   directed runs: 8 passed, 0 failed
   drop maps passed with 0 misses      (virus, then BIST)
   GDS SAME

The mutant proof of engine B's element_last mutant passed (its verdict is
kept among the tool log excerpts in ``tools/``). The sign-off command gave:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          24 of 24 items passed, 927 s
   PASS  drc          3 of 3 items passed, 1670 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        2 of 2 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS drtx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, which had no copy of the
locked limits beside it. The release run had one and compared them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          24 of 24 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1772 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Table 1 gives the main figures, which equal those of sign-off 02.

.. table:: Table 1. Release figures

   ============================== ==============
   Figure                         Value
   ============================== ==============
   Setup slack, slow, func        +0.880 ns
   Hold slack, fast, shift        +0.076 ns
   Clock skew (own check)         0.275 ns at most
   Insertion from the PAD pin     1.94 ns at most
   Drop at virus activity         0.370% (4.43 mV)
   Drop at BIST activity          0.471% (5.65 mV)
   Power at virus activity        132.1 mW
   Synthesized cells              18,385
   Die area                       8,791,575 µm²
   Wire length                    2.236 m
   ============================== ==============

3 Not run
=========

The kit's extra DRC rules do not run in ``make signoff`` (two of their
passes take 105 minutes on one core). They passed on the same GDS in run
drc 01. Capture patterns for scan are not generated, and the directed runs
and unit testbenches run in the simulator on the RTL only.
