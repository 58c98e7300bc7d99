.. ============================================================================
.. route_02_planned_taps.rst  Clock tree from planned taps
.. ============================================================================

=============================
Route 02: Planned Clock Taps
=============================

1 Run
=====

``flow/cts.tcl`` was added as the hook ahead of the tree builder. It places
kept buffers as taps: one trunk tap for each floorplan region and domain,
one read tap for each SRAM (B_CLK, B_BIST_CLK and the capture gate), one
write tap for each lane (A_CLK and A_BIST_CLK of four macros with the 46
port A registers) and one forward tap for each lane clock pad, with the ten
output registers on two buffers behind it. A root buffer stood at each
input pad. The builder kept every tap, built the levels between them and
reported the trees in Table 1.

.. table:: Table 1. Planned taps as built, estimated wires

   ========== ================ ======== =========================
   Clock      Latency (ns)     Skew     Taps
   ========== ================ ======== =========================
   adc_clk    1.95 to 2.03     83 ps    7 trunk, 2 write
   line_clk   2.54 to 2.59     50 ps    5 trunk, 8 read, 2 lane
   ring_clk   1.59 to 1.60     9 ps     3 trunk
   ========== ================ ======== =========================

2 Findings
==========

Every driver kept the fanout limit of 8. The lane clock pad now switches
0.30 ns before the output registers (3.61 ns against 3.91 ns at the slow
corner), and hold repair added two delay cells on each lane data path
(``hold6226``, ``hold6227``), so the 0 ns output hold holds with 2.5 ns of
setup slack left on the lane outputs. The builder balanced each B_CLK
against the capture registers behind their gate and placed it 0.46 ns after
them, which took the SRAM read path to 0.77 ns of setup slack.

Because the taps are buffers, the builder built the whole tree from buffers
rather than inverter pairs, and it put two inverters ahead of each root
buffer. Table 2 compares the extracted layout with route 01.

.. table:: Table 2. Planned taps against the stock tree, slow corner

   ================================== ========== ==========
   Figure                             Route 01   Route 02
   ================================== ========== ==========
   Insertion from the pad, adc_clk    1.64 ns    1.88 ns
   Insertion from the pad, line_clk   1.48 ns    2.51 ns
   Skew, adc_clk                      0.23 ns    0.18 ns
   Skew, line_clk                     0.19 ns    0.27 ns
   Setup WNS, func                    0.403 ns   0.215 ns
   Hold WNS, func                     -0.051 ns  0.019 ns
   ================================== ========== ==========

3 Outcome
=========

The taps were kept. Moving B_CLK back onto its tap was tried next
(route 03), and the root buffers were dropped later (route 06).
