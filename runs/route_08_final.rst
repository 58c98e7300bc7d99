.. ============================================================================
.. route_08_final.rst  Final layout and its layout and timing sign-off
.. ============================================================================

==========================
Route 08: Final Layout
==========================

1 Run
=====

``make final`` took the present netlist from the floorplan to the filled and
sealed GDS in about three minutes with four threads: the planned tree without
root buffers, the global route bars, detailed routing, the ECO in all three
modes, the metal fill of ``flow/fill.json`` and the GDS fill. The sign-off
layout and timing groups then ran on the final DEF and GDS (``--only
layout,timing``, under five minutes), together with the project's own
clock tree and TopMetal2 checks.

2 Results
=========

Every one of the 15 checks of the two groups passed, with no router marker
and no antenna fault. Table 1 gives the worst slack of each mode and corner
from sign-off, with extracted parasitics.

.. table:: Table 1. Sign-off slack (ns)

   ======= ================ ================ ================
   Mode    slow setup/hold  typ setup/hold   fast setup/hold
   ======= ================ ================ ================
   func    0.880 / 0.254    3.451 / 0.158    4.077 / 0.076
   shift   2.028 / 0.254    5.116 / 0.158    6.828 / 0.076
   bist    0.880 / 0.254    3.451 / 0.158    4.077 / 0.076
   ======= ================ ================ ================

The worst setup path is the SRAM read into a capture register of lane 0.
The lane outputs have 2.36 ns of setup slack at the slow corner and 0.19 ns
of hold slack at the fast corner, where one delay cell after each output
register pays for the clock pad switching earlier. Table 2 gives the clock
tree check of the final layout at the slow corner in the functional mode,
insertion counted from the input pad's pin.

.. table:: Table 2. Clock trees at the slow corner

   ========== ======= =============== =========== =========
   Clock      Sinks   Insertion (ns)  Skew (ns)   Result
   ========== ======= =============== =========== =========
   adc_clk    3563    1.59 to 1.82    0.225       pass
   line_clk   1006    1.66 to 1.94    0.275       pass
   ring_clk   337     1.46 to 1.50    0.047       pass
   ========== ======= =============== =========== =========

The same figures hold in the shift and bist modes. No SDC limits the clock
slew, so that part of the check had nothing to judge. Sign-off gave a
clock latency of 1.93 ns, a skew of 0.27 ns, port skew of 0.15 ns and
63.6 ps of clock slew at the typical corner. The TopMetal2 check found no
pair of lines wider than 5 um closer than 5 um over 50 um among 222 wide
shapes, and the keep-out holds no shape but the die's boundary markers.

Other figures of the run are 2.24 m of signal wire, 197,753 vias, 53.2% of
the core used, 132 mW of power and 0.37% static drop.

3 Failing inputs
================

Both own checks were shown to fail on inputs made for the purpose. With a
constraint file adding a clock slew limit of 0.05 ns, the clock tree check
failed at every corner (worst 0.19 ns at the slow corner, on the pads'
core-side pins), and with the skew limit cut to 0.1 ns it failed on adc_clk
and line_clk. On a GDS of TopMetal2 bars, it marked exactly the two pairs
drawn too close: 10 um lines 4 um apart over 200 um, and a 12 um line 3 um
from a 5 um strap over 120 um.

4 Design rules
==============

The sign-off DRC ran on the GDS before the last fix (``--only drc``, over
an hour). The main rules found two faults of the fill outside the core and
the kit's own pad markers, and the extra rules that had finished by then
found nothing:

.. code-block:: text

   TM1Fil.c 395   edge-pair: (36.4,1590.497;36.4,1582.503)/(39,1584;39,1589)
   TM2Fil.c 344   edge-pair: (1382.503,36.4;1390.497,36.4)/(1389,39;1384,39)
   Pad.fR_M2 567, Pad.fR_M3 to Pad.fR_TM1 77 each, Pad.fR_TM2 104

The TopMetal fill tiles stood 2.6 um from the seal ring's TopMetal, because
the fill looked for metal only inside the band and the seal ring lies just
outside it. The fill now reads the metal of the band widened by the fill's
own spacing, and on the final GDS the TopMetal, TopMetal filler and Metal
filler rules found nothing. The Pad.fR markers stand at the kit's bond pads
against their I/O cells, with the same count on the flow's GDS before any
GDS fill, and sign-off notes them without counting them.

5 Open
======

The full sign-off of this layout (sign-off 02) passed DRC with the main and
density rules. The kit's extra rules, which sign-off leaves out above 10,000
cells, were run once on a GDS with the same device fill and found 32,113
GFil.j markers: the Activ
and GatPoly fill tiles have pitches of their own, so GatPoly fill ends
anywhere on Activ fill without the 0.18 um end cap. A fill that lays both
in one unit clears the rule, but it changes the signed-off GDS and was not
signed off again, so it is not part of this flow.
