.. ============================================================================
.. drc_04_drtx2_full_deck.rst  Kit's extra DRC rules on the release 2.0 GDS
.. ============================================================================

=============================================
DRC 04: Kit's Extra Rules on Release 2.0
=============================================

1 Run
=====

The sign-off command's drc check ran with ``signoff/drtx2_full_deck.toml``
(``make LAYOUT=drtx2 drc-full-deck``), which keeps the kit's extra rules in
and allows eight times the usual time-out, on the final GDS of release 2.0
built in the working tree at commit 431be98 (sha256 of the GDS 0b638c6c23a3...,
of the DEF 77434e9e4c35...). It ran on four jobs beside the sign-off runs of
release 2.0 and took 113 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6763 s
         note: not counted: 979 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. table:: Table 1. Markers of the kit's full deck

   ============================== ============ ============ ============ ============
   Deck                           Release 1.0  Release 1.1  Release 1.2  Release 2.0
   ============================== ============ ============ ============ ============
   Main and density rules         0            0            0            0
   Extra rules                    0            0            0            0
   Run                            drc 01       drc 02       drc 03       drc 04
   ============================== ============ ============ ============ ============

The 979 markers inside the pads are those of the earlier releases, where
each bond pad meets its I/O cell. The density rules include AFil.g2, which
the first layout of release 2.0 missed (run route 09).

2 Same GDS at release
=====================

The release build of sign-off 06 repeats this DEF byte for byte, and
``make LAYOUT=drtx2 gds-compare`` with this run's GDS as reference found the
two GDS files equal, shape by shape (sign-off 06).
