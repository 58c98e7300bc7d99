.. ============================================================================
.. power_01_breakdown.rst  Core power breakdown of release 1.1
.. ============================================================================

===================================
Power 01: Breakdown of Release 1.1
===================================

1 Run
=====

Release 1.1 was rebuilt by make (its final DEF is byte-identical to sign-off
04's), and ``make LAYOUT=eco power-breakdown`` ran the sign-off command's
power check at three windows: virus activity (the drop run of
``signoff/drtx_eco.toml``), the sustained throughput of the workload run
(``signoff/drtx_eco_workload_power.toml``) and engine A's march on lane 0
(``signoff/drtx_eco_bist_power.toml``). ``scripts/power_breakdown.py`` then
sorted each run's per-instance power by class, by unit and, for the clock
buffers, by size and fanout.

.. code-block:: text

   figures: power_mw=132.11       (virus)
   figures: power_mw=122.61       (workload)
   figures: power_mw=96.432       (BIST)

Core logic power is the total less the pads and the SRAMs, as the goal's
formula takes it: 37.627 mW at virus activity, 36.696 mW at sustained
throughput and 38.422 mW during the march.

2 By class and unit
===================

A clock cell is every buffer, inverter and clock gate between a clock pad
and a register, gate or SRAM clock pin. Its switching power charges the
wire and the pins of its net, and the share on register clock pins is taken
from their Liberty capacitance and clock rate. A register's clock-pin share
of its own internal power is the library's energy on a clock edge with the
data quiet (the mean over the states of CLK's rise and fall tables at
0.0966 ns), times the pin's edge rate from the activity. Logic that is not
a register goes to the unit of the first register that it feeds.

.. code-block:: text

   By class                                       virus    workload        bist
   clock buffers and gates                        3.774       3.771       4.017
   clock wires and buffer inputs                  2.694       2.693       2.919
   combinational                                  4.265       4.038       3.864
   hold delay cells                               0.254       0.239       0.197
   register clock pins                            9.009       9.002       9.383
   register data                                 16.593      15.986      16.975
   repair buffers                                 1.038       0.969       1.067

   By unit                                        virus    workload        bist
   decimator                                     22.440      21.974      22.317
   compressor                                     2.028       2.021       2.066
   packer                                         0.930       0.905       0.908
   lane 0 buffer                                  1.311       1.235       1.155
   lane 0 builder                                 1.766       1.654       1.259
   lane 1 buffer                                  1.337       1.264       1.167
   lane 1 builder                                 1.756       1.638       1.247
   ring and register file                         1.479       1.475       1.496
   BIST                                           0.138       0.136       2.050
   ADC capture and resets                         0.372       0.363       0.366
   other                                          0.714       0.680       0.729
   clock trunks and branches                      3.355       3.352       3.662

Registers draw 25.6 mW of the 37.6. The clock network, buffers and wires,
draws 6.5 mW, and the rest of the logic 5.6 mW. The BIST engines add 1.9 mW
during a march and almost nothing otherwise.

3 Clock buffers
===============

.. code-block:: text

   Clock buffers (count, mW at virus activity)
   sg13g2_buf_1 fanout 1        36   0.071
   sg13g2_buf_2 fanout 2-4     114   0.495
   sg13g2_buf_2 fanout 5-8     234   1.176
   sg13g2_buf_4 fanout 5-8     370   2.288
   sg13g2_buf_8 fanout 1        28   0.381
   sg13g2_buf_8 fanout 2-4      67   0.712
   sg13g2_buf_8 fanout 5-8     181   1.183
   sg13g2_buf_16 fanout 1       10   0.156
   sg13g2_buf_16 fanout 2-4     28   0.682
   sg13g2_buf_16 fanout 5-8     28   0.546
   sg13g2_slgcp_1 fanout 1      30   0.061

(The rows for other sizes and fanouts, 53 buffers and 0.27 mW, are in the
script's output.) A census of the same trees with the router's timer
(slow corner, extracted) found output slews of 30 to 45 ps on most buffers
of sizes 8 and 16, with loads of 10 to 40 fF, and a worst clock pin slew of
0.16 ns at the slow corner. The tree builder sized every level for far more
load than it drives.

4 The cascaded trees
====================

The path that the timing excerpts show from line_clk to B_CLK of lane 0
slot 3 passes ten buffers of three trees: the pad's tree (clkbuf_*__00600_),
the lane trunk tap's (clk_trunk_line_lane_0) and the read tap's
(clk_read_0_3):

.. code-block:: text

   clkbuf_0__00600_                        sg13g2_buf_8   fanout  1   13.5 uW
   clkbuf_2_0_0__00600_                    sg13g2_buf_16  fanout  3   37.5 uW
   clkbuf_3_2__f__00600_                   sg13g2_buf_16  fanout  2   25.5 uW
   clkbuf_leaf_2__00600_                   sg13g2_buf_4   fanout  1    6.4 uW
   clk_trunk_line_lane_05247               sg13g2_buf_16  fanout  4   31.0 uW
   clkbuf_leaf_2_clk_trunk_line_lane_05248 sg13g2_buf_8   fanout  2    9.5 uW
   clk_read_0_35224                        sg13g2_buf_8   fanout  2   28.7 uW
   clkbuf_0_clk_read_0_35225               sg13g2_buf_4   fanout  1    6.9 uW
   clkbuf_2_0__f_clk_read_0_35225          sg13g2_buf_8   fanout  1   17.0 uW
   clkbuf_leaf_0_clk_read_0_35225          sg13g2_buf_2   fanout  2    4.8 uW

Together they draw 0.18 mW, 0.5% of the core logic, and the 38 buf_16 on
fanouts of one to four draw 0.84 mW. The cascade is where clock power is
most wasted for each cell, but not where most of it goes: the whole clock
network is 6.5 mW and the registers 25.6 mW. Collapsing the cascade would
also move the read clock, which the read path's setup margin and the lane
outputs' hold depend on, so the ECO sizes these buffers down instead of
removing them (Design Specification, section 12).

5 Not run
=========

The breakdown's classes rest on the sign-off command's per-instance power
at the typical corner. The split of a register's internal power between its
clock pin and its data is an estimate from the library's tables, since the
power check reports each instance as a whole. Glitch power is not counted,
as the sign-off command notes.
