.. ============================================================================
.. drc_01_full_deck.rst  Device fill units and the kit's extra DRC rules
.. ============================================================================

=====================================================
DRC 01: Device Fill Units and the Kit's Extra Rules
=====================================================

1 Cause
=======

The kit's extra DRC rules were left out of sign-off 02, as a release of a
design over 10,000 cells does. Run once on a GDS with the same device fill,
they found 32,113 GFil.j markers. Activ fill (4.6 µm squares on a 5.6 µm
pitch) and GatPoly fill (5 x 1.4 µm bars on a 6 x 2.5 µm pitch) were laid on
pitches of their own, so wherever a GatPoly bar crossed an Activ square it
lacked the 0.18 µm end cap over Activ fill that GFil.j asks for.

2 Fix
=====

``flow/gds_fill.py`` now lays device fill as one unit of 4.8 x 4.2 µm on a
5.6 µm pitch: a 4.2 µm Activ square crossed by two 1.4 µm GatPoly bars that
overhang it by 0.3 µm on both ends. Inside the unit the end cap is 0.3 µm.
Activ squares of neighbouring units stand 1.4 µm apart and GatPoly bars
0.8 µm, the minimum GatPoly fill spacing (GFil.c). The unit gives
56% Activ and 43% GatPoly where it fits, against the 35% and 15% that the
die needs. The routed DEF is unchanged: fill goes into the GDS alone.

.. code-block:: text

   54238 device fill units

3 Run
=====

``make drc-full-deck`` ran the sign-off command's drc check with
``signoff/drtx_full_deck.toml``, which keeps the extra rules in and allows
eight times the usual time-out, on the final GDS of the route 08 layout with
the new fill (sha256 of the GDS 898544dd15d2..., of the DEF 7b0173ebfff6...,
the DEF of sign-off 02). Six extra-rule passes ran beside the main and
density decks. Four finished within 25 minutes; the two longest, which hold
the fill, well, implant and contact rules (GFil.j among them) and the latch-up
rules, took 105 minutes each on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6338 s
         note: not counted: 979 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Table 1 gives the markers before and after.

.. table:: Table 1. Markers of the kit's full deck

   ============================== ================= =================
   Deck                           Separate pitches  Fill units
   ============================== ================= =================
   Main rules                     0                 0
   Density rules                  0                 0
   Extra rules, GFil.j            32,113            0
   Extra rules, all others        not finished      0
   Pad.fR (noted, not counted)    979               979
   ============================== ================= =================

LVS on the same GDS passed (24 of 24 items, 823 s).

4 Release GDS
=============

``make signoff`` keeps the extra rules out for run time. Every build from the
frozen RTL repeats the DEF of route 08, and ``make gds-compare`` holds a
build's GDS to the one checked here, shape by shape, because the GDS header
carries its write time. Sign-off 03 records that comparison for the release
GDS. Any later change to the GDS needs this run again.
