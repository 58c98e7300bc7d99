.. ============================================================================
.. power_03_attempt_2.rst  Clock sizing within the skew budget
.. ============================================================================

================================================
Power 03: Attempt 2, Clock Sizing to Skew Budget
================================================

1 Run
=====

The second attempt let the latest clock pin of each tree move by up to
1.0 ns, which keeps insertion under 3.0 ns against the specification's
3.5 ns, and bounded the spread of each tree at 0.45 ns, three quarters of
the 0.6 ns limit. Where the spread was over, the late pins gave back the
lowest resized buffer on their branch, alternating with the hold and setup
margins until neither gave anything back. The ECO script's log:

.. code-block:: text

   round 1: 0 clock buffers given back for skew, 26 paths under the margins, 17 sizes given back
   round 2: 0 clock buffers given back for skew, 30 paths under the margins, 17 sizes given back
   round 3: 0 clock buffers given back for skew, 63 paths under the margins, 12 sizes given back
   round 4: 0 clock buffers given back for skew, 0 paths under the margins, 0 sizes given back

The layout was checked as in power 02 (``build/attempts/r15``, a build with
the same settings that ``make LAYOUT=power`` later rebuilt byte for byte).

2 Result
========

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 114 s
   PASS  slack        60 of 60 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 120 s
   PASS  routing      6 of 6 items passed, 222 s
   PASS  clocks       33 of 33 items passed, 249 s
   PASS  power        5 of 5 items passed, 250 s
   FAIL  goals        1 of 3 items passed, 0 s
         fail core_logic_power_mw: 35.606 (at most 33.8)
   figures: power_mw=130.09 setup_slack_ns=0.62363 hold_slack_ns=0.063776

1,949 cells were resized and the goals check counted 3,159 rerouted nets,
where a comparison of the check's own start and final DEF gives 3,158. The
clock network's power fell to 6.16 mW and the registers' to 23.93 mW, 2.02
mW in all. The skew of the sign-off clock check is 0.387 ns and the latency
2.386 ns. The worst setup path is still an SRAM read, now B_DOUT[12] of
lane 0 slot 1 at 0.624 ns (0.880 ns in release 1.1), because the read tap's
branch to B_CLK slowed more than the capture gate's. The worst hold path is
lane 0's B_ADDR[4] into slot 1 at 0.064 ns (0.076 ns).

3 Diagnosis
===========

This is the best layout that keeps every timing target, and it is release
1.2. What is left above 33.8 mW is the registers' 23.9 mW, logic and repair
buffers, none of which sizing reaches. Attempt 3 bounds what sizing can do
at all.
