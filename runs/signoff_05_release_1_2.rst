.. ============================================================================
.. signoff_05_release_1_2.rst  Release 1.2 sign-off from a clean checkout
.. ============================================================================

==================================
Sign-off 05: Release 1.2
==================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 7d69672, beside the locked
limits, with an empty build folder. It rebuilt release 1.0 to its routed
database and release 1.1's ECO database, and then checked the three levels
side by side: release 1.0 (``drtx``), release 1.1 (``drtx_eco``) and release
1.2 (``drtx_power``), each to GDS with its views, reports, own checks, drop
runs and sign-off run, release 1.1 with its reset runs and releases 1.1 and
1.2 with their power breakdowns. The whole run took 59 minutes, beside the
full-deck DRC of run drc 03 on one to six cores. The sign-off command's
release bars then ran on release 1.2's configuration on the same build
(section 3).

2 Results
=========

Releases 1.0 and 1.1 passed, and release 1.2 passed every check but its
core power goal, which the pending list holds:

.. code-block:: text

   SIGNOFF PASS drtx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS drtx_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       6 of 6 items passed, 612 s
   PASS  bench        17 of 17 items passed, 1158 s
   PASS  clocks       33 of 33 items passed, 1198 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  ir           2 of 2 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  lvs          24 of 24 items passed, 1691 s
   PASS  drc          3 of 3 items passed, 2046 s
   OPEN  goals        7 of 8 items passed, 0 s
         fail core_logic_power_mw: 35.606 (at most 33.8) [open: ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN drtx_power (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The goals check gave the plan's figures exactly: 1949 cells resized, none
added, removed or moved, and 3159 nets rerouted. Release 1.2's own checks:

.. code-block:: text

   View read-back passed
   setup_slack_ns     0.623634   0.623634      0.000  func slow_1p08V_125C
   hold_slack_ns      0.063776   0.063776      0.000  func fast_1p32V_m40C
   SCAN SHIFT PASS
   X CHECK PASS
   adc_clk      3565     2.180         1.830        2.206      0.376  pass
   line_clk     1008     2.180         2.109        2.556      0.447  pass
   ring_clk      337     2.180         1.427        1.725      0.297  pass
   Clock tree check passed
   TopMetal2 spacing check passed
   register file mutants: 4 tried, 0 failures
   directed runs: 8 passed, 0 failed
   worst instance   clkbuf_leaf_77_clk_trunk_adc_west_25241 (sg13g2_buf_1) at (621.1, 2324.5) um
   worst drop       4.234 mV, 0.353 % of 1.20 V (8 pins within 1.5 uV)
   worst instance   clkbuf_leaf_118_clk_trunk_adc_west_25241 (sg13g2_buf_1) at (805.4, 2321.1) um
   worst drop       4.014 mV, 0.335 % of 1.20 V (19 pins within 1.5 uV)
   drop maps passed with 0 misses      (virus)
   worst instance   _19306_ (sg13g2_xor2_1) at (722.6, 2393.1) um
   worst drop       5.417 mV, 0.451 % of 1.20 V (29 pins within 1.5 uV)
   drop maps passed with 0 misses      (BIST)

The rebuilt release 1.0 and release 1.1 DEFs equal those of sign-off 04 byte
for byte, and release 1.2's equals that of run power 05. Of the generated
documents, the Pin List is unchanged, and the Timing Excerpts, the drop maps
and the picture are release 1.2's.

Table 1 gives release 1.2's figures against release 1.1's.

.. table:: Table 1. Release 1.1 and release 1.2

   ================================ ================= =================
   Figure                           Release 1.1       Release 1.2
   ================================ ================= =================
   Core logic power, virus          37.627 mW         35.606 mW
   Core logic power, workload       36.696 mW         34.682 mW
   Core logic power, BIST           38.422 mW         36.229 mW
   Chip power, virus                132.1 mW          130.1 mW
   Chip power, BIST                 96.4 mW           94.2 mW
   Setup slack, slow, func          +0.880 ns         +0.624 ns
   Hold slack, fast                 +0.076 ns         +0.064 ns
   Clock skew (own check)           0.225 / 0.275 /   0.376 / 0.447 /
                                    0.047 ns          0.297 ns
   Insertion from the PAD pin       1.94 ns at most   2.56 ns at most
   Drop at virus, VDD / VSS         4.435 / 4.194 mV  4.234 / 4.014 mV
   Drop at BIST, VDD / VSS          5.647 / 5.313 mV  5.417 / 5.124 mV
   Cells resized                    --                1,949
   Nets rerouted                    22                3,159
   Die area                         8,791,575 µm²     8,791,575 µm²
   ================================ ================= =================

3 Release bars
==============

``signoff run signoff/drtx_power.toml --release`` ran on the same build in
the clean clone, with its own output folder (34 minutes with 10 jobs). It
compared the lock and passed every check but the core power goal, which a
release may not leave open, so the bars fail:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  lvs          24 of 24 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 2028 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  goals        7 of 8 items passed, 0 s
         fail core_logic_power_mw: 35.606 (at most 33.8) [open: ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL drtx_power (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Release 1.2 is therefore released unsigned, as the best of three attempts
at the power goal, with every other target of release 1.1 met.

4 Not run
=========

The kit's extra DRC rules ran apart, in run drc 03, on the GDS of the
working tree's build, which ``make LAYOUT=power gds-compare`` held to this
run's GDS shape by shape:

.. code-block:: text

   first   .../main/build/drtx_power/final/drtx_chip.gds: 293 cells, top drtx_chip
   second  build/drtx_power/final/drtx_chip.gds: 293 cells, top drtx_chip
   GDS SAME
