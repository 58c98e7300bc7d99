.. ============================================================================
.. power_10_glitch_release_2_1.rst  Glitch power of release 2.1
.. ============================================================================

=======================================
Power 10: Glitch Power of Release 2.1
=======================================

1 Run
=====

``make LAYOUT=drtx2 glitch-chip`` ran on release 2.1's final DEF and the
typical-corner SPEF of its sign-off level run in the work tree, the layout
that sign-off 08 rebuilt, with the steps of run power 09. It took about 7
minutes on four threads.

.. code-block:: text

   Virus window 54624 to 80224 ns (2560 cycles of 10 ns)
   SDF entries not applied: 9791 (at most 9856 SRAM setup and hold checks and 63 wires to cells left out)
   Timing checks reported: 0, 0 inside the window

   Core logic power (mW)             no delay    delays    glitch
   Total                               27.628    32.961     5.333
   Glitch share of the timed run                            16.2%

   Sign-off's core logic power 27.658 mW; this run without delays 27.628 mW (-0.11%)

2 Result
========

Table 1 gives the figures against release 2.0's (run power 09).

.. table:: Table 1. Core logic power with and without glitches, virus activity (mW)

   ============================ ============ ============
   Figure                       Release 2.0  Release 2.1
   ============================ ============ ============
   Without delays               27.577       27.628
   With typical-corner delays   32.843       32.961
   Glitch power                 5.266        5.333
   Decimator's glitch power     3.974        4.152
   ============================ ============ ============

The new logic draws almost nothing (BIST 0.185 mW with delays). The glitch
power moved with the new placement of the decimator, whose share grew by
0.18 mW. The figure holds for the typical corner and the simulator's
inertial delays, and is not signed off.
