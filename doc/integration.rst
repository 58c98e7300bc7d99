.. ============================================================================
.. integration.rst  Trieste-DRTX board and system integration
.. ============================================================================

==============================
Trieste-DRTX Integration Notes
==============================

Trieste-DRTX is delivered as a complete die of 2769 x 3175 µm with its pad
ring, seal ring and fill. This document gives what the board, the optical
module, the receiver and the test floor must provide, and what is delivered
with the chip. Pin functions, formats and registers are in the Trieste-DRTX
Interface Specification, and the place of every pad is in the Trieste-DRTX
Pin List. The notes apply to release 2.1, a new layout of release 2.0.1's
logic with the resets of the ring's handshakes changed (Interface
Specification, Table 2 and Table 9), in the same floorplan. Release 2.0.1
has release 2.0's layout and corrects only scripts and documents. Release 1.1 differs from release
1.0 only in the SRAMs' BIST_EN timing during a reset (section 6), and
release 1.2 from release 1.1 only in the sizes of cells, which lower its
core power (section 1). Release 2.0 is a new layout of release 1.1's logic
in the same die, with the same pads and pad order. Its decimator passes a
sample three adc_clk cycles sooner, which shortens the delay from the ADC
pins to the lanes by 30 ns and changes no format at the ports, and it draws
less core power (section 1).

1 Supplies
==========

The core runs from 1.2 V (1.08 V to 1.32 V) on five VDD and five VSS pads,
two of each on the north and south edges and one of each on the east edge.
The I/O ring runs from 3.3 V on four IOVDD and four IOVSS pads, one of each
per edge. Every core supply pad must be bonded, because the static drop
analysis feeds each rail at all five of its pads.

Table 1 gives the power under the power-virus stimulus at the typical corner
of releases 1.1, 1.2, 2.0 and 2.1 (sign-offs 04, 05, 06 and 08), with the
2.0 mW that the specification adds to each SRAM for accesses that the virus
cannot reach.

.. table:: Table 1. Power at virus activity, typical corner

   ============================== =========== =========== =========== =========== ===========================================
   Part                           Release 1.1 Release 1.2 Release 2.0 Release 2.1 Current, release 2.1
   ============================== =========== =========== =========== =========== ===========================================
   Core logic                     37.6 mW     35.6 mW     27.6 mW     27.7 mW     23.0 mA on each core rail at 1.2 V
   SRAMs                          17.6 mW     17.6 mW     17.6 mW     17.6 mW     14.7 mA
   Output and input pads          76.9 mW     76.9 mW     76.9 mW     76.9 mW     from the pads' Liberty, at a 5 pF board load
   Chip                           132.1 mW    130.1 mW    122.1 mW    122.1 mW
   ============================== =========== =========== =========== =========== ===========================================

The core logic figure is that of the sign-off power check, which runs
without cell delays and so counts no glitch power. Measured on the routed
chip with typical-corner delays, glitches add 5.3 mW to release 2.1's core
logic, which then draws 33.0 mW (27.5 mA on each core rail), and 3.6 mW to
release 1.1's, which draws 41.2 mW (Trieste-DRTX Design Specification,
section 13.7, and run power 10). Supply design should take the figure with
glitches.

The analysis does not split the pads' own power between the core and I/O
supplies. At 3.3 V it would be at most 23 mA on IOVDD.

No order between the core and I/O supplies is assumed by the design. All
three resets must be held low until both supplies are within their range and
every clock runs, and then for at least four ring_clk periods more.

2 Clocks and resets
===================

Table 2 gives the clock sources that the board must provide.

.. table:: Table 2. Clock sources

   ========== ================================= ===========================================
   Clock      Source                            Requirement
   ========== ================================= ===========================================
   adc_clk    The ADC's forwarded clock         100 MHz ±500 ppm, data valid 4.0 ns after
                                                the rising edge at the pin, hold 0 ns
   line_clk   The serializer's reference        100 MHz ±500 ppm
   ring_clk   The board controller              25 MHz at most. It may stop only as the
                                                Interface Specification, section 7.1,
                                                allows
   ========== ================================= ===========================================

The ±500 ppm tolerance is what the 1.0 ms gap between protection-switch holds
assumes. The gap suffices up to 3,825 ppm between the two data clocks, as the
Design Specification derives in section 3.4. Timing is signed off at
exactly 10 ns, with at least 0.88 ns of setup slack, which covers the 5 ps
shorter period at +500 ppm.

Clock insertion is counted from the PAD pin of the clock's input pad cell.
The board's driver charges the bond pad and the pad's input before that pin,
so its edge adds to the insertion. Table 3 gives both figures at the slow
corner, with the sign-off constraints' model of the driver (the kit's
sg13g2_buf_4 charging the extracted 1.6 pF of the bond pad, 2.18 ns). A
board driver with a faster edge shortens only the second column.

.. table:: Table 3. Clock insertion, slow corner, func

   ========== ============================= ===================================
   Clock      From the pad cell's PAD pin   From the port, sg13g2_buf_4 driver
   ========== ============================= ===================================
   adc_clk    1.82 ns                       4.00 ns
   line_clk   1.94 ns                       4.12 ns
   ring_clk   1.50 ns                       3.68 ns
   ========== ============================= ===================================

The three resets may be asserted at any time and in any order. Each must stay
low for at least four ring_clk periods with every clock running. After power
up, assert all three together. The chip then holds both lanes disabled with
the set points at 66 words, and sends IDLE words.

3 Lanes and the optical module
==============================

Each lane presents a 10-bit word on the rising edge of its forwarded clock
(lane0_clk, lane1_clk), which the serializer uses to capture it. The outputs
are 30 mA pads, timed and signed off into a 5 pF board load, which lies
above the pads' Liberty capacitance limit of 2.6 pF but inside their delay
tables. The serializer's setup requirement may be up to 4.5 ns and its hold
0 ns. ring_sdo drives the same 5 pF.

The optical module raises lane0_hold or lane1_hold for the duration of a
protection switch, up to 150 µs, and at least 1.0 ms after the previous switch
on that lane ended. The hold inputs are asynchronous. The chip stops sending
frames within four line clocks and sends the interrupted frame again after the
hold. A frame that ended just before the hold may arrive twice.

4 Receiver
==========

The receiver searches for the SYNC word, takes 216 more words as a frame and
checks the CRC-32. It must:

- drop a frame whose sequence number it has already received (repeat flag
  set),
- pair the lanes by sequence number, not by arrival time,
- treat a gap in the sequence numbers, or a discontinuity flag, as lost
  groups, and restart its decompression at that group.

5 Register ring
===============

A host shifts 32 bits per chip in the chain while ring_sel is high, then
holds ring_sel low for at least four ring_clk edges. The response to each
command is shifted out during the next access. After writing LANE_EN, the
host can read STATUS until bits [0] and [1] are set to know that both data
domains run on the new value. A counter is read low half first, which
latches the high half of the same snapshot.

6 BIST
======

To run BIST, disable both lanes, wait for STATUS bits [0] and [1], write 1 to
BIST_CTRL bit 0 and poll BIST_STATUS until busy clears. A run takes about
0.42 ms with both data clocks at 100 MHz, and at most 45,000 cycles of each
data clock plus 100 ring_clk periods. Done and pass then show the result, and
bits [7:4] name the engine and lane that failed. A reset of a data-path
domain during a run voids it: request the run again. From release 1.1 such a
reset keeps the SRAMs' rule of a quiet cycle on each side of a BIST_EN
change, and release 1.0 broke it. From release 2.1 a ring reset stops a run
as well, and the run must be requested again. At BIST activity the chip
draws 86.4 mW at the typical corner in release 2.1 (sign-off 08), 94.2 mW in
release 1.2 and 96.4 mW in release 1.1.

7 Test
======

test_mode and scan_en must be tied low on the application board. On a tester,
test_mode high bypasses the reset synchronizers and routes the eight scan
outputs to their pins, and scan_en high shifts every chain at up to 20 MHz.
The chains, their pins and their lengths (437, 437, 437, 437, 436, 436,
1003 and 342 flip-flops in release 2.1) are given in the Pin List. Shifting
through every chain is simulated on the placed netlist of release 2.1, in
which every register, the four BIST_EN trail registers included, is in a
chain. In releases 1.1 and 1.2 the trail registers are in no chain. Capture
patterns and fault coverage are not part of this delivery.

8 Static drop
=============

At the power-virus workload of release 2.1 the worst static drop is 3.58 mV
(0.30%) on VDD and 3.66 mV (0.30%) on VSS, both at clkbuf_2_1_0__00602_
(sg13g2_buf_16), an adc_clk tree buffer at (815.8, 2060.6) µm (sign-off 08).
Static drop is linear in current, so at 1.25 times the virus power it is
4.48 mV and 4.57 mV against the specification's 2% (24 mV). Both peaks lie
in the decimator along the west edge, which has no core supply pad. Release
1.2 gave 4.23 mV on VDD and 4.01 mV on VSS (sign-off 05). The Trieste-DRTX
drop maps of release 2.1 are ``doc/drop_vdd.png`` and ``doc/drop_vss.png``.

Each rail carries 37.7 mA at virus power in release 2.1, against 44.3 mA in
release 1.2 and 46.0 mA in release 1.1. The east pad carries about half of
it and the two pads at the west end of the south edge most of the rest. Run
ir 01 gives the current of every supply pad of release 1.0.

At BIST activity, with one lane's four SRAMs accessed every cycle, the chip
draws 86.4 mW and the worst drop is 4.80 mV (0.40%) on VDD and 4.79 mV
(0.40%) on VSS, at the same buffer, 6.00 mV at 1.25 times (sign-off 08,
``doc/drop_bist_vdd.png`` and ``doc/drop_bist_vss.png``). This is above the
virus figure, so BIST sets the signed-off drop.

9 Hand-off views
================

``make views`` writes the chip's views into the build folder's ``views/``
directory:

- GDS: the final layout with seal ring and fill,
- LEF: the abstract of the chip written by the router,
- Liberty: one timing model for each mode (func, shift, bist) and corner
  (slow, typical, fast), nine in all, each written in a session of its own
  from the mode's sign-off SDC on that corner's parasitics, so that the fast
  model keeps its own clock-to-output. The board's driving cells are left
  out, so that a user's own driver is not counted twice,
- netlist: written from the final layout, with antenna diodes and supply pads,
- SPEF: one file for each corner, extracted from the final layout with the
  flow's IHP rules and capacitance scaled by 1.12 at the slow and 0.88 at the
  fast corner, as at sign-off,
- SDC: the sign-off constraints of the func, shift and bist modes, written by
  the timer as plain SDC.

Every view is then read back. KLayout reads the GDS, which must have one top
cell whose box equals the die. The router reads the LEF, which must give the
die size and every port as a pin. The static timer reads each Liberty, in
which every port must be a pin with a timing arc. The netlist is linked
against the kit's libraries at each corner, and every driven net must be
annotated by that corner's SPEF, except the port nets, which join the bond
pads by abutment. Each SDC must pass check_setup, except for the forwarded
lane clocks, which have no output delay of their own. Each Liberty model
must be of its corner's voltage and temperature, the test pins that its mode
holds by case analysis must have no arc and every other pin must have one,
and a model that the build no longer writes may not stand beside them. Any
error fails the target.

``make reports`` times each mode at each corner on these parasitics and
writes setup and hold summaries by clock group, the worst paths, the port
budgets, and slew, capacitance and fanout. The Trieste-DRTX Timing Excerpts
give the worst setup and hold path of each mode in full. The Liberty models
leave out exceptions that name internal pins. The bound on the asynchronous
inputs (resets and lane holds), a set_max_delay in the sign-off SDC, cannot
be expressed in Liberty, and those inputs read up to 1.83 ns optimistic in
the models against flat timing. The lane outputs read up to 0.13 ns
pessimistic, because a model gets no credit for the clock path that the
forwarded lane clock shares with the data.

10 Known limitations
====================

- Releases 1.0 to 2.0.1 have four defects that release 2.1 corrects. A
  ring reset during a BIST run leaves the engines marching, so the next run
  can end early, fail on good SRAMs or set no buffer-reset flag, and lanes
  enabled meanwhile lose groups uncounted until the old march ends. An ADC
  reset during a run sets no buffer-reset flag. A reset of a data-path
  domain clears the counter snapshot while the ring may take it, so a
  FRAMES or DISCARDS read in the next few ring_clk periods can return a
  value that was never counted. A counter read while its domain is in
  reset, or before the domain's first snapshot after the reset, can return
  the count from before the reset. With those releases, ring_rst_n must not
  be asserted during a run, and a counter read during a data-path reset, or
  within 16 ring_clk periods after it, must be discarded.

- A reset of a data-path domain during a BIST march leaves the lane's SRAM
  contents undefined until written again, which the buffers' restart makes
  harmless.
- The four BIST_EN trail registers are scanned from release 2.0, but not in
  releases 1.1 and 1.2.
- Release 1.2's core logic draws 35.6 mW at virus activity, above the aim of
  33.8 mW (Trieste-DRTX Design Specification, section 12). Release 2.1 draws
  27.7 mW without glitch power, and 33.0 mW with it, measured at the typical
  corner only.
- The signed-off power figures count no glitch power; the glitch figures of
  section 1 come from one simulated window at the typical corner, with the
  simulator's inertial delays, and are not signed off.
- The kit's extra DRC rules run apart from the main sign-off run, because
  they take hours on one core.
- Flag events in the 16 ring_clk periods before a reset of their domain or
  of the ring may be lost.
- Bounds stated in ring_clk periods assume data clocks at least four times as
  fast as ring_clk.
- Shift through every scan chain is simulated, but capture patterns are not
  generated.
