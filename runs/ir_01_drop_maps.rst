.. ============================================================================
.. ir_01_drop_maps.rst  Static drop maps and hot spots at virus power
.. ============================================================================

=====================================
IR 01: Static Drop Maps and Hot Spots
=====================================

1 Run
=====

The sign-off command's power and drop groups ran on the final layout with the
power-virus workload and the locked SRAM power of 2.0 mW per macro
(``signoff run signoff/drtx.toml --only power,ir -j 4``, 3 to 6 minutes).
``scripts/drop_maps.py`` then read the command's voltage and current files,
its report and solver logs, and the DEF that the report lists as its input,
and drew the maps of Figures 1 and 2. The grid of ``flow/pdn.tcl`` was not
changed.

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads
   drop/VDD  0.3695 % (at most 1.6), 4.43 mV at _24229_ (797.518, 2392.41)
   drop/VSS  0.34942 % (at most 1.6), 4.19 mV at clkbuf_leaf_118_clk_trunk_adc_west_25241 (805.616, 2321.22)

2 Results
=========

Static drop is linear in current, so the figure at 1.25 times the virus
power is 1.25 times the virus figure. The limit of 1.6% at virus power is
2% (24 mV) at 1.25 times. Table 1 gives the worst instance of each rail. On
VDD five more pins are within 1.5 µV of the worst, and on VSS seventeen
more, so the named instance stands for a small group of neighbours.

.. table:: Table 1. Worst instance per rail, 132.1 mW virus run, typical corner

   ===== ======================================== ============= ================ ======== ======= ============= ===============
   Rail  Instance                                 Cell          Location (µm)    Drop     % of    Drop at       Margin at
                                                                                 (mV)     1.2 V   1.25x (mV)    1.25x (mV)
   ===== ======================================== ============= ================ ======== ======= ============= ===============
   VDD   _24229_                                  sg13g2_xor2_1 (797.5, 2392.4)  4.434    0.370   5.54          18.46
   VSS   clkbuf_leaf_118_clk_trunk_adc_west_25241 sg13g2_buf_2  (805.6, 2321.2)  4.193    0.349   5.24          18.76
   ===== ======================================== ============= ================ ======== ======= ============= ===============

.. figure:: ../doc/drop_vdd.png

   Figure 1. VDD static drop at virus power, drawn by scripts/drop_maps.py
   from the sign-off run's voltage file. VDD pads are filled, the keep-out
   is hatched, and the square marks the worst pin.

.. figure:: ../doc/drop_vss.png

   Figure 2. VSS static drop at virus power, drawn by scripts/drop_maps.py
   in the same way.

3 Hot spots
===========

Both maps show one broad high region, the north half of the decimator
strip along the west edge, which has no core supply pad. It peaks at the
corner where the keep-out, the decimator and the north-west corner of the
lane 0 SRAM quad meet, within 100 µm of the keep-out's south-east corner. The adc_clk
west trunk buffers sit at the peak. The drop falls towards the south VDD
and VSS pads at the west end of the south edge and towards the east pads.
Table 2 gives the figures by region at virus power. The local mean is the
mean over the pins within 150 µm of the region's peak.

.. table:: Table 2. Drop by region at virus power (mV)

   ============================== ======== ========= ======== ======== ========= ========
   Region                         VDD peak VDD local VDD mean VSS peak VSS local VSS mean
   ============================== ======== ========= ======== ======== ========= ========
   Core                           4.434    4.139     3.254    4.193    3.993     3.050
   Decimator area                 4.434    4.148     3.638    4.193    3.994     3.429
   Lane 0 SRAM quad               3.933    3.520     3.394    3.726    3.456     3.120
   Lane 1 SRAM quad               3.614    3.299     3.157    3.107    2.837     2.645
   Clock buffers (1,118 pins)     4.434    4.170     3.640    4.193    4.028     3.361
   ============================== ======== ========= ======== ======== ========= ========

No hot spot stands clearly above its surroundings. The VDD peak is 0.30 mV
(7%) above its local mean and the VSS peak 0.20 mV (5%), and the whole
north half of the decimator lies within 0.5 mV of the peak. The SRAM quads,
whose grid is Metal5 and the top metals only, peak 0.5 to 1.1 mV below the
decimator. The clock buffers share the decimator's peak because the adc_clk
west trunk runs through it. Their local mean (4.17 mV on VDD) is that of
all cells there (4.14 mV), so they add no spot of their own.

4 Grid
======

No change to the grid is justified. The worst drop at 1.25 times the virus
power is 5.54 mV on VDD, 23% of the 24 mV limit, with 18.5 mV of margin.

The peak is not over the SRAMs, so more Metal5 straps over them would not
reach it. If the SRAM strips ever needed it, halving the SRAM strap pitch
in ``flow/pdn.tcl`` from 40 µm to 20 µm would double the Metal5 straps into
the macros' Metal4 pins. Each 2 µm strap with its spacing takes about six
of the 95 Metal5 tracks in a 40 µm pitch, so the straps over the macros
would take about 25% of the tracks instead of 13%. Signal wires over the
macros use little Metal5 today (below 1% of the track length over each
SRAM in the final DEF, by an estimate that clips the routed Metal5
segments to the macro outlines), and global routing ended with 5.09% of
Metal5 used and no overflow. The tightest area, at 88%, is in the channel
between the two quads near the east end, outside the macros, at
(2174.4, 1368.0) to (2203.2, 1396.8) µm. The global router's lines for
Metal5 and the tightest area stand in the tools folder's log excerpts,
under run ir 01.

5 Rail currents
===============

Table 3 gives the current that leaves each supply pad, from the segments of
the command's current files that cross the outline of the pad's pin shape on
any layer. Each rail carries 46.0 mA, which is the solver's 55.2 mW at
1.2 V, SRAMs included. The east pads carry half of it, because the west edge
has no core supply pad and the north and south pads lie at the west ends of
their edges.

.. table:: Table 3. Current by supply pad at virus power

   ====== ================ ============ ================ ============
   Edge   VDD pad (µm)     VDD (mA)     VSS pad (µm)     VSS (mA)
   ====== ================ ============ ================ ============
   South  (360, 105)       13.27        (450, 105)       9.53
   South  (540, 105)       2.06         (630, 105)       1.65
   North  (810, 3070)      5.29         (900, 3070)      4.94
   North  (990, 3070)      2.18         (1080, 3070)     2.40
   East   (2664, 1756)     23.22        (2664, 1408)     27.48
   Total                   46.01                         46.00
   ====== ================ ============ ================ ============

A first reading counted only the TopMetal2 segments and found 32.1 mA, about
14 mA short. That shortfall was the current that leaves each pad's own pin on
the lower metals, not the SRAMs' current, which an own solve with the SRAM
current drawn at the Metal5 vias over their pins confirmed (4.65 mV on VDD,
within 0.22 mV of the command's figure on a coarser mesh). That solve is not
part of the project.

The drop at BIST activity is recorded in run bist 01. Not checked here: the
I/O rails, which the command does not analyse, and the pads' own current,
which it leaves out. The regions of Table 2 are boxes (the decimator's from the 2nd to 98th
percentile of its named cells, the quads from the SRAM outlines with their
channel), so cells renamed by synthesis or repair count by location only.
