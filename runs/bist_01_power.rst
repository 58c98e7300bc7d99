.. ============================================================================
.. bist_01_power.rst  Power and static drop at BIST activity
.. ============================================================================

===============================================
BIST 01: Power and Static Drop at BIST Activity
===============================================

1 Run
=====

``make bist-power`` ran the sign-off command's power and drop groups with
``signoff/drtx_bist_power.toml`` on the final layout of route 08 (the same
DEF as sign-off 02). The workload is the ``+test=bist`` run in bist mode, over
the window that the testbench prints (FIGURE bist_march_start_ns 72702 to
bist_march_end_ns 98301, 25.6 µs). The window lies inside engine A's march of
lane 0, where the four SRAMs of lane 0 are written or read on every adc_clk
cycle. The locked 2.0 mW per SRAM is added as in the virus run.
``scripts/drop_maps.py`` drew the maps of Figures 1 and 2.

.. code-block:: text

   PASS  power        5 of 5 items passed, 102 s
   PASS  ir           2 of 2 items passed, 216 s
   figures: power_mw=96.411 macro_power_mw=35.569 pad_power_mw=22.44 ir_drop_pct=0.471 ir_drop_mv=5.648

2 Results
=========

Table 1 compares the BIST window with the virus window of run ir 01, both at
the typical corner.

.. table:: Table 1. BIST activity against the power virus

   ============================== ============= =============
   Figure                         Virus         BIST
   ============================== ============= =============
   Chip power                     132.1 mW      96.4 mW
   SRAM power                     17.6 mW       35.6 mW
   Pad power                      76.9 mW       22.4 mW
   Core rail power (solver)       55.2 mW       74.0 mW
   Rail current                   46.0 mA       61.7 mA
   VDD worst drop                 4.43 mV       5.65 mV
   VDD worst drop, % of 1.2 V     0.370%        0.471%
   VSS worst drop                 4.19 mV       5.31 mV
   VDD drop at 1.25 times         5.54 mV       7.06 mV
   ============================== ============= =============

The lanes send only IDLE words during BIST, so the pads draw far less, but
the core rails carry a third more current, mostly from the four SRAMs that
are accessed every cycle. BIST therefore sets the signed-off drop: 5.65 mV
(0.47%) at its own power and 7.06 mV at 1.25 times, against the
specification's 2% (24 mV). The worst pins are the same as in the virus run
(VDD at _24229_, VSS at clkbuf_leaf_118_clk_trunk_adc_west_25241), in the
north half of the decimator, because the ADC keeps running during BIST. The
lane 0 quad peaks at 5.3 mV on VDD, 0.3 mV below the decimator.

.. figure:: ../doc/drop_bist_vdd.png

   Figure 1. VDD static drop at BIST activity, drawn by scripts/drop_maps.py.

.. figure:: ../doc/drop_bist_vss.png

   Figure 2. VSS static drop at BIST activity, drawn by scripts/drop_maps.py.

3 Not checked
=============

The window covers engine A on lane 0 only. Engine B's march runs on
line_clk through the read capture registers at the same access rate, and
lane 1's quad lies farther from the decimator, so neither was run. No change
to the grid follows, with 16.9 mV of margin at 1.25 times.
