.. ============================================================================
.. route_03_read_clock_on_tap.rst  SRAM read clock moved onto its tap
.. ============================================================================

=====================================
Route 03: Read Clock Moved to Its Tap
=====================================

1 Run
=====

To win back the 0.46 ns by which the builder delayed B_CLK, a hook after
the tree moved B_CLK and B_BIST_CLK of each macro from the builder's leaf
buffers onto the read tap itself and removed the buffers left without
loads. The flow's repair then ran as usual.

2 Findings
==========

The read path gained as planned, but B_CLK now arrived 1.2 ns before the
latest line_clk register, because the capture registers sit a clock gate
and three leaf levels below the tap:

.. code-block:: text

   line_clk      1006      3.179      4.397    1.219  FAIL
              earliest u_core.u_lane1.u_buffer.slot[3].u_sram.u_macro/B_CLK

.. table:: Table 1. Read clock at the tap, slow corner

   ============================ ========== ==========
   Figure                       Route 02   Route 03
   ============================ ========== ==========
   Skew, line_clk               0.27 ns    1.22 ns
   Setup WNS, func              0.215 ns   0.263 ns
   Hold WNS, func               0.019 ns   -0.083 ns
   ============================ ========== ==========

3 Outcome
=========

Rejected, since it breaks the 0.6 ns skew limit and costs hold. B_CLK
stays on the builder's balanced leaves below the read tap, which keeps it on
the same branch as its capture registers. The read path, the worst setup
path of the chip, met setup by 0.77 ns in route 02 and by 0.88 ns at
sign-off (route 08), against the 1.5 ns that the plan estimated.
