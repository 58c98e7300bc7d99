.. ============================================================================
.. signoff_08_release_2_1.rst  Release 2.1 sign-off from a clean checkout
.. ============================================================================

==================================
Sign-off 08: Release 2.1
==================================

1 Run
=====

Release 2.1 is release 2.0.1's logic with the resets of the ring's
handshakes changed (Design Specification, section 14), laid out anew by
release 2.0's flow (run route 10). Releases 1.0, 1.1 and 1.2 keep their
logic and layouts.

``make signoff`` ran in a fresh clone of commit 6117e36, beside the locked
limits, with an empty build folder, from 02:41 to 04:34 (113 minutes). It
built release 2.1's layout beside release 1.0's, then release 1.1's ECO
database and release 1.2's, and checked the levels two at a time. CI's
trial, the full-deck DRC of run drc 05 and a build of releases 1.0 to 1.2
at release 2.0.1's commit ran beside it.

2 Results
=========

.. code-block:: text

   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS drtx2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS drtx_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN drtx_power (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 1.2 misses only its core power goal (35.606 mW against 33.8 mW),
which the pending list holds, as in sign-offs 05 to 07. Release 2.1
(``drtx2``) has setup +1.0619 ns, hold +0.0785 ns, core logic power
27.658 mW, 17,408 synthesized cells and 3,965 registers, a drop of 3.66 mV
at virus activity, clock pin slew 90.7 ps, and 99.8% of lines and 99.7% of
branches covered. The record check held every level's figures to
``runs/signoff.csv``, whose ``drtx2`` rows were renewed with ``--record``
for the new layout before this run.

``signoff run signoff/drtx2.toml --release`` on the same build then gave:

.. code-block:: text

   SIGNOFF PASS drtx2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1's mutant draw caught 27 of 30 of all mutants and 18 of 20
control mutants, with one more proved equivalent (90.0% each, bars 85% and
70%), in both runs. The five survivors are engine B's element count when
the last element ends and engine A's settle count held in IDLE, known from
release 2.0, and three in the new logic (Design Review, the note under
Table 1):

.. code-block:: text

   u_core.u_status_adc.ack is never reset
   u_core.u_adc_bist_reset_sync.test_mode stuck at 1 at pin S of u_core.u_line_bist_reset_sync.u_bypass
   u_core.u_bist_engine_b.up is never reset

Releases 1.0, 1.1 and 1.2 gave the figures of sign-off 07, with 96.7% of
all mutants killed on each and 95.0%, 95.0% and 90.0% of control mutants;
their survivors are the known engine and register file mutants.

3 Releases 1.0 to 1.2 unchanged
===============================

The final DEFs of releases 1.0, 1.1 and 1.2 equal, byte for byte, those
built by ``make LAYOUT=release final``, ``make LAYOUT=eco final`` and
``make LAYOUT=power final`` in a clone of release 2.0.1's commit bb8ed01:

.. code-block:: text

   drtx DEF same
   drtx_eco DEF same
   drtx_power DEF same

Release 2.1's DEF equals the working tree's build that run drc 05 checked,
and its GDS equals that build's, shape by shape (run drc 05, section 2).
The clone's generated documents (Pin List, Timing Excerpts, drop maps,
layout picture) equal the committed ones (``git status`` clean after the
run).

4 Own checks
============

The project's own checks passed on release 2.1:

.. code-block:: text

   View read-back passed
   setup_slack_ns     1.061920   1.061916     -0.004  func slow_1p08V_125C
   hold_slack_ns      0.078495   0.078495      0.000  func fast_1p32V_m40C
   SCAN SHIFT PASS
   X CHECK PASS
   adc_clk      2628     2.180         1.484        1.657      0.173  pass
   line_clk     1011     2.180         1.555        1.717      0.162  pass
   ring_clk      342     2.180         1.544        1.640      0.096  pass
   directed runs: 8 passed, 0 failed
   0 of 16 runs do not fail on the released RTL and pass on the mended RTL

The last line is ``make LAYOUT=drtx2 reset-handshake-runs``: each of its 16
runs failed on release 2.0.1's RTL and passed on release 2.1's. The mutant
proof of element_last, the counter and register file testbenches, the pin
list, the drop runs at virus and BIST activity (4.57 mV and 6.00 mV at 1.25
times), the power breakdown, the SRAM read paths (no buffer on any of the
256 nets, worst slack +1.427 ns) and the unit slack on the final layout
passed as well.

5 Not checked
=============

The kit's extra DRC rules are not part of ``make signoff``; run drc 05 ran
them on the same GDS. The reset runs are an extra bench of the sign-off
configuration, so the sign-off command counts them for mutants and coverage
but its bench check, which allows 12 runs, does not run them, and no gate-level
run of them was made.
