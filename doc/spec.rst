.. ============================================================================
.. spec.rst  Trieste-DRTX design specification
.. ============================================================================

=================================
Trieste-DRTX Design Specification
=================================

1 Design
========

Trieste-DRTX is the digital return transmitter of a fiber node, built as one
chip in IHP SG13G2. It sits beside the node's 12-bit, 200 Msps return ADC,
which digitizes the 5 to 85 MHz upstream band and delivers two samples per
100 MHz clock. The chip mixes the band down by a quarter of the sample rate,
decimates it by two to one complex sample per clock, compresses the samples to
block floating point and sends them to the optical serializer on two lanes of
10-bit words at 1.0 Gb/s each. Each lane buffers 150 µs of payload in four
SRAMs, so a protection switch in the optical module loses no samples. A
daisy-chained register ring carries configuration and status, and a BIST
controller tests every SRAM port at speed.

The chip is implemented flat as the level ``drtx`` with the top module
``drtx_chip``, which holds the pad ring and the core ``drtx_core``. The ports,
formats and registers are specified in the Trieste-DRTX Interface
Specification, and the unit boundaries in the Trieste-DRTX Unit Split. This
document derives the sizes, budgets, floorplan and clocking from them.

2 Data flow
===========

The data path runs west to east. Table 1 lists the units in order.

.. table:: Table 1. Units along the data path

   ================ ================ ============================================================
   Unit             Clock            Function
   ================ ================ ============================================================
   ADC capture      adc_clk          Registers the 24-bit ADC bus at the pads
   Decimator        adc_clk          fs/4 mixer and 79-tap half-band filter, one complex sample
                                     per cycle
   Compressor       adc_clk          Shared 4-bit exponent per 16 samples, 8-bit mantissas
   Packer           adc_clk          Even blocks to lane 0, odd blocks to lane 1, tag words
   Lane buffer x2   adc_clk, line    Four 1024 x 32 two-port SRAMs, Gray-coded pointer crossing
   Frame builder x2 line_clk         Frames with header and CRC-32, IDLE fill, hold and resend
   Register ring    ring_clk         32-bit shift segment, register file, transfers
   BIST             adc_clk, line    March C- engine per port, sequencer in the ring domain
   ================ ================ ============================================================

The decimator works at the output rate. The mixer multiplies the even samples
by +1 and -1 alternately, which gives I, and the odd samples by -1 and +1,
which gives Q. A half-band filter has zero taps at every even offset from its
centre, so at the chosen output phase I passes through the centre tap alone
(a delay and a factor of one half) and Q through the odd taps. With 79 taps
the Q filter has 40 taps and is symmetric, so 20 pre-adders feed 20 constant
multipliers and an adder tree. The filter length is the parameter that sizes
the chip. It may take the values 4k-1 from 47 to 79 without changing the
throughput, and is set in section 3.6.

3 Rates and sizes
=================

3.1 Payload rate
----------------

One complex sample per 10 ns cycle gives a block of 16 samples every 16
cycles. A block is 4 + 16 x 2 x 8 = 260 bits. The lanes take blocks in turn,
so each lane receives 260 bits every 32 cycles, which is 812.5 Mb/s at
100 MHz, and 1625 Mb/s for the chip. A group is eight blocks of one lane,
2080 bits or 65 payload words, plus one tag word, and arrives every 256 cycles
(2.56 µs).

3.2 Line budget
---------------

A frame carries one group in 217 words (1 SYNC, 4 header, 208 payload and
4 check words). The frame builder waits four cycles after the last word before
it commits the frame, to see a hold that rose at the pin during the frame's
last words, so a frame occupies 221 line cycles. A group arrives every 256
cycles, and the lane sends IDLE whenever no frame is in progress, the four
commit-wait cycles included, so 39 of 256 line words (15.2%) are IDLE at
nominal clocks. The lane keeps up as long as the line clock is no more than
13.6% slower than the ADC clock, far beyond any crystal tolerance.

3.3 Buffer capacity
-------------------

Each lane buffer is four 1024 x 32 SRAMs, 4096 words. Only whole groups are
stored, so it holds 62 groups (4092 words), which is 158.7 µs of payload. A
hold of 150 µs spans 58.6 group periods.

3.4 Set point bound
-------------------

The set point is the fill at which a frame starts. It must be at least one
group (66 words) and small enough that a 150 µs hold loses nothing.

The worst case begins with a hold that rises just before a frame would be
committed. The committed fill then holds the frame's group, the words written
since the frame started (221 cycles x 66/256 = 57 words) and the set point's
excess over one group. With set point S the buffer contains the frame's group
g, group g+1, and S - 75 words of group g+2 when S exceeds 75. Group g+2
started (S - 75) x 256/66 cycles before the hold.

The hold lasts at most 150 µs. After it ends, the frame of group g is resent
and committed no later than 6 + 221 = 227 cycles (2.27 µs) after release, and
only then does the write side see room again. Groups therefore start during a
window of 152.27 µs without any commit. The first of them starts
2.56 µs - (S - 75) x 2.56 µs / 66 after the hold begins. The buffer holds 62
groups and 3 are present, so at most 59 may start in the window:

.. code-block:: text

   first start  = 2.56 - (S - 75) x 0.0388 µs
   starts       = floor((152.27 - first start) / 2.56) + 1  <=  59
   => first start > 1.23 µs  =>  S - 75 < 34.4  =>  S <= 109 words

A set point of up to 109 words therefore meets the 150 µs requirement at
whole-group granularity, before any allowance for the synchronizer latency of
the committed-group count (four ADC cycles) and for clock offsets. The
register is clamped to 66..88 words, which keeps 21 words (0.8 µs) of margin
on top of this bound.

After a hold the buffer drains while frames leave back to back. With line
clock period T_L and ADC clock period T_A, a frame leaves every 221 T_L and a
group arrives every 256 T_A, so the buffer loses

.. code-block:: text

   drain = 1 / (221 T_L) - 1 / (256 T_A)      groups per unit time

which is 256/221 - 1 = 0.158 groups per group period at nominal clocks. A full
buffer holds 62 groups and a buffer at the set point two, so 60 groups must
drain. The first commit comes at most 227 line cycles after the release
(section 3.5) and reaches the write side four ADC cycles later, so a second
hold is safe after

.. code-block:: text

   gap = 227 T_L + 4 T_A + 60 / drain

With the line clock slower than the ADC clock by r, T_L = T_A (1 + r), and
with T_A = 10 ns, Table 2 gives the gap.

.. table:: Table 2. Gap between holds against clock offset

   ============== ================================= ==========
   r (ppm)        Drain (groups per group period)   Gap (µs)
   ============== ================================= ==========
   0              0.1584                            972.2
   1,000          0.1572                            979.3
   3,825          0.1540                            1,000.0
   ============== ================================= ==========

A gap of 1.0 ms therefore holds while the line clock is at most 3,825 ppm
slower than the ADC clock. A faster ADC clock also starts more groups during
the hold itself. The set point bound above leaves 0.8 µs of the 152.27 µs
window, and an ADC clock faster by b takes 152.27 µs x b of it, so the hold
alone allows b up to about 5,200 ppm and the drain sets the tighter limit.

adc_clk and line_clk are each specified at 100 MHz ±500 ppm, so the line clock
is at most 1,000 ppm slower than the ADC clock. The gap then needs 979.3 µs,
20.7 µs less than 1.0 ms, and the hold uses 0.08 µs of its 0.8 µs margin. The
Interface Specification therefore guarantees the 150 µs for a hold that
begins at least 1.0 ms after the previous one ended, with both clocks within
their tolerance. Timing is signed off at a 10.000 ns period with at least
0.88 ns of setup slack, which covers the 5 ps shorter period at +500 ppm.

3.5 Release latency
-------------------

The hold passes through a two-stage synchronizer and the frame builder takes
one more cycle to decide, so the first SYNC after a release leaves at most six
line cycles after the first edge at which the pin is low, unless the 221-word
spacing from the previous SYNC is still running.

3.6 Filter length and cell count
--------------------------------

The filter length was set after the first synthesis, as the plan asks, to the
legal value whose cell count comes nearest the planned 31,000 instances.
Table 3 gives the counts.

.. table:: Table 3. Cell counts by filter length

   ====== ============================== ===================== =======================
   TAPS   Data path (trial synthesis)    Whole chip            Source
   ====== ============================== ===================== =======================
   47     7,331                          --                    data path trial
   63     8,913                          17,135                first chip synthesis
   79     10,020                         18,344                chip synthesis
   ====== ============================== ===================== =======================

No legal length comes near 31,000 cells: the longest, 79 taps, gives 18,344
standard cells (17,767 without buffers), so the chip uses 79 taps. The planned
31,000 instances were an estimate made before the first synthesis. The planned
size is corrected to about 18,400 synthesized cells, the count of the chip
synthesis at 79 taps, and is not a missed target. Nothing was added to reach
the first figure and nothing was cut. The planned count also set the
floorplan's first estimate, so the die is sized from the synthesized area
instead (section 7).

Table 4 gives the instance counts of the frozen RTL after synthesis and in the
final layout. The layout adds buffers for the clock trees and for slew,
fanout and hold repair, and fills every free site. The kit's cells need no
tap cells, so the layout has none.

.. table:: Table 4. Instance counts

   ================================================ ============
   Count                                            Instances
   ================================================ ============
   Synthesized cells (sign-off figure synth_cells)  18,385
   Synthesized standard cells, of which buffers     18,326 (554)
   Routed, in total                                 412,201
   Routed, without fill                             25,669
   Routed standard cells without fill               25,507
   SRAMs, pad cells, bond pads                      8, 77, 77
   Core filler cells                                386,314
   Pad-ring filler and corner cells                 218
   Tap cells                                        0
   ================================================ ============

The routed counts are those of the final layout of route 08, which every later
build from the frozen RTL repeats exactly.

4 Clocks and resets
===================

The chip has three asynchronous clock inputs and two forwarded clock outputs.
Table 5 gives their periods in each timing mode.

.. table:: Table 5. Clocks

   ====================== ====================== ================= ==============
   Clock                  Source                 func, bist (ns)   shift (ns)
   ====================== ====================== ================= ==============
   adc_clk                ADC, forwarded         10                50
   line_clk               serializer reference   10                50
   ring_clk               board                  40                50
   lane0_clk, lane1_clk   line_clk via pads      10                50
   ====================== ====================== ================= ==============

Clock insertion is counted from the PAD pin of the clock's input pad cell to
the clock pins of the registers and SRAMs, and the 3.5 ns limit applies to
that figure. The board's driver charging the bond pad and the pad's input
comes before that pin and depends on the board. The sign-off constraints
model the driver as the kit's sg13g2_buf_4, which takes 2.18 ns at the slow
corner to charge the extracted 1.6 pF of the bond pad, so the insertion from
the port with that driver exceeds 3.5 ns. Table 6 gives both figures at the
slow corner in the functional mode. A board whose clock driver has a stronger
edge than sg13g2_buf_4 shortens only the second figure.

.. table:: Table 6. Clock insertion at the slow corner

   ========== ============================= ===================================
   Clock      From the pad cell's PAD pin   From the port, sg13g2_buf_4 driver
   ========== ============================= ===================================
   adc_clk    1.82 ns                       4.00 ns
   line_clk   1.94 ns                       4.12 ns
   ring_clk   1.50 ns                       3.68 ns
   ========== ============================= ===================================

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-stage synchronizer in that domain. Test mode bypasses
the synchronizers. From release 2.1 the ring reset pin is also released through
a synchronizer in each data-path domain, which resets that domain's end of
the ring's handshakes (section 14). The minimum reset length of four ring_clk periods (160 ns)
follows from the slowest observer. A data-path reset must be seen by the ring
domain, whose two-stage synchronizer at 40 ns needs a pulse of more than two
periods to be caught for certain, and by the other data-path domain, which at
10 ns sees it within three cycles.

Only these signals cross between domains, each through the synchronizer
wrapper:

- the lane buffers' write pointers (Gray code, 13 bits) into the line domain,
- the counts of committed groups (Gray code, 7 bits) into the ADC domain,
- each side's flush state into the other side,
- the lane hold inputs into the line domain,
- the toggles of the configuration and status handshakes and the reset states
  of the data-path domains into the ring domain,
- the BIST flush, start and done handshakes.

The data held during a handshake is captured only after its toggle has been
synchronized, so it needs no synchronizer of its own.

5 Modes and test
================

Three timing modes are signed off. Table 7 gives their settings.

.. table:: Table 7. Timing modes

   ====== ========= ======= ============== =================================================
   Mode   test_mode scan_en Clocks (ns)    Notes
   ====== ========= ======= ============== =================================================
   func   0         0       10, 10, 40     BIST engines held stopped by case analysis
   shift  1         1       50, 50, 50     Eight scan chains, one clock domain each
   bist   0         0       10, 10, 40     BIST engines running, functional SRAM ports idle
   ====== ========= ======= ============== =================================================

Every flip-flop of release 1.0 is a scan flip-flop after the floorplan. The
four registers that release 1.1 adds are not (section 11). The chains are
stitched by location after global placement: chains 0 to 5 over the adc_clk
flip-flops, chain 6 over line_clk and chain 7 over ring_clk. Scan-in and
scan-out share pins with functional ports, as the interface specification
gives, and test_mode selects the scan-outs at the output muxes. No chain ends
on the first stage of a synchronizer. Clock gates take scan_en on their test
enable, so every flip-flop behind a gate shifts.

6 Ports and pads
================

The pad ring holds 77 pads: 59 signal pads, five VDD and five VSS core pads,
and four IOVDD and four IOVSS pads. Table 8 gives them by edge. Inputs use
sg13g2_IOPadIn, and every output uses sg13g2_IOPadOut30mA, because the board
load of 5 pF exceeds the Liberty capacitance limit of the 16 mA pad (2.1 pF at
the slow corner) and of the 30 mA pad (2.6 pF). The 30 mA pad's tables reach
beyond 5 pF, so its outside pin is held to its tables' range instead of its
limit.

.. table:: Table 8. Pads by edge

   ====== ===== ===================================================================================
   Edge   Pads  Content
   ====== ===== ===================================================================================
   West   27    adc_clk, adc_data[23:0], IOVDD, IOVSS
   East   29    line_clk, lane0_clk, lane0_data[9:0], lane0_hold, lane1_clk, lane1_data[9:0],
                lane1_hold, VDD, VSS, IOVDD, IOVSS
   North  15    ring_clk, ring_sel, ring_sdi, ring_sdo, adc_rst_n, line_rst_n, ring_rst_n,
                test_mode, scan_en, 2 VDD, 2 VSS, IOVDD, IOVSS
   South  6     2 VDD, 2 VSS, IOVDD, IOVSS
   ====== ===== ===================================================================================

A pad is 80 x 180 µm and sits behind a 70 µm bond pad and a 70 µm seal-ring
offset. The corner cells are 180 µm square, so an edge of length L offers
(L - 2 x 320 µm) / 80 µm pad slots. The east edge of 3175 µm offers 31 slots
for its 29 pads, and the west edge the same for 27.

7 Floorplan
===========

The die is sized from the synthesized area. Starting utilization is the
standard-cell area plus the SRAM area over the core area less the keep-out:

.. code-block:: text

   core area  = (369,122 + 2,113,338) / 0.52 + 160,000 = 4,934,000 µm²
   core       = 2028.0 x 2434.3 µm   (aspect 1.2, rounded to rows and sites)
   die        = core + 2 x 370 µm    = 2769 x 3175 µm, aspect 1.15
   start      = 2,482,460 / (4,936,801 - 160,000) = 51.97%

The 370 µm margin is the 320 µm pad ring depth plus 50 µm for the core power
ring. The sign-off utilization counts the keep-out as core and so reads about
1.7 points lower.

The floorplan follows the data flow:

- The keep-out of 400 x 400 µm fills the north-west core corner. It holds
  placement blockages and routing obstructions on every layer, and the power
  grid leaves it out.
- The decimator lies along the west edge below the keep-out, next to the ADC
  pads, with the compressor and packer east of it.
- The eight SRAMs form two quads east of the packer, lane 0 to the north and
  lane 1 to the south. In each quad two macros sit side by side in R0 with
  their pins facing down and two below them are mirrored (MX) with their pins
  facing up, so all pins face one channel of 129 µm. The channel holds the
  write registers and the BIST compare logic. The read capture registers
  were planned there too, but the placer put them between the quads
  (section 9).
- The frame builders and the lane output registers lie in a strip along the
  east edge, and the output registers are fixed next to their pads.
- The ring, the register file, the reset synchronizers and the BIST control
  lie along the north edge east of the keep-out.

8 Power
=======

The core ring is on TopMetal1 and TopMetal2 outside the core. TopMetal1 straps
run north-south and TopMetal2 straps east-west over the core except the
keep-out, Metal5 straps cross the SRAMs' Metal4 supply pins, and Metal1 rails
follow the rows. The north and south supply pads sit at the west ends of their
edges, as near the keep-out as the ring allows, because the west edge has no
core supply pad and the decimator is the largest load.

Static drop is linear in current, so the requirement of 2% (24 mV) at 1.25
times the power-virus power is 1.6% (19.2 mV) at the virus's own power, which
is what sign-off measures. The virus cannot make the SRAMs access every cycle,
so 2.0 mW per macro is added to its power for the drop, as the limits state.
TopMetal2 lines wider than 5 µm keep 5 µm apart where they run side by side
for over 50 µm. The straps are 6 µm wide on TopMetal1 and 5 µm on TopMetal2,
every 37.8 µm: an early estimate at 0.3 activity and about 167 mW gave 0.84%
of drop on VDD with this pitch and 1.21% with twice the pitch, so the denser
grid leaves room for the virus.

9 Timing budgets
================

Table 9 gives the paths that set the floorplan and the pipelining, at the slow
corner with 5% derates and 0.3 ns of setup uncertainty.

.. table:: Table 9. Timing budgets

   ====================================== ==========================================================
   Path                                   Budget
   ====================================== ==========================================================
   SRAM read, B_CLK to capture register   About 7.5 ns of clock to output leaves about 1.5 ns. B_CLK
                                          and the capture registers' clock gate share the macro's
                                          read tap. In release 1.1 the placer put the capture
                                          registers between the quads, next to the read-data selects
                                          that they drive, 440 to 1,590 µm from their B_DOUT pins.
                                          More than about 350 µm of wire exceeds the 0.064 pF limit
                                          of B_DOUT in the placement estimate, so repair put a
                                          buffer or an inverter pair on all 256 B_DOUT nets. These
                                          add 0.22 to 0.49 ns from pin to register, and the worst
                                          read path meets setup by 0.880 ns.
   ADC input capture                      Timed against adc_clk at its pin, so the tree's insertion
                                          counts. Setup has over 5 ns of margin, and hold at the fast
                                          corner needs delay on each input of about the insertion.
   Idle decision                          Gray-to-binary, one 13-bit subtraction and a sign check in
                                          one line cycle.
   Decimator                              At most about 12 gate levels per stage; over 5 ns of slack
                                          in trial synthesis.
   Lane outputs                           Output registers at the pads. The data must change after
                                          the forwarded clock at its pin, so hold repair adds delay on
                                          the data, paid for from over 4 ns of setup margin.
   Ring output                            ring_sdo from a register, 12 ns clock to output against a
                                          40 ns period.
   ====================================== ==========================================================

For the next full layout, a placement region in the channel in front of each
macro's pins is to hold its 32 capture registers and its capture gate. An
estimate with the registers 48 µm from their pins needs no buffer and gains
about 0.55 ns on the worst read path, while the paths from the registers keep
over 2.9 ns of slack.

10 Verification
===============

A bit-accurate reference model of the data path, in Python, gives the golden
vectors for one testbench run, and the testbench carries its own model written
from the interface specification. The testbench drives the chip's pins only
and checks every payload bit, the frame format, the CRC, the hold and resend
rules, the resets, the ring and BIST. The protocol between the write and read
sides of a lane buffer, with its commit and resend rules, is model-checked in
Murphi. Fixed latencies that the pins cannot show are assertions in the RTL.

10.1 Test plan
--------------

The twelve runs of the testbench in the sign-off configuration cover the
workload, the virus, the resets, the holds, the registers, BIST with two
SRAM faults and the golden vectors. Three more runs of the same testbench
join them in sign-off, six for release 1.1, and longer runs and unit
testbenches are run by the project's own targets. Table 10 lists these
additions.

.. table:: Table 10. Runs beyond the sign-off bench

   ================================================ ================ ==============================================
   Run                                              Target           Checks
   ================================================ ================ ==============================================
   ``+test=bist +sram_fault=B_coupling``            sign-off bench   A coupling fault on port B of lane 1 that
                                                                     only the March C- element order finds
   ``+test=bist_reset +reset_side=adc``, ``line``   sign-off bench   A data-path reset during a march voids the
                                                                     run, and a repeated request passes
   ``+strike_cycles=8586``, ``8611`` (adc),         sign-off bench   Resets in the cycle after a lane's last
   ``4818`` (line), release 1.1                                      access and just after its first keep the
                                                                     SRAM's quiet cycles
   Reset runs before and after the ECO              eco-reset-runs   The released RTL with the ECO's checks fails
                                                                     both resets, and release 1.1 passes
   ``+test=hold_phase`` (six runs)                  directed         150 µs holds in every part of a frame and at
                                                                     group boundaries lose no sample
   ``+test=hold_phase`` with clock offsets          directed         Two holds at the minimum gap with the clocks
                                                                     1,000 and 3,825 ppm apart lose no sample
   Counter testbench                                counter-tb       Reads across the low-half carry and the
                                                                     32-bit wrap are whole and recent
   Register file testbench                          regfile-tb       Each counter's latched high half survives
                                                                     other traffic, with no torn pair
   ================================================ ================ ==============================================

At set point 88 a frame starts at a fixed group phase (363 ADC cycles after
its group's first word on lane 0, 379 on lane 1), so each frame word is one
group phase, and a hold point is named by the frame word at which the hold is
first seen. A hold abandons the frame in flight, and the write side gets no
room back until the resent frame commits, so the risk grows with the time
since the last commit. The latest point of each part of a frame that still
stops the commit is therefore the worst, and these points are run: the SYNC
(the start already decided), words 4 and 1 of the header, words 5 and 212 of
the payload, words 213 to 216 of the check words (216 is the last edge at
which the commit is certainly stopped), words 217 to 220 of the commit wait
(218 is the last at which this design stops it, so it is the worst of the
frame), and one to four edges before a SYNC in IDLE, where the start decision
races the hold synchronizer. The write side's group boundary lies a pipeline
latency behind the pins, so two points, 0 and 32 ADC cycles after a group's
first word, bracket it. At set point 66 they fall in the IDLE gap after a
commit and just before a SYNC. The tolerance runs place both holds at word
218.

Each hold run checks that every group arrives in order with correct data and
CRC, that DISCARDS stays 0, that a frame is resent with its repeat flag
exactly when the commit rule requires, and that the lane returns to frames
that wait for their fill within 1.5 ms of the last hold.

11 Release 1.1
==============

Release 1.1 is release 1.0 with one change of logic, made as an ECO on the
released layout. It closes review finding T1. When a reset of the ADC or line
domain stopped a march, the engine's memory enables and the SRAMs' BIST_EN
fell together, one edge after an access, where the macro asks for a quiet
cycle on each side of a BIST_EN change.

11.1 Logic
----------

Each BIST engine drives one BIST_EN for each lane. In release 1.1 that output
is the engine's own value ORed with a copy of it one cycle old, taken by a
register on the engine's data clock ahead of its clock gate. The register has
no reset, because it must keep the old value through the first edge of a
reset. In a reset the memory enables fall at once, BIST_EN falls at the next
edge, and neither edge carries an access. In a run BIST_EN now falls one
cycle later at the end of each lane's march, which keeps the rule.

The quiet cycle needs two rising edges of the domain's clock inside the
reset. The minimum reset of four ring_clk periods holds at least 16 edges of
each data clock (section 4), so the minimum length is unchanged.

11.2 Layout
-----------

The ECO starts from the released layout after the router's last repairs,
before metal fill, and changes it only where the new cells connect. Table 11
gives the cells. For each lane of each engine, the script follows the
BIST_EN pins of the lane's four SRAMs back through buffers and inverters to
the gate that makes the engine's value, moves that gate's output to a new
net and drives the old net from the new OR. Where the gate gives the
complement (engine B), a NOR with one inverted input stands for the OR and
an inverter feeds the register. Each cell takes the nearest run of filler
cells exactly as wide as itself, within 60 µm of the gate, so no released
cell moves and no gap is left. Each register hangs on the nearest leaf
buffer of its own clock tree that drives fewer than eight sinks, the
library's fanout limit. Only the nets whose pins change lose their wires,
and the detailed router routes them again. Metal fill, the seal ring and the
GDS then follow as for the release.

.. table:: Table 11. Cells added by the ECO

   ============================ ================ ======== =========================================
   Cell                         Master           Count    Function
   ============================ ================ ======== =========================================
   BIST_EN trail register       sg13g2_dfrbpq_1  4        One cycle old copy of the engine's value
   Tie of its reset pin         sg13g2_tiehi     4        Holds RESET_B high
   OR (engine A)                sg13g2_or2_1     2        Engine's value or the trail
   NOR, one inverted input (B)  sg13g2_nor2b_1   2        Complement of BIST_EN
   Inverter (engine B)          sg13g2_inv_1     2        Engine's value into the register
   ============================ ================ ======== =========================================

The plan is 14 cells added, none moved, and 20 nets with changed pins: for
each lane of each engine the engine's value, the BIST_EN net that it drove,
the register's output and its tie, for engine B the inverter's output, and
one clock leaf for each engine. The detailed router may also move a
neighbour to clear a short at a new pin, so the bound on rerouted nets is 22.

The new registers join no scan chain, so the chains keep the lengths of
release 1.0 (593, 593, 593, 592, 592, 592, 998 and 337), and the scan shift
simulation runs through them on the ECO's netlist. A scan test can neither
load nor observe the four registers.


12 Release 1.2: Power recovery
==============================

Release 1.2 is release 1.1 with its core logic power reduced by an ECO on
the routed database. The logic, the netlist's connections and every cell's
place are those of release 1.1. The aim was 33.8 mW of core logic power at
virus activity, 90% of release 1.1's 37.6 mW. It is missed, and section
12.4 gives the reason.

12.1 Power breakdown
--------------------

Release 1.1 draws 132.1 mW at virus activity at the typical corner: 76.9 mW
in the output pads at the board's 5 pF, 17.6 mW in the SRAMs with the 2.0 mW
per macro that the limits add, and 37.6 mW in the core logic. Table 12
splits the core logic by class, at virus activity, at the sustained
throughput of the workload run and during a BIST march (run power 01). The
register figures separate the energy that a register draws on each clock
edge with its data quiet, from the library, from the rest of its power.

.. table:: Table 12. Core logic power of release 1.1 by class (mW)

   ================================ ========= ========== =========
   Class                            Virus     Workload   BIST
   ================================ ========= ========== =========
   Register data                    16.59     15.99      16.98
   Register clock pins              9.01      9.00       9.38
   Combinational logic              4.27      4.04       3.86
   Clock buffers and gates          3.77      3.77       4.02
   Clock wires and buffer inputs    2.69      2.69       2.92
   Repair buffers                   1.04      0.97       1.07
   Hold delay cells                 0.25      0.24       0.20
   Total                            37.63     36.70      38.42
   ================================ ========= ========== =========

Registers draw 25.6 mW, 68% of the total, and the decimator's logic alone
22.4 mW. Of the 4,894 registers, 4,765 are sg13g2_sdfrbpq_1, the smallest
scan flip-flop with a reset that the library has, 125 are its double-drive
version, and the four BIST_EN trail registers are sg13g2_dfrbpq_1. The clock
network draws 6.5 mW in its buffers, gates and wires. Its 1,149 buffers
were sized by the tree builder for slews of 30 to 45 ps at the slow corner
on loads of 10 to 40 fF, and 38 of its 66 sg13g2_buf_16 drive one to four
loads. The line_clk path to B_CLK of lane 0 slot 3 passes ten buffers of
three cascaded trees, which draw 0.18 mW together.

12.2 Levers
-----------

Table 13 gives each lever with its cause in the breakdown, the saving that
the trial layouts of section 12.4 measured or bound, and its risk.

.. table:: Table 13. Power recovery levers

   ============================ ===================================== ============== ==================================
   Lever                        Cause                                 Saving (mW)    Risk
   ============================ ===================================== ============== ==================================
   Clock buffer sizing          Buffers far above the drive their     1.4 to 1.9     Later and unequal clock arrivals:
                                loads need                                           skew, insertion, port skew, and
                                                                                     hold where a capture branch slows
   Register clock slew          Clock-edge energy of sdfrbpq_1 is     0.1 to 0.2,    None beyond the buffer sizing
                                lowest at 0.1 to 0.17 ns of slew      with the above
   Data cell sizing with slack  Data cells above the smallest size,   Under 0.05     Slower data: setup only
                                most of them on quiet nets
   Repair buffer removal        1.04 mW in repair buffers, of which   At most 0.4,   Each serves a slew, load or
                                a removal saves the cell and its      not taken      fanout limit; nets merge and are
                                input pin but not the wire                           routed again
   Hold delay cells             0.25 mW                               None           Hold
   Registers                    25.6 mW, no smaller register          None           Clock gating or fewer registers
                                                                                     change the logic
   ============================ ===================================== ============== ==================================

The levers sum to about 2.2 mW at most, against the 3.8 mW needed, a
shortfall of about 1.6 mW. Only the first two are taken. The hold margin at
the fast corner was 0.076 ns in release 1.1, and every clock buffer on a
capture branch that is sized down spends part of it.

12.3 ECO
--------

The ECO starts from release 1.1's routed database before metal fill. The
clock network is walked up from every register, gate and SRAM clock pin to
the input pads. From the root down, each clock buffer and inverter takes
the smallest size of its family that keeps the slew at every pin of its
net under 0.15 ns at the slow corner (about 0.10 ns at the typical corner,
against the sign-off limit of 0.15 ns at the clock pins) and keeps the
latest clock pin of its tree within 1.0 ns of release 1.1's. The buffer
that drives the forwarded lane clock pad keeps its size. A data cell with
at least 1.0 ns of setup slack in every mode at the slow corner takes the
next smaller size of its family, where its slew stays under 0.8 ns.

The result is then timed in all three modes at the slow and fast corners
on release 1.1's parasitics. Where a tree's clock pins spread by more than
0.45 ns, three quarters of the skew limit, the late pins give back the
lowest resized buffer on their branch. A path with less than 0.08 ns of
hold slack gives back the resized buffers that only its capture branch
has, and one with less than 0.2 ns of setup slack those of its launch
branch and the resized cells on the path. The two repairs alternate until
neither returns a size. These margins cover the ECO timer's difference from
sign-off, which reads hold 25 to 35 ps better and setup 0.35 ns worse on
release 1.1.

Each resized cell keeps its origin, the freed sites are filled, and only
the nets of resized cells lose their wires before the detailed router
routes them again. Metal fill, the seal ring and the GDS follow as for the
earlier releases. Table 14 gives the plan, from the script's own count
before the sign-off run.

.. table:: Table 14. ECO plan of release 1.2

   ====================== ========= =============================================
   Figure                 Plan      Basis
   ====================== ========= =============================================
   Cells resized          1,949     The script's list of changed cells
   Cells added, removed   0, 0      Sizing only
   Cells moved            0         Each resized cell keeps its origin
   Nets rerouted          3,159     3,158 nets whose shapes changed, and the one
                                    net more that sign-off counted than such a
                                    comparison on release 1.1 and on a trial
   ====================== ========= =============================================

Of the 1,949 cells, 888 are clock buffers and inverters. The other 1,061
are data cells, and 713 of those drive nets that the virus does not toggle
(resets, scan enable, configuration), so data sizing saves little. The scan
chains and the clock gates are unchanged.

12.4 Attempts and result
------------------------

Three layouts were made with the same script, each checked by the sign-off
command for timing, clocks, electrical rules, layout and power (runs power
02 to 04). Table 15 compares them.

.. table:: Table 15. Power recovery attempts

   ============================= =========== =========== =========== ===========
   Figure                        Release 1.1 Attempt 1   Attempt 2   Attempt 3
   ============================= =========== =========== =========== ===========
   Core logic power (mW)         37.63       36.13       35.61       34.41
   Setup slack, slow (ns)        +0.880      +0.552      +0.624      -1.081
   Hold slack, fast (ns)         +0.076      +0.068      +0.064      -1.923
   Clock skew, sign-off (ns)     0.273       0.253       0.387       3.412
   Clock pin slew, typical (ps)  100.4       103.4       101.1       306.9
   Cells resized                 --          1,880       1,949       2,519
   ============================= =========== =========== =========== ===========

Attempt 1 held each tree's latest clock pin within 0.1 ns of release 1.1,
so insertion barely moved. Attempt 2 allowed 1.0 ns and spent the skew up
to 0.45 ns instead, and saved 2.0 mW. Attempt 3 sized every cell to its
smallest with no limit at all, as a bound on the lever: it breaks setup,
hold, skew and slew, and still draws 34.41 mW. Sizing cannot reach 33.8 mW
because the registers, which no ECO can make smaller, draw 25.6 mW of the
37.6 mW. A clock gate in front of the decimator's registers would stay
open, because the filter takes two samples on every cycle and each of its
registers loads on every cycle (run power 06). The change that reaches the
goal is fewer registers in the decimator's adder tree, which needs a logic
change and a new layout (section 13).

Release 1.2 is attempt 2. Its power goal stands in the pending list with
the figure of sign-off 05. Table 16 gives its core logic power at the three
activities of Table 12, from the breakdown of the release run, against
release 1.1's.

.. table:: Table 16. Core logic power before and after the ECO (mW)

   ================================ =========== =========== ===========
   Activity                         Release 1.1 Release 1.2 Saved
   ================================ =========== =========== ===========
   Virus                            37.63       35.61       2.02
   Sustained throughput (workload)  36.70       34.68       2.01
   BIST march                       38.42       36.23       2.19
   ================================ =========== =========== ===========

Almost all of the saving is in the clock network. Its buffers and gates
fall from 3.77 to 2.13 mW at virus activity and its wires and buffer inputs
from 2.69 to 2.48 mW, while the register, logic and repair classes move by
0.16 mW together.

13 Release 2.0: Second Implementation
=====================================

Release 2.0 is a new layout of the chip from the netlist up. Its logic is
release 1.1's with one change in the decimator, and its clocks, modes,
ports, pads and pad order, die outline, keep-out, macro places and power
grid are those of release 1.1. Three things change, each for a cause found
in the records of releases 1.1 and 1.2:

* The decimator's carry-save tree takes no register inside it, where
  release 1.1 took one every three compressor levels.
* Each SRAM's read capture registers and capture gate, and the BIST port A
  compare registers of its A_DOUT pins, are placed in a region in front of
  the macro's data pins.
* Each clock domain has one tree from its input pad, built through its
  clock gates and balanced against them, and sized for its load.

Release 2.0 has three goals of its own, fixed in its sign-off configuration
before its first sign-off run: core logic power (chip power less the SRAMs
and the pads) of at most 33.8 mW at virus activity, 90% of release 1.1's
37.6 mW; setup slack of at least 1.0 ns in every mode, a tenth of the
period; and hold slack of at least 0.076 ns, release 1.1's. The clock
network's power, by the breakdown of run power 01, must not exceed release
1.2's 4.61 mW. Every limit of the earlier releases holds unchanged.

13.1 Register census
--------------------

Run power 06 sorted release 1.1's 4,894 registers by unit and RTL name at
virus and workload activity, with the fraction of clock cycles on which
each bit takes a new value. Table 17 gives the units.

.. table:: Table 17. Registers of release 1.1 by unit at virus activity

   =========================== ====== ============ ========= ========= ===========
   Unit                        Bits   Clock        Behind a  New value Power (mW)
                                                   gate      per cycle
   =========================== ====== ============ ========= ========= ===========
   Decimator                   2,276  adc_clk      0%        50.1%     16.51
   Compressor                    564  adc_clk      85%       6.8%      1.57
   Packer                        201  adc_clk      59%       11.5%     0.60
   Lane buffers (two)            628  adc, line    41%       4.3%      1.71
   Frame builders (two)          452  line_clk     0%        18.5%     2.29
   Status and configuration      344  own, ring    0%        0.9%      0.91
   Register file and ring        140  ring_clk     0%        0.0%      0.15
   BIST control and engines      252  all three    86%       0.0%      0.09
   Capture and synchronizers      37  own          0%        33.1%     0.22
   =========================== ====== ============ ========= ========= ===========

The decimator loads every register on every cycle. None of its registers
has an enable, capture_valid stays high from reset on, and half of its bits
change on each cycle, as random data does. A clock gate in front of them
would never close. Elsewhere, the groups whose enable is off on most cycles
hold 1,709 bits, whose clock pins draw 1.91 mW, and a gate could save at
most 1.66 mW of it. Registers without an enable whose bits change on under
10% of cycles add at most 0.54 mW, and would need new enable logic.
Gating is therefore worth at most about 2.2 mW on the chip, before the cost
of the gates and their enables, and release 2.0 adds none.

The lever that the census supports is the register count of the
decimator's tree. Table 18 gives the register bits for each value of
STAGE_LEVELS, the number of compressor levels between tree registers, from
the RTL's own reduction plan of ten levels. The I path's delay line and the
valid line shorten with the latency. At K = 3 the plan equals release 1.1's
synthesis bit for bit (599, 228 and 82 tree bits).

.. table:: Table 18. Decimator register bits by STAGE_LEVELS

   ====== ================== ========== ======== ============= ===========
   K      Registered levels  Tree bits  Latency  Bits changed  Register
                                                 against K = 3 power (mW)
   ====== ================== ========== ======== ============= ===========
   3      3, 6, 9            909        10       0             0
   4      4, 8               542        9        -380          -2.71
   5      5                  316        8        -619          -4.41
   6      6                  228        8        -707          -5.03
   7      7                  156        8        -779          -5.55
   10     none               0          7        -948          -6.75
   ====== ================== ========== ======== ============= ===========

Latency counts adc_clk cycles from the capture register to dec_valid. The
power column prices each bit at 7.12 µW, the mean power (internal,
switching and leakage) of the bits that change at virus activity, and
leaves out their share of the clock tree.

13.2 Levers
-----------

Table 19 gives each lever with its cause, the saving expected before any
layout, and its risk. Savings are against release 1.1 at virus activity.

.. table:: Table 19. Release 2.0 power levers

   ============================ ===================================== ============= ==================================
   Lever                        Cause                                 Expected (mW) Risk
   ============================ ===================================== ============= ==================================
   No register inside the       948 register bits that load on every  6.75          Decimator setup slack (D3), more
   decimator's tree (K = 10)    cycle (Table 18)                                    glitches through ten adder levels
                                                                                    (D2), a latency change
   Clock leaves of those        About 1.32 µW of tree power for each  1.2           None beyond the above
   registers                    sink (6.47 mW over 4,894 sinks)
   One tree per domain, sized   Three cascaded trees to the SRAM      0.7           Skew, insertion, lane output hold
   for its load                 ports, 38 of 66 buf_16 on one to four               (D1)
                                loads; release 1.2 reached 4.61 mW
                                by sizing alone
   Read capture at the pins     265 repair buffers on B_DOUT nets     0.1           Region density, BIST port A
                                                                                    compare timing
   No sizing for power          Release 1.2 resized 1,061 data cells  0             None
                                for under 0.05 mW (P5)
   Clock gating                 At most 2.2 mW outside the decimator  Not taken     New enable logic in every unit
   ============================ ===================================== ============= ==================================

The levers taken sum to about 8.7 mW, which would bring core logic power
to about 28.9 mW, 4.9 mW under the goal. The sign-off power check counts no
glitch power, and the deeper tree adds about 3.4 mW of it (section 13.3),
which is still 1.5 mW inside the goal if it were counted. Measured on the
routed chip, glitches take release 2.0's core logic power to 32.84 mW, 0.96
mW inside the goal (section 13.7).

13.3 Decimator
--------------

The release's patch sets STAGE_LEVELS to the largest value that leaves the
decimator at least 1.4 ns of setup slack after placement and repair, with
ideal clocks, and 1.0 ns on the routed and extracted layout, both at the
slow corner. The 0.4 ns between the two bounds covers the loss from
placement to the routed layout, where the clock tree's skew and the
extracted wires come in. Placement runs of the release flow at K = 6, 7
and 10 gave the decimator 4.26, 3.97 and 1.49 ns (run place 02), so one
compressor level costs about 0.3 to 0.8 ns there, depending on the columns
that it adds. With the capture registers placed at their pins and the
final outline, K = 10 gives 2.58 ns, so K = 10, and the tree has no
register inside. The same logic moved by over 1 ns between runs with the
placement of the rest of the chip, so the bound is held on each run. K = 7,
with 3.97 ns at placement and a net power within 0.12 mW of K = 10
(Table 20), is the fallback. The decimator's path runs from the pair
subtraction registers through ten adder levels into the constant fold's
registers.

The decimator's latency falls from 10 to 7 adc_clk cycles. The I path is a
delay line whose tap follows the latency (I_TAP = I_DELAY + LATENCY - 3),
and the valid line that marks dec_valid and dec_first is LATENCY - 1 long,
so I and Q of one output stay aligned and a block still starts on
dec_first. The compressor sees the same handshake three cycles earlier, and
its own exponent latency, at most 4 cycles after a block's last sample, is
inside the compressor and does not change. The testbench, unchanged, compares
every word of every frame with its reference model of the filter,
compressor and packer, which is written by group sequence number and does
not depend on the pipeline's latency, on the release's RTL and netlists.

Deeper logic between registers switches more often on its way to a
settled value, and the sign-off power check, which runs without cell
delays, counts none of it. Run power 07 estimated that share from zero-delay
and SDF-annotated runs of the decimator alone, unplaced, at the typical
corner, on the virus's tones. Table 20 gives the result against STAGE_LEVELS
of 3.

.. table:: Table 20. Decimator glitch power by STAGE_LEVELS (estimate, mW)

   ====== ============ ============ ============ ============
   K      Glitch power Glitch       Register     Net saving
                       growth       saving
   ====== ============ ============ ============ ============
   3      1.91         0            0            0
   5      3.09         1.18         4.62         3.44
   6      3.45         1.54         5.30         3.76
   7      3.83         1.92         5.85         3.93
   10     5.28         3.37         7.17         3.81
   ====== ============ ============ ============ ============

The register saving here prices each register at 7.81 µW, its internal and
leakage power (6.49 µW) and its share of the clock network (1.32 µW). The
power of its output net is left out, because the annotated runs count it
with the logic. The net saving is largest at K = 7 and
0.12 mW lower at K = 10, a difference well inside the accuracy of an
unplaced estimate, so K = 10 is kept as the slack rule gives it. The
sign-off figure of release 2.0 leaves out about 5.3 mW of glitch power in
the decimator, where release 1.1's left out 1.9 mW, so on this estimate the
power that the goal measures overstates release 2.0's real saving by
about 3.4 mW. Glitches elsewhere on the chip were not estimated. Section
13.7 gives the measurement on the routed chips, which found a growth of
1.6 mW.

13.4 Floorplan and placement
----------------------------

The core keeps release 1.1's 2028.00 x 2434.32 µm, so the die, pads, macros
and grid stay where they were. With 948 fewer registers the starting
utilization falls from 51.96% to 50.99%, inside the floorplan check's 50 to
54%, and synthesis gives 17,328 standard cells and 3,946 registers, against
18,331 and 4,894. Both are release 2.0's own figures, and no cell is added
to restore them.

Each macro has a region three rows deep just outside its halo on its pin
side, as wide as the macro plus a register on each side. The 32 capture
registers stand in the row nearest the macro, each in line with its B_DOUT
pin, the 16 BIST port A compare registers in the next row, each between its
two A_DOUT pins, and their compare logic in the third. All are placed
before global placement and marked firm, and the capture gate is placed by
the placer inside the region. The read data pins are about 50 µm from their
registers, the width of the halo and one row, so no B_DOUT or A_DOUT net
needs a buffer. ``make sram-read-paths`` reports the distances, the
buffers and each bit's read slack. Each compare register takes a function
of two A_DOUT bits and the expected value, two gate levels, and its path
has about 1.5 ns after the macro's clock to output at the slow corner, the
least of the chip.

The keep-out holds no Activ, so every 800 µm window that contains it
relies on the cells around it for the kit's Activ coverage of at least 25%
(AFil.g2). Release 1.1 had 25.22% in the window at (400, 2000) µm, and
release 2.0's smaller decimator left 23.97% there. The rows within 90 µm of
the keep-out's south and east edges are therefore cut, so that device fill,
at 57% Activ, takes that band in place of cells and filler cells. The band
takes 77,000 µm² of rows from the window and raises it to 27.57% (26.45% at
worst on a 50 µm grid of windows). It ends 1.5 µm short of the lane 0 SRAM
at the east, so it cannot be wider.

Each pin channel is 129.14 µm tall: two halos of 40 µm and 13 rows. The two
regions take six rows, and seven remain for the write registers, the port
B compare logic and the read selects, as wide as the quad (1,451 µm).

13.5 Clock trees
----------------

The tree builder makes one tree for each input pad, through every clock
gate, and balances the gated branches against the rest, with a slew aim of
0.15 ns at the slow corner and a skew bound of 0.3 ns. The sign-off limit
on clock slew is 150 ps at the register clock pins at the typical corner,
where the same tree gives about two thirds of its slow-corner slew. Each
SRAM's B_CLK and the clock gate of its capture registers are pins of the
same tree, so the registers behind the gate are balanced against B_CLK and
the rest of line_clk. The only taps kept are the forwarded lane clocks, as
in releases 1.0 to 1.2: each lane's clock pad hangs on a buffer that the
builder balances as a leaf, and the lane's output registers on two buffers
behind it. Data then leaves a buffer delay after the clock edge, and hold
repair adds the rest of the serializer's 0 ns hold at 5 pF as delay on the
data, from over 4 ns of setup margin (section 9). The project's clock tree
check measures skew over every register and macro clock pin of a domain,
the lane output registers included.

13.6 Result
-----------

Release 2.0 meets its three goals and every limit of the earlier releases
(sign-off 06). Table 21 gives its main figures against release 1.1, from
run power 08.

.. table:: Table 21. Release 2.0 against release 1.1

   ================================ ================ ================
   Figure                           Release 1.1      Release 2.0
   ================================ ================ ================
   Core logic power, virus          37.63 mW         27.61 mW
   Clock network power, virus       6.47 mW          3.68 mW
   Setup slack, slow corner         +0.880 ns        +1.175 ns
   Hold slack, fast corner          +0.076 ns        +0.094 ns
   Registers                        4,894            3,946
   Synthesized cells (sign-off)     18,390           17,387
   B_DOUT nets with a buffer        256              0
   Worst SRAM read slack            +0.880 ns        +1.381 ns
   Decimator slack, routed          over 5 ns        +2.491 ns
   Clock skew, worst domain         0.275 ns         0.323 ns
   Insertion from the PAD pin       1.94 ns          1.81 ns
   ================================ ================ ================

The saving of 10.0 mW exceeds the plan's 8.7 mW, mostly in the clock
network. The worst setup path is now a BIST port A compare, with 0.175 ns
over the goal, and the SRAM reads keep 1.38 ns. The sign-off figure counts
no glitch power. By the estimate of section 13.3 the decimator of release
2.0 draws about 3.4 mW more glitch power than release 1.1's, so the real
saving would be nearer 6.6 mW. The measurement of section 13.7 puts it at
8.4 mW.

13.7 Glitch power of the routed chip
------------------------------------

Release 2.0.1 measures the glitch power that the sign-off figure leaves out
on the whole routed chip (run power 09, ``make glitch-chip``). The chip
testbench's virus test runs on the final netlist twice, without delays and
with the typical-corner SDF of the sign-off extraction, over the bench's
virus window of 2,560 cycles. Both runs count every net, and power sessions
with the same inputs at the typical corner price each count. The run without delays
gives the sign-off core logic power within 0.11%, and the difference of the
two is the glitch power. Table 22 gives the result for releases 1.1 and 2.0.

.. table:: Table 22. Core logic power with and without glitches, virus activity (mW)

   ================================ ================ ================
   Figure                           Release 1.1      Release 2.0
   ================================ ================ ================
   Sign-off figure                  37.63            27.61
   Without delays                   37.60            27.58
   With typical-corner delays       41.24            32.84
   Glitch power                     3.65             5.27
   Of it in the decimator           2.37             3.97
   Of it in the other units         1.28             1.29
   ================================ ================ ================

The decimator's glitch power grows by 1.6 mW from release 1.1 to 2.0, half
the 3.4 mW that the unplaced estimate of section 13.3 gave, and the other
units' glitches do not change. With glitches counted, release 2.0 saves 8.4
mW against release 1.1 and draws 32.84 mW, 0.96 mW under the 33.8 mW goal.
The goal itself stays measured as the sign-off command measures it. The
measurement holds for the typical corner and the simulator's inertial
delays, which drop pulses shorter than a cell's delay (run power 09,
section 7).

14 Release 2.1: Reset Handshakes
================================

Release 2.1 is release 2.0.1 with one logic change, laid out anew by the
release 2.0 flow with the same floorplan, settings and goals. It closes
review findings H1 to H3. The change makes every handshake between the ring
and a data-path domain consistent when either end is reset alone, sets the
buffer-reset flags for every emptying of the lane buffers, and keeps the
status snapshot unchanged while the ring may capture it.

14.1 Handshake resets
---------------------

The ring reset pin also resets the data-path ends of the BIST and status
handshakes. Two more reset synchronizers (u_adc_ring_reset_sync and
u_line_ring_reset_sync) release it in the ADC and line domains, with the
same test bypass as the others. Table 23 gives the reset of each part of a
handshake.

.. table:: Table 23. Resets of the ring handshakes

   ============================== ============================== ================================
   Part                           Reset by                       Domain
   ============================== ============================== ================================
   BIST sequencer, start and      ring                           ring_clk
   flush request
   Engine's flush and start       ring, synchronized             adc_clk (A), line_clk (B)
   synchronizers, last start,
   done, passed
   Engine's march, memory         own domain or ring             adc_clk (A), line_clk (B)
   enables, compare pipeline
   Status request synchronizer,   ring, synchronized             adc_clk, line_clk
   acknowledge, snapshot
   Status event accumulator       own domain                     adc_clk, line_clk
   Configuration handshake        unchanged from release 1.0     ring and destination
   ============================== ============================== ================================

The engine's march is reset by u_adc_bist_reset_sync or
u_line_bist_reset_sync, whose pin input is the domain's reset pin ANDed
with ring_rst_n. Combining the pins ahead of one synchronizer keeps a gate
out of the synchronized reset, which a change of two synchronizer outputs
at one edge could otherwise pulse.

A ring reset therefore stops a march as a reset of the engine's own domain
does, with BIST_EN falling one edge after the memory enables (section 11.1),
and clears both ends of every toggle. After it the flush acknowledge is low,
so the lane buffers are released, and the next request runs in full.

A reset of a data-path domain alone stops that engine's march but leaves the
engine's handshake state. Once the domain has left reset, the engine finds a
start taken and not yet reported with no march running. It then toggles done
with passed low, one cycle after a register of the march domain has marked
it. The ring takes this as the end of that march with a failure, and the
run goes on to its end. The engine's clock gate stays open while a taken
start is unreported. Passed changes only when a march is taken, on a
mismatch and at this report, never while the ring may read it.

Every cause that empties the lane buffers empties both, so both
buffer-reset flags are set together. A reset of a data-path domain sets a
register of that domain that is held high through the reset and cleared at
its first edge afterwards. The status transfer of that domain takes it as an
event once the domain is out of reset. The ring itself reports the start of
each BIST run, as busy rises. Each emptying is reported once, whether or not
the buffers were already held empty.

14.2 Status snapshot
--------------------

The ring takes a snapshot only at an edge where its synchronized acknowledge
equals its request, and toggles the request at that edge. The snapshot
registers (snap_count and snap_events) and the acknowledge are reset only by
the ring reset, synchronized into the source domain, so a reset of the
source domain never changes them. The source answers a request in two steps
and only out of its own reset: it loads the snapshot at one edge and
toggles the acknowledge at the next. Both steps are enabled by a register
(src_up) that the source's reset can only clear.

The snapshot registers therefore change only at a load, and a load happens
only while the request differs from the acknowledge. In that state the ring
waits, because its synchronized acknowledge still equals the acknowledge
before the load. The ring can take the new value no earlier than two
ring_clk edges after the acknowledge toggles, which is one adc_clk or
line_clk cycle after the load, and the next load follows the ring's next
toggle through two source-domain synchronizer stages. The data is thus
stable for at least two ring_clk periods before, and two source clock
periods after, each edge at which the ring takes it.

A reset of the source domain that clears the counters at a load edge can
load a mix of old and cleared bits, but the acknowledge does not toggle,
because src_up is cleared and held low, and the load is repeated after the
reset before anything is acknowledged. A reset between the load and the
toggle stops the toggle in the same way. A reset at the toggle's own edge
can leave the acknowledge either way, but the snapshot was loaded whole one
cycle before. The ring reset clears the snapshot
only while the ring's own registers are held in reset. Each snapshot is
acknowledged once and taken once, so no event is returned twice. While the
source domain is in reset the ring reads its counts as 0, from its own
synchronized copy of that reset.

14.3 Layout and result
----------------------

The change adds 19 registers (3,965 in all) and 21 synthesized cells. The
release 2.0 flow laid it out with no change of setting, and every register
is in a scan chain. Release 2.1 meets release 2.0's three goals and every
limit (sign-off 08). Table 24 gives its main figures against release 2.0.

.. table:: Table 24. Release 2.1 against release 2.0

   ================================ ================ ================
   Figure                           Release 2.0      Release 2.1
   ================================ ================ ================
   Core logic power, virus          27.61 mW         27.66 mW
   Setup slack, slow corner         +1.175 ns        +1.062 ns
   Hold slack, fast corner          +0.094 ns        +0.078 ns
   Registers                        3,946            3,965
   Synthesized cells (sign-off)     17,387           17,408
   Worst SRAM read slack            +1.381 ns        +1.427 ns
   Clock skew, worst domain         0.323 ns         0.173 ns
   Static drop, 1.25 x BIST         5.86 mV          6.00 mV
   ================================ ================ ================

The worst setup path is again a BIST port A compare, now 0.062 ns over the
1.0 ns goal, and the worst hold path is engine B's address into an SRAM's
BIST port, 2.5 ps over the 0.076 ns goal. Neither path passes through the
new logic.
