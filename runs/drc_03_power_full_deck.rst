.. ============================================================================
.. drc_03_power_full_deck.rst  Kit's extra DRC rules on the release 1.2 GDS
.. ============================================================================

=============================================
DRC 03: Kit's Extra Rules on Release 1.2
=============================================

1 Run
=====

``make LAYOUT=power drc-full-deck`` ran the sign-off command's drc check
with ``signoff/drtx_power_full_deck.toml``, which keeps the kit's extra
rules in and allows eight times the usual time-out, on the final GDS of
release 1.2 built in the working tree (sha256 of the GDS 285a1cdb061b..., of the
DEF 3c4d12d910fd...). Release 1.2 resizes 1,949 cells, refills the sites they free
and reroutes 3,159 nets, and metal fill was laid again around them, so the
whole deck ran once more. It ran beside the release run of sign-off 05, and
the longest extra-rule pass took about 140 minutes on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8706 s
         note: not counted: 979 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. table:: Table 1. Markers of the kit's full deck

   ============================== ============ ============ ============
   Deck                           Release 1.0  Release 1.1  Release 1.2
   ============================== ============ ============ ============
   Main and density rules         0            0            0
   Extra rules                    0            0            0
   Run                            drc 01       drc 02       drc 03
   ============================== ============ ============ ============

The 979 markers inside the pads are those of releases 1.0 and 1.1, where
each bond pad meets its I/O cell.

2 Same GDS at release
=====================

The release build of sign-off 05 repeats this DEF byte for byte, and
``make LAYOUT=power gds-compare`` with this run's GDS as reference found the
two GDS files equal, shape by shape (sign-off 05, section 4).
