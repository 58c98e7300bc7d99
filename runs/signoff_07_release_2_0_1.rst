.. ============================================================================
.. signoff_07_release_2_0_1.rst  Release 2.0.1 sign-off from a clean checkout
.. ============================================================================

==================================
Sign-off 07: Release 2.0.1
==================================

1 Run
=====

Release 2.0.1 corrects release 2.0's hand-off (Design Review, Q1 to Q3): the
router's leaf-gate option moved from the clock scripts into a hook of the
tools folder, the run records quote no tool message, and the comment above
release 1.2's pending row names the register census. None of this may
change a layout.

``make signoff`` ran in a fresh clone of commit bb8ed01, beside the locked
limits, with an empty build folder, from 14:01 to 16:04 (123 minutes). It
built release 2.0's layout beside release 1.0's, then release 1.1's ECO
database and release 1.2's, and checked the levels two at a time, as in
sign-off 06. Run power 09 and CI's trial ran beside it.

2 Results
=========

.. code-block:: text

   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS drtx2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS drtx_eco: 31 passed; not applicable: rebuilt, levels, faults
   OPEN  goals        7 of 8 items passed, 0 s
           fail core_logic_power_mw: 35.606 (at most 33.8) [open: 35.606 mW against ...]
   SIGNOFF OPEN drtx_power (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 1.2 misses only its core power goal, which the pending list holds,
as in sign-offs 05 and 06. The figures of every level equal sign-off 06's:
release 2.0.1 (``drtx2``) has setup +1.1749 ns, hold +0.0939 ns, core logic
power 27.607 mW, 17,387 synthesized cells, a drop of 3.49 mV at virus
activity and 96.7% of all and 95.0% of control mutants killed. The record
check held each level's figures to ``runs/signoff.csv``, whose rows stay as
they are.

One figure moved: release 1.0's control mutants, 90.0% killed against 95.0%
in sign-off 06. The mutant draw depends on the build's paths, and this
clone's draw took the register file mutant (read_now stuck at 1 in the
DISCARDS1 latch condition) into release 1.0's control set, beside the
engine A settle mutant; with engine B's element_last mutant in the set of
all mutants, that makes three survivors, all three known (Design Review,
the note under Table 1). The check passed: 29 of 30 of all mutants caught
(bar 85%) and 18 of 20 control mutants (bar 70%), with one more proved
equivalent. Each survivor gets the test named in the Design Review; the
design is not changed to remove one.

The final DEFs of all four levels equal those of sign-off 06 byte for byte,
so moving the leaf-gate option into the hook changed no layout:

.. code-block:: text

   drtx DEF same
   drtx2 DEF same
   drtx_eco DEF same
   drtx_power DEF same

The GDS files differ from sign-off 06's only in the header's date; section
4 gives the shape comparison. The clone's generated documents (Pin List,
Timing Excerpts, drop maps, layout picture) equal the committed ones
(``git status`` clean after the run).

The project's own checks passed on release 2.0.1 as in sign-off 06:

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
   register file mutants: 4 tried, 0 failures
   directed runs: 8 passed, 0 failed
   mutant proof element_last: equivalent (exit 0)
   drop maps passed with 0 misses

The mutant proof's line is a summary; the equivalence tool's verdict line
is in the tools folder's log excerpts, under sign-off 06, and was the same
here.

3 Release bars
==============

``signoff run signoff/drtx2.toml --release`` then ran on the clone's build,
after run power 09, and gave SIGNOFF PASS with nothing open:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  lvs          24 of 24 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 1904 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS drtx2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant draw left three survivors on release 2.0.1, the same three known
ones as release 1.0's draw in section 2.

4 GDS
=====

``scripts/gds_compare.py`` (as ``make gds-compare``) compared each level's
final GDS with sign-off 06's, shape by shape:

.. code-block:: text

   drtx        295 cells, top drtx_chip   GDS SAME
   drtx2       294 cells, top drtx_chip   GDS SAME
   drtx_eco    296 cells, top drtx_chip   GDS SAME
   drtx_power  293 cells, top drtx_chip   GDS SAME

Sign-off 06 held release 2.0's GDS equal to the one on which the kit's
extra DRC rules passed (run drc 04), so that run stands for release 2.0.1
too.

5 CI
====

``.ci/run`` in a fresh clone of commit 6f07aac with an empty HOME passed 17
of 17 steps in 11 min 20 s, beside this sign-off run, and again in a fresh
clone of commit 037be39, which adds this record, in 10 min 15 s.
