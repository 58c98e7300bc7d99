.. ============================================================================
.. drc_02_eco_full_deck.rst  Kit's extra DRC rules on the release 1.1 GDS
.. ============================================================================

=============================================
DRC 02: Kit's Extra Rules on Release 1.1
=============================================

1 Run
=====

``make LAYOUT=eco drc-full-deck`` ran the sign-off command's drc check with
``signoff/drtx_eco_full_deck.toml``, which keeps the kit's extra rules in and
allows eight times the usual time-out, on the final GDS of the ECO layout of
run eco 02 (sha256 of the GDS fab0d43b7158..., of the DEF 3fff60d8bd35...).
The ECO's 14 cells lie on former filler sites, the rerouted nets are new
wiring, and metal fill was laid again around them, so the whole deck ran
once more. Six extra-rule passes ran beside the main and density decks; the
two longest took 117 minutes each on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7027 s
         note: not counted: 979 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 KLayout rules and the density rules, and the GDS held every
shape and cell of the database.

.. table:: Table 1. Markers of the kit's full deck

   ============================== ================= =================
   Deck                           Release 1.0       Release 1.1
   ============================== ================= =================
   Main and density rules         0                 0
   Extra rules                    0                 0
   Run                            drc 01            drc 02
   ============================== ================= =================

2 Same GDS at release
=====================

The layout did not change after this run. The release build of sign-off 04
repeats the DEF of run eco 03, and ``make LAYOUT=eco gds-compare`` with this
run's GDS as reference found the two equal, shape by shape:

.. code-block:: text

   first   .../eco_gds_drc_checked.gds: 296 cells, top drtx_chip
   second  build/drtx_eco/final/drtx_chip.gds: 296 cells, top drtx_chip
   GDS SAME
