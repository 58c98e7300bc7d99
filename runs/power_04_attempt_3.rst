.. ============================================================================
.. power_04_attempt_3.rst  Every cell at its smallest size
.. ============================================================================

============================================
Power 04: Attempt 3, Every Cell at Its Least
============================================

1 Run
=====

The third attempt asked how much sizing can save at all. Every clock
buffer and inverter, and every data cell with a smaller size in its family,
took its smallest size, with no slew, skew, insertion or timing bound, and
nothing was given back.

.. code-block:: text

   make LAYOUT=power final POWER_BUILD=build/attempt_3 SIZE_FREELY=1
   signoff run signoff/drtx_power.toml -D build=build/attempt_3 \
     --only frozen,power,goals,slack,clocks,electrical,routing,placement,antenna

2 Result
========

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 240 s
         fail slew/func/slow_1p08V_125C: 39 pins over; worst ...slot[2].u_sram.u_macro/A_BIST_EN 1.444 ns (at most 1)
   FAIL  slack        46 of 60 items passed, 241 s
         fail setup/func/slow_1p08V_125C: -1.0183 ns (at least 0), ...slot[2].u_sram.u_macro/B_DOUT[2] to ...slot[2].captured[2]
         fail hold/func/fast_1p32V_m40C: -0.57552 ns (at least 0), u_core.u_lane1.u_buffer.adc_ready to u_core.u_lane1.u_buffer.a_men[3]
   FAIL  clocks       26 of 33 items passed, 326 s
         fail slew/func/typ_1p20V_25C: 306.95 ps (at most 150), u_core.u_lane1.u_buffer.a_men[3]/CLK; 847 of 4894 pins over
         fail port_skew/func/slow_1p08V_125C/adc_clk: 0.91174 ns (at most 0.5)
   PASS  routing      6 of 6 items passed, 253 s
   PASS  power        5 of 5 items passed, 286 s
   FAIL  goals        1 of 3 items passed, 0 s
         fail core_logic_power_mw: 34.411 (at most 33.8)
   figures: power_mw=128.9 setup_slack_ns=-1.0813 hold_slack_ns=-1.9227

2,519 cells were resized. The clock network fell to 5.05 mW and the
registers to 23.82 mW, and the core logic to 34.41 mW, 3.22 mW below
release 1.1.

3 Diagnosis
===========

Even with every target given up, sizing leaves the core logic 0.61 mW above
the goal. The registers, at the smallest size the library has, draw 23.8 mW,
and the clock wires and register clock pins do not shrink with the buffers.
The goal needs a change that removes register activity, clock gating in the
decimator first, which is a logic change for a new layout, outside an ECO on
the routed database. This layout is not kept.
