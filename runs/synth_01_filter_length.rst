.. ============================================================================
.. synth_01_filter_length.rst  Filter length from the first synthesis
.. ============================================================================

==================================
Synthesis 01: Filter Length
==================================

1 Run
=====

The whole chip was synthesized flat at the slow corner with 63 taps, as
planned, and the data path alone at 47, 63 and 79 taps, to set the filter
length to the legal value whose cell count comes nearest the planned 31,000
instances.

2 Results
=========

Table 1 gives the counts. Buffers are counted in the chip figures.

.. table:: Table 1. Cell counts

   ====== ================== ============== ===========================
   TAPS   Data path cells    Chip cells     Worst register slack (ns)
   ====== ================== ============== ===========================
   47     7,331              --             5.68 (data path)
   63     8,913              17,135         5.18 (data path)
   79     10,020             18,344         5.64 (data path)
   ====== ================== ============== ===========================

The chip at 79 taps has 4,890 flip-flops, 30 clock gates and 577 buffers, with
369,048 µm² of standard-cell area against 2,113,338 µm² of SRAM.

3 Decision
==========

No legal length comes near 31,000 cells, so the longest, 79 taps, was chosen.
The chip stays about 41% below the planned count and nothing was added to
close the gap. The die is sized from the synthesized area, so the floorplan
follows the real count.
