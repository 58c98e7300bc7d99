.. ============================================================================
.. power_02_attempt_1.rst  Clock sizing within the release's insertion
.. ============================================================================

=========================================================
Power 02: Attempt 1, Clock Sizing Within 0.1 ns Insertion
=========================================================

1 Run
=====

The first attempt of release 1.2 sized the clock buffers down on release
1.1's routed database while holding each tree's latest clock pin within
0.1 ns of release 1.1 at the slow corner, so that insertion and skew stay
where the tree builder put them. Data cells with 1.0 ns of setup slack went
one size down.

.. code-block:: text

   make LAYOUT=power final POWER_BUILD=build/attempt_1 CLOCK_LATE_NS=0.10
   signoff run signoff/drtx_power.toml -D build=build/attempt_1 \
     --only frozen,power,goals,slack,clocks,electrical,routing,placement,antenna

The other settings were those of the release (slew 0.15 ns at the slow
corner, skew bound 0.45 ns, hold margin 0.08 ns).

2 Result
========

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 122 s
   PASS  electrical   28 of 28 items passed, 261 s
   PASS  slack        60 of 60 items passed, 262 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  power        5 of 5 items passed, 315 s
   PASS  clocks       33 of 33 items passed, 354 s
   FAIL  goals        1 of 3 items passed, 0 s
         fail core_logic_power_mw: 36.128 (at most 33.8)
   figures: power_mw=130.61 setup_slack_ns=0.55231 hold_slack_ns=0.068145

(The goal on payload throughput needs the bench, which this run left out.)
1,880 cells were resized. The clock network's power fell from 8.02 to 6.68
mW and the registers' from 24.05 to 23.94 mW, 1.50 mW in all.

3 Diagnosis
===========

The bound on insertion binds at the top of each tree, where the buffers
that feed every pin leave the least room, and the latest pins of the
decimator's and the lanes' trees already sit at the bound after the upper
levels are sized. Most leaf buffers (370 sg13g2_buf_4 on five to eight
loads) keep their size, although they have slew to spare. The next attempt
spends the specification's skew and insertion budgets instead.
