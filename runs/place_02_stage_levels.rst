.. ============================================================================
.. place_02_stage_levels.rst  Decimator stage depth and read capture placement
.. ============================================================================

===================================================
Place 02: Decimator Stage Depth and Capture Regions
===================================================

1 Runs
======

Release 2.0's flow (``make LAYOUT=drtx2 cts stage-slack``) was run to the
clock tree with the decimator patch at STAGE_LEVELS of 6, 7 and 10, each in
a copy of the checkout of its own at four threads. ``make stage-slack``
reports each unit's worst setup slack after placement and repair, at the
slow corner with ideal clocks and placement parasitics. These first runs
sized the core from the synthesized area, as the release flow does, and
placed the read capture registers and the BIST port A compare logic
anywhere inside a region three rows deep along each macro's pin side.

.. table:: Table 1. Setup slack after placement by STAGE_LEVELS (ns)

   =============== ======== ======== ======== ======== ======== ========
   K               Flops    Decim.   Compr.   Lane 0   Lane 1   BIST
   =============== ======== ======== ======== ======== ======== ========
   6               4,187    4.264    5.083    0.887    0.287    -1.172
   7               4,115    3.970    4.937    0.784    0.808    -1.683
   10              3,946    1.488    5.314    0.819    0.819    -0.815
   =============== ======== ======== ======== ======== ======== ========

Every K leaves the decimator over 1.4 ns, so K = 10, the largest, was taken:
the tree has no register inside, and 948 register bits go. K = 8 and 9
would keep 107 and 82 bits, between K = 7 and 10 in both slack and power.

2 Read capture placement
========================

The region alone did not keep the registers near their pins. The placer
spread each macro's 32 capture registers along the 685 µm region, towards
the read multiplexer, so B_DOUT nets were up to 600 µm long and still got
repair buffers. The worst BIST port A compare path crossed a buffer, an AND
gate and an AOI gate on 0.11 pF and missed by 0.815 ns.

.. code-block:: text

   u_core.u_lane1.u_buffer.slot[2].u_sram.u_macro/A_DOUT[8]   7.808
   max_cap1947/X (sg13g2_buf_2)                               8.187
   _20149_/X (sg13g2_and2_1)                                  8.971
   _20151_/Y (sg13g2_a21oi_1)                                 9.940
   pair_fail[100]/D   required 9.151                          -0.815 (VIOLATED)

Each capture register now stands in the row nearest the macro in line
with its B_DOUT pin, each compare register in the next row between its two
A_DOUT pins, and its compare cells in the third row, all placed before
global placement and marked firm. The region reaches a register width past
each side of the macro, since bits 0 and 31 sit at its ends; without that
16 registers fell outside it and detailed placement stopped
(DPL-0033). Table 2 gives the slack at K = 10 after each step.

.. table:: Table 2. Setup slack after placement at K = 10 (ns)

   ================================== ======== ======== ======== ========
   Step                               Decim.   Lane 0   Lane 1   BIST
   ================================== ======== ======== ======== ========
   Region only                        1.488    0.819    0.819    -0.815
   Registers in line with their pins  2.113    1.556    1.556    0.506
   Compare cells placed as well       2.351    1.556    1.310    1.120
   Release 1.1's core outline         2.582    1.556    1.556    1.130
   ================================== ======== ======== ======== ========

The last row is release 2.0's flow as committed. The decimator's slack
moves by over 1 ns between runs of the same logic, with the placement of
the rest of the chip, so the 1.4 ns bound is held by each run and not by a
trend. Its slack on the routed and extracted layout is given in the record
of the release's sign-off run.
