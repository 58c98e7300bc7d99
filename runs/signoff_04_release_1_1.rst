.. ============================================================================
.. signoff_04_release_1_1.rst  Release 1.1 sign-off from a clean checkout
.. ============================================================================

==================================
Sign-off 04: Release 1.1
==================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 6c21652, beside the locked
limits, with an empty build folder. It rebuilt release 1.0 to its routed
database, then checked both levels side by side: release 1.0 (``drtx``) to
GDS with its views, reports, own checks and drop runs, and release 1.1
(``drtx_eco``), which applied the patches of ``eco/`` to a copy of the
sources, resynthesized it, ran the ECO on release 1.0's routed database, and
then took the same steps with the reset runs of ``make eco-reset-runs``. The
whole run took 46 minutes. The sign-off command's release bars then ran on
the ECO's configuration on the same build (section 3).

A first attempt ran the two levels under one ``make -j 2``. The flow's final
report and GDS steps of the ECO level then ran side by side, and the GDS
merge found no final DEF:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../eco//6_final.def (errno=2) in Layout.read

It was stopped, and the levels now run as two serial makes (commit 6c21652).

2 Results
=========

Both levels passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          24 of 24 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  bench        17 of 17 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  gatesim      24 of 24 items passed, 493 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 934 s
   PASS  lvs          24 of 24 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS drtx_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's figures, from the goals check of ``drtx_eco``:

.. code-block:: text

   cells_added    14 (at most 14)
   cells_moved    0 (at most 0)
   nets_rerouted  22 (at most 22)

The further runs of the testbench, the coupling fault and the five resets
during BIST, ran within the coverage and mutant checks, each with BENCH PASS.
On release 1.1 the project's own checks gave:

.. code-block:: text

   View read-back passed
   setup_slack_ns     0.880159   0.880159      0.000  func slow_1p08V_125C
   hold_slack_ns      0.076286   0.076285     -0.001  shift fast_1p32V_m40C
   SCAN SHIFT PASS
   X CHECK PASS
   Clock tree check passed
   TopMetal2 spacing check passed
   register file mutants: 4 tried, 0 failures
   directed runs: 8 passed, 0 failed
   drop maps passed with 0 misses      (virus, then BIST)
   released adc: ... port A: BIST_EN fell by the edge at 24210.000 ns, access 0, before 1
   released line: ... port B: BIST_EN fell by the edge at 369796.817 ns, access 0, before 1
   patched adc: BENCH PASS
   patched line: BENCH PASS

Release 1.0's own checks gave the same lines as in sign-off 03. The rebuilt
release 1.0 DEF equals that of sign-off 03 byte for byte, and release 1.1's
DEF equals that of run eco 03. ``make LAYOUT=eco gds-compare`` found the
release 1.1 GDS equal, shape by shape, to the GDS on which the kit's extra
rules ran in run drc 02. Every generated document of the clone (Pin List,
Timing Excerpts, drop maps, picture) equals the committed one.

Table 1 gives the main figures of release 1.1.

.. table:: Table 1. Release 1.1 figures

   ============================== ===================
   Figure                         Value
   ============================== ===================
   Setup slack, slow, func        +0.880 ns
   Hold slack, fast, shift        +0.076 ns
   Clock skew (own check)         0.275 ns at most
   Insertion from the PAD pin     1.94 ns at most
   Drop at virus activity         0.370% (4.435 mV)
   Drop at BIST activity          0.471% (5.647 mV)
   Power at virus activity        132.1 mW
   Synthesized cells              18,390
   Cells added, moved             14, 0
   Nets rerouted                  22
   Die area                       8,791,575 µm²
   ============================== ===================

3 Release bars
==============

``signoff run signoff/drtx_eco.toml --release`` ran on the same build in
the clean clone, with its own output folder (29 minutes with 8 jobs). It
compared the lock and passed every bar:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  drc          3 of 3 items passed, 1758 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS drtx_eco: 31 passed; not applicable: rebuilt, levels, faults

The mutant draw left three survivors, as on release 1.0: engine B's
element_last, engine A's settle count, and the register file's read_now
stuck at 1 (Design Review, the note under Table 1).

4 Not run
=========

The kit's extra DRC rules do not run in ``make signoff``. They ran on the
release 1.1 GDS in run drc 02. Capture patterns for scan are not generated,
and the directed runs and unit testbenches run in the simulator on the RTL
only.
