.. ============================================================================
.. route_06_root_buffer.rst  Root buffers taken out of the clock plan
.. ============================================================================

=============================
Route 06: No Root Buffer
=============================

1 Cause
=======

In route 02 each domain had a root buffer at its input pad. The builder
put two inverters between the pad and that buffer, so the buffer only
added delay, and line_clk came out 1 ns later than with the stock tree.

2 Fix
=====

The input pad is now the root, and it drives the trunk taps through the
builder's own repeaters. Table 1 gives the builder's latencies on the same
placement.

.. table:: Table 1. Tree latency with and without root buffers

   ========== ================ ================
   Clock      Root buffer      Pad as the root
   ========== ================ ================
   adc_clk    1.93 to 2.07 ns  1.70 to 1.87 ns
   line_clk   2.20 to 2.27 ns  1.86 to 1.91 ns
   ring_clk   1.62 to 1.65 ns  1.25 ns
   ========== ================ ================
