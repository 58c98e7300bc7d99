.. ============================================================================
.. route_09_release_2_0.rst  First layouts of release 2.0
.. ============================================================================

======================================
Route 09: First Layouts of Release 2.0
======================================

1 Runs
======

Release 2.0's flow (``make LAYOUT=drtx2 final``) builds the chip from its
netlist to the GDS in about 2.5 minutes at four threads. Four layouts were
made before the release run, each checked by the sign-off command. Table 1
gives them.

.. table:: Table 1. Release 2.0 layouts

   ======= ================================ ========= ======== ======== ===================
   Layout  Change                           Core      Setup    Hold     Result
                                            power     (ns)     (ns)
                                            (mW)
   ======= ================================ ========= ======== ======== ===================
   A       First layout, core sized from    27.98     +1.074   +0.101   timing, clocks,
           the synthesized area                                         power pass
   B       Release 1.1's core outline       27.58     +1.128   +0.089   all pass but DRC
                                                                        (AFil.g2)
   C       Rows cut 40 µm around the        --        --       --       Activ 25.06%
           keep-out
   D       Rows cut 90 µm around the        27.61     +1.175   +0.094   SIGNOFF PASS,
           keep-out                                                     Activ 27.57%
   ======= ================================ ========= ======== ======== ===================

Layout D is the release layout (run power 08, sign-off 06).

2 Outline
=========

Layout A used the release flow's floorplan, which sizes the core at 52% of
the synthesized area. With 948 fewer registers that gave a die of 2750 x
3153 µm against release 1.1's 2769 x 3175 µm, which the release must keep.
Release 2.0 now sets release 1.1's core of 2028.00 x 2434.32 µm, so pads,
macros and grid come out where release 1.1 has them (the macro and pad
placements of the two DEFs are equal), and the starting utilization falls
to 50.99%. The floorplan check takes the frozen outline (``--die
2769x3175``) and was seen to fail on A's.

3 Activ coverage
================

On layout B every check of the sign-off command passed but DRC, where one
window missed the kit's Activ coverage:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2231 s
         fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any
         800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 2400.00) in drtx_chip
   window_bbox_um    : (400.000,2000.000) - (1200.000,2800.000)
   layer_area_um2    : 153398.820

The window holds the keep-out, which has no Activ, and the north end of
the decimator. Release 1.1 had 25.22% there, and release 2.0's smaller
decimator 23.97%. The cells in that window cover about 30% of their rows
with Activ, and device fill 57%, so rows were cut in a band around the
keep-out's south and east edges for device fill to take. A band of 40 µm
gave 25.06%, and one of 90 µm, the widest that stays clear of the lane 0
SRAM, 27.57% on the deck's 200 µm grid of windows and 26.45% at worst on a
50 µm grid. The coverage was measured with a KLayout script over the Activ
layers of the GDS, which gave the deck's 23.97% on layout B.

The sign-off run of layout B took 37 minutes. Its LVS, antenna, IR drop,
bench, gate-level, coverage and mutant checks passed, and the record check
failed because runs/signoff.csv had no row for the new level yet.
