.. ============================================================================
.. route_07_fill_density.rst  Fill, seal ring and the kit's density rules
.. ============================================================================

=====================================
Route 07: Fill, Seal Ring and Density
=====================================

1 Run
=====

The first finished GDS carried the flow's metal fill in the core, from the
platform's tiles and in two rectangles around the keep-out, the kit's seal
ring, and Activ and GatPoly tiles of the kit's own pattern around the cells.
The kit's density rules were run on it alone (``run_drc.py
--density_only``, 18 minutes), and the sign-off layout and timing groups
passed on the same database.

2 Findings
==========

The first density run marked windows up to x = 3175 um on a die 2769 um
wide. The kit's seal ring script lays its width along y, so the ring came
out turned by 90 degrees. The Makefile now passes the die's height as the
width, and the ring's outline matches the die.

Four global densities were short. The platform's 5 x 2 um metal tiles find
little room between the routes on Metal1 and Metal2, nothing was filled
outside the core, and the pad ring cells hold almost no Metal2. Table 1
gives the global densities before and after the fixes, and the second run's
two window misses follow.

.. table:: Table 1. Global density, percent of the die

   ========== ======== ========== =========== ========
   Layer      Limit    First GDS  Second GDS  Final
   ========== ======== ========== =========== ========
   Activ      35-55    35.82      37.29       41.87
   GatPoly    15-      14.03      16.95       19.06
   Metal1     35-60    30.56      45.94       46.36
   Metal2     35-60    25.96      37.61       49.99
   Metal3     35-60    42.25      53.99       55.19
   Metal4     35-60    42.75      54.58       48.40
   Metal5     35-60    43.72      59.16       49.56
   TopMetal1  25-70    41.06      44.49       44.16
   TopMetal2  25-70    33.32      36.44       36.18
   ========== ======== ========== =========== ========

.. code-block:: text

   AFil.g2  window (400,2000)-(1200,2800)  ratio_percent : 24.705  limit_percent : 25.000 (min)
   M2Fil.h  window (0,2000)-(800,2800)     ratio_percent : 21.726  limit_percent : 25.000 (min)

Both windows hold the keep-out, which carries no fill, and the second one
also 320 um of the west pad ring.

3 Fix
=====

``flow/fill.json`` gives Metal1 to Metal3 tiles down to 2 x 2 um, 0.5 um
from wires and 0.6 um apart, for the flow's fill in the core. Metal4 and
Metal5 keep the platform's tiles, since the small ones took Metal5 to
59.2%. ``flow/gds_fill.py`` fills the band between the core and the seal
ring with the same tiles, lets Metal2 tiles cover the pad ring cells clear
of their own metal, and draws Activ squares of 4.6 um and GatPoly bars on a
6 um pitch. A third run still missed Activ (24.9%) and Metal3 (24.1%) in
the window around the keep-out. Metal3 got the small tiles back, and the
device fill stopped taking the power grid's via cells for cells of the
design, which had kept it out of most of the SRAM halos.

Both fills keep 1.1 um off the keep-out, whose box the fill stage writes
beside the database, and the device fill keeps 1.1 um off every cell
outline. The final GDS passes every density rule of the kit (20 minutes),
and no shape but the die's boundary markers lies in the keep-out.
