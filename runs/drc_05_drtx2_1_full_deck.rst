.. ============================================================================
.. drc_05_drtx2_1_full_deck.rst  Kit's extra DRC rules on the release 2.1 GDS
.. ============================================================================

=============================================
DRC 05: Kit's Extra Rules on Release 2.1
=============================================

1 Run
=====

The sign-off command's drc check ran with ``signoff/drtx2_full_deck.toml``
(``make LAYOUT=drtx2 drc-full-deck``), which keeps the kit's extra rules in,
on the final GDS of release 2.1 built in the working tree from the layout
inputs of commit 6117e36 (sha256 of the GDS 67cf2d134de4..., of the DEF
dcd917613b65...). It ran beside the sign-off runs of sign-off 08 and took
107 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6392 s
         note: not counted: 979 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules, and no marker outside the kit's own pad cells was
found, as in runs drc 01 to drc 04. The 979 markers inside the pads are
those of the earlier releases, where each bond pad meets its I/O cell.

2 Same GDS at release
=====================

The release build of sign-off 08 repeats this DEF byte for byte, and the
shape comparison of ``scripts/gds_compare.py`` (as ``make LAYOUT=drtx2
gds-compare`` runs it) with this run's GDS as reference found the two GDS
files equal, shape by shape:

.. code-block:: text

   GDS SAME
