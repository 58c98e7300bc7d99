.. ============================================================================
.. power_09_glitch_chip.rst  Glitch power of the routed chip at virus activity
.. ============================================================================

=============================================
Power 09: Glitch Power of the Routed Chip
=============================================

1 Run
=====

The sign-off power check counts transitions in a simulation without cell
delays, so it counts no glitch power. Run power 07 estimated the glitch
power of the decimator alone, unplaced. This run measures it on the whole
routed chip, for release 2.0 and, for the comparison, release 1.1.

``make LAYOUT=drtx2 glitch-chip`` and ``make LAYOUT=eco glitch-chip`` run
``scripts/glitch_chip.sh`` on the level's final DEF and the typical-corner
SPEF of its last sign-off run. Both ran side by side in the clone of
sign-off 07, after that sign-off, at commit 6f07aac: release 2.0.1's layout
(equal to release 2.0's) and release 1.1's, each with the parasitics of its
sign-off 07 run. Each took about 7 minutes on four threads. The same
commands on sign-off 06's layouts and parasitics, during development, gave
the same figures to the last digit.

The steps:

1. One timing session (OpenROAD, as the views use) reads the final DEF, the
   sign-off extraction's typical SPEF and the typical Liberty, and writes
   the netlist for simulation, the typical-corner SDF and the list of nets.
   Its setup and hold slack at the typical corner, 3.470 and 0.165 ns for
   release 2.0, equal the sign-off report's typical func figures, so the
   session reads the same parasitics as sign-off.
2. The chip testbench runs ``+test=virus +period_ns=10`` on that netlist
   and the kit's cell models, beside a probe module
   (``tests/cases/glitch_chip_probe.sv``), in the four-state simulator. A
   first run without delays finds the bench's virus window; two more runs,
   one without delays and one with the SDF, dump every net of the netlist
   over that window. Both print BENCH PASS and the same window.
3. ``scripts/glitch_chip_count.py`` counts each net's transitions and its
   time high in the window. A net counts once a time step, from its value
   at the end of the previous step, so the delta-cycle steps of the run
   without delays make no transition. A loaded net that is missing from the
   dump, or unknown in the window, fails the count.
4. ``scripts/glitch_chip_power.tcl`` prices each count in a power session
   of its own with the same inputs at the typical corner (OpenROAD's power
   engine, the sign-off power check's), every pin at its net's transitions and duty, and fails
   if a pin is left at another activity. ``scripts/power_breakdown.py``
   splits the core logic power by class and unit, as in runs power 01 and
   08.

The window is 2,560 cycles of 10 ns: 54,624 to 80,224 ns for release 2.0
and 54,654 to 80,254 ns for release 1.1. The sign-off bench run printed
54,644 ns for release 2.0. The four-state run on the netlist reaches the
window two cycles sooner, and both runs of this measurement share it.

2 What was annotated
====================

- Standard cells: every cell's delays and timing checks from the SDF, and
  58,924 of the 58,990 wire delays. Tie cells have no delay.
- Pads: the input and output pad cells' delays, through the kit's pad
  models.
- SRAMs: the read delays from A_CLK and B_CLK to the data outputs (64 a
  macro, 4.4 ns at the typical corner), applied at the pins of the bench's
  SRAM model, which has no timing of its own. The SDF's 1,232 setup and hold
  checks a macro have nothing to act on in that model; 1,216 of them were
  reported as not applied.
- Not simulated: bond pads, antenna diodes, fillers and supply and corner
  pad cells, which have no logic. The 66 wires of the SDF that end at them
  were not applied.
- The simulator reported 9,794 SDF entries not applied in all, which the
  summary holds to at most the 9,856 SRAM checks and 66 wires above.
- Delays were annotated 100 ns after the start. With delays from the first
  instant, the unknown values that every register holds at power-up reached
  the lane pins 3 ns after the start, after the bench had armed its lane
  monitors, and the bench failed on an unknown lane word. By 100 ns the
  resets have cleared every register, and the window starts 54 µs later.
- Failed timing checks are reported without driving unknowns. Release 2.0's
  timed run reported one, a recovery check of the ring reset synchronizer's
  second stage at 167.6 ns, as the bench releases the ring reset; none fell
  inside the window. Release 1.1's reported none.
- The clocks reach the pads ideal from the bench; the pads, the trees and
  the gates delay them as annotated.

The timed run has 9,150,785 distinct event times in release 2.0's window
against 11,520 without delays, which shows the delays acting. The summary
fails if the timed run has fewer than ten times as many.

3 Core logic power
==================

Core logic power is the power of the standard cells: the chip less the SRAMs
and the pads, as the sign-off goal counts it. Table 1 gives both runs. The
run without delays reproduces the sign-off figures within 0.11%.

.. table:: Table 1. Core logic power at virus activity, typical corner (mW)

   ============================== ============ ============ ============ ==========
   Level                          Sign-off     Without      With delays  Glitch
                                               delays
   ============================== ============ ============ ============ ==========
   Release 1.1 (drtx_eco)         37.627       37.598       41.243       3.645
   Release 2.0 (drtx2)            27.607       27.577       32.843       5.266
   ============================== ============ ============ ============ ==========

Glitches are 16.0% of release 2.0's core logic power with delays, and 8.8%
of release 1.1's. On logic nets, release 2.0 has 8,829 transitions per cycle
with delays against 5,078 without (release 1.1: 7,750 against 5,857).
Register outputs switch the same number of times in both runs, as they
must.

Release 2.0's core logic power with glitches is 32.84 mW, 0.96 mW under the
33.8 mW goal. The goal stays measured as sign-off measures it; this figure
is not signed off.

4 Split
=======

Table 2 gives the glitch power of each unit, the difference of the two
runs. Clock buffers, gates and register clock pins draw the same in both
runs, and the clock trunks and branches, which the breakdown keeps apart,
differ by less than 1 µW.

.. table:: Table 2. Glitch power by unit (mW)

   ============================ ============ ============ ============
   Unit                         Release 1.1  Release 2.0  Change
   ============================ ============ ============ ============
   Decimator                    2.370        3.974        +1.604
   Lane 0 builder               0.458        0.434        -0.024
   Lane 1 builder               0.362        0.357        -0.005
   Compressor                   0.187        0.207        +0.020
   Packer                       0.166        0.180        +0.014
   Lane 0 and 1 buffers         0.093        0.107        +0.014
   Ring and register file       0.009        0.009        0.000
   ADC capture, BIST, other     -0.001       -0.001       0.000
   Total                        3.645        5.266        +1.621
   ============================ ============ ============ ============

By class, release 2.0's glitches are 3.968 mW in combinational cells (4.479
to 8.447 mW), 1.286 mW at register data pins (11.565 to 12.851 mW) and
0.013 mW in repair buffers. Release 1.1's are 1.842, 1.796 and 0.008 mW.

5 Against the estimate
======================

Run power 07 estimated that the decimator's glitch power grows by 3.37 mW
from STAGE_LEVELS 3 to 10, from 1.91 to 5.28 mW. On the routed chips it
grows by 1.60 mW, from 2.37 to 3.97 mW. The estimate gave every net one mean
wire load and ignored the skew and slew of the real clock tree, and its
decimator ran alone on an ideal clock. The glitches outside the decimator,
which the estimate left out, are 1.28 mW in release 1.1 and 1.29 mW in
release 2.0, so they do not change the comparison.

Release 2.0 saves 10.02 mW of core logic power against release 1.1 by the
sign-off measure, and 8.40 mW (41.24 to 32.84 mW) with glitches counted.
The real saving is 1.8 mW more than the 6.6 mW that the estimate gave.

6 Checks seen to fail
=====================

Each check of the measurement failed once on a bad input:

- The first count, with the dump ending exactly at the window's end, failed
  on 23,800 nets unknown in the window: the values that close the dump had
  been counted. The dump now runs 20 ns past each end of the window, and the
  count stops at the dump's end.
- The first power session left 5,396 pins at another activity than the
  counted one and failed: the SRAM's read data come through rising-edge
  arcs in its Liberty, and the power engine then derives their activity
  from the macro's clock. The power session now reads a run-time copy of
  the SRAM's typical view with those two arcs made combinational, and
  removes the clocks so that nothing propagates onto the read data.
- The summary, given the count of the run without delays in place of the
  timed run's, failed: "the timed run has 11520 event times in the window
  against 11520 without delays: the delays did not act".
- The summary, told of 12,000 unapplied SDF entries, failed against its
  bound of 9,856 SRAM checks and 66 wires.
- The count, given a dump that starts 20 ns after the window, failed on the
  window.
- The log summary, given an empty log, failed.

7 Limits
========

- The measurement is one window of the virus test at the typical corner
  with typical-corner delays. Slow-corner delays would lengthen paths and
  change the glitches.
- The simulator's delays are inertial: a pulse shorter than a cell's delay
  does not pass it. Real cells pass some of them partly, and the power of
  such partial swings is not counted.
- Glitch power inside the SRAMs and the pads is not counted; their inputs'
  glitches are priced at the inputs' pins like any other load.
- The netlist's power-up unknowns were cleared without delays; the first
  100 ns are outside the window in any case.
