.. ============================================================================
.. signoff_02_full.rst  Full sign-off with recorded figures
.. ============================================================================

=================================
Sign-off 02: Full Run
=================================

1 Run
=====

``make signoff`` ran again in the fresh clone of sign-off 01, with the
figures recorded in ``runs/signoff.csv``. The build was up to date, so the
make target reran the project's own checks and the sign-off command over
every group (about 37 minutes, DRC and LVS included).

2 Results
=========

The project's own checks passed on the final layout:

.. code-block:: text

   SCAN SHIFT PASS
   X CHECK PASS
   Clock tree check passed
   TopMetal2 spacing check passed

The sign-off command passed every check:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          24 of 24 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1853 s
         note: the kit's extra rules were not run: decks.extra_rules is
         false in a design of over 10,000 cells
   PASS  record       22 of 22 items passed
   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of sign-off 01 (Table 1 there).

3 Not run
=========

The kit's extra DRC rules were left out. A bist-mode power and drop run was
not made, so the drop is signed off at the functional virus activity only.
