.. ============================================================================
.. interface.rst  Trieste-DRTX ports, formats and registers
.. ============================================================================

=====================================
Trieste-DRTX Interface Specification
=====================================

Trieste-DRTX takes two 12-bit samples per ADC clock, mixes the band down by a
quarter of the sample rate, decimates it by two, compresses it to block
floating point and sends it on two lanes of 10-bit words. This document gives
everything that is visible at the pins and in the registers, in enough detail
to verify the chip from. Numbers given here are binding and are not repeated
elsewhere.

1 Ports
=======

Every signal port goes through a pad of the kit's I/O library. Outputs that
drive the board use the 30 mA pad. Table 1 lists the signal ports.

.. table:: Table 1. Signal ports

   =============== ===== ========== ====================== =================================================
   Port            Dir   Clock      Pad cell               Function
   =============== ===== ========== ====================== =================================================
   adc_clk         in    --         sg13g2_IOPadIn         ADC clock, forwarded with the data, 100 MHz
   adc_data[23:0]  in    adc_clk    sg13g2_IOPadIn         Two samples per clock; scan-in on bits [5:0]
   adc_rst_n       in    async      sg13g2_IOPadIn         ADC domain reset, active low
   line_clk        in    --         sg13g2_IOPadIn         Line clock from the serializer, 100 MHz
   line_rst_n      in    async      sg13g2_IOPadIn         Line domain reset, active low
   lane0_clk       out   line_clk   sg13g2_IOPadOut30mA    Forwarded line clock for lane 0
   lane0_data[9:0] out   lane0_clk  sg13g2_IOPadOut30mA    Lane 0 line word; scan-out on bits [5:0]
   lane0_hold      in    async      sg13g2_IOPadIn         Lane 0 protection-switch hold; scan-in of chain 6
   lane1_clk       out   line_clk   sg13g2_IOPadOut30mA    Forwarded line clock for lane 1
   lane1_data[9:0] out   lane1_clk  sg13g2_IOPadOut30mA    Lane 1 line word; scan-out of chain 6 on bit 0
   lane1_hold      in    async      sg13g2_IOPadIn         Lane 1 protection-switch hold
   ring_clk        in    --         sg13g2_IOPadIn         Register ring clock, 25 MHz
   ring_rst_n      in    async      sg13g2_IOPadIn         Ring domain reset, active low
   ring_sel        in    ring_clk   sg13g2_IOPadIn         Ring shift enable; its falling edge executes
   ring_sdi        in    ring_clk   sg13g2_IOPadIn         Ring serial data in; scan-in of chain 7
   ring_sdo        out   ring_clk   sg13g2_IOPadOut30mA    Ring serial data out; scan-out of chain 7
   test_mode       in    static     sg13g2_IOPadIn         Test mode, low in operation
   scan_en         in    static     sg13g2_IOPadIn         Scan shift enable, low in operation
   =============== ===== ========== ====================== =================================================

The supply pads are five VDD and five VSS core pads and four IOVDD and four
IOVSS pads. Their places are given in the plan.

2 Clocks and resets
===================

2.1 Clocks
----------

The three clock inputs are asynchronous to each other. adc_clk and line_clk
run at up to 100 MHz, each with a tolerance of ±500 ppm, and ring_clk at up to
25 MHz. Any clock may run slower, although the hold guarantee of section 6.4
assumes both data clocks within their tolerance. Any clock may change its
period from one edge to the next. Bounds given in ring_clk
periods assume that adc_clk and line_clk run at least four times as fast as
ring_clk. lane0_clk and lane1_clk are
line_clk, forwarded through output pads. Lane words change after the rising
edge of line_clk and are captured by the serializer on the next rising edge of
the forwarded clock.

2.2 Resets
----------

Each domain has its own reset pin. A reset is asserted asynchronously and
released through a two-stage synchronizer. The synchronized reset is released
by the second rising edge of the domain's clock after the pin has gone high,
so the domain's registers first load at the third edge. Every
clock must run during a reset. Each reset pin must be held low for at least
four ring_clk periods (160 ns at 25 MHz), which is long enough for the other
two domains to see it through their synchronizers. The same length applies
when two or three resets are asserted together. A reset of the ADC or line
domain during a BIST run must also span two rising edges of that domain's
clock, so that BIST_EN falls after a quiet cycle (section 8). Four ring_clk
periods hold at least 16 edges of each data clock, so the minimum length is
unchanged.

Table 2 gives what a reset of one domain alone does.

.. table:: Table 2. Reset of one domain

   ============ ==================================================================================================
   Reset        Outcome
   ============ ==================================================================================================
   adc_rst_n    Capture, decimator, compressor and packer clear. The group sequence number and the discard
                counters return to 0. Both lane buffers are emptied on both sides, and a frame in progress is cut
                off within eight line_clk cycles and followed by IDLE words. The ring sends every configuration
                register to the ADC domain again once it leaves reset. Group 0 is stored only if the transfer of
                LANE_EN has landed by its boundary (section 5.3). Sequence numbers restart at 0 with the first
                group after the reset, and the first group stored carries the discontinuity flag.
   line_rst_n   Frame builders, read pointers and frame counters clear, and both lanes send IDLE words. Both lane
                buffers are emptied on both sides. The packer writes nothing until the first group boundary after
                both sides are out of reset, and that group carries the discontinuity flag. The group sequence
                number keeps counting. The ring sends every configuration register to the line domain again.
   ring_rst_n   The register file returns to its reset values and the ring segment clears. The data path is not
                reset: it keeps running until the reset values (both lanes disabled) have been transferred to it.
                A BIST run in progress stops as for a reset of each data-path domain (section 8) and the lane
                buffers are released. BIST_STATUS reads 0. The ring reset flag is set.
   ============ ==================================================================================================

A flag event in the 16 ring_clk periods before a reset of its own domain may
be lost. From release 2.1, the domain's counters read 0 from three ring_clk
periods after its reset pin falls until its first snapshot after the reset.

After a reset of the ADC or line domain, neither lane starts a frame until the
configuration has been transferred into that domain again, so the data path
never runs on a configuration that differs from the register file. The
transfer completes within 24 ring_clk periods after the domain leaves reset.

3 ADC input
===========

adc_data is sampled on the rising edge of adc_clk. Bits [11:0] hold the
earlier sample and bits [23:12] the later one, both in two's complement.
Word p is the value sampled at the p-th edge at which the ADC domain is out of
reset, counting from p = 0 at the third rising edge of adc_clk after adc_rst_n
has gone high. Samples x(2p) = adc_data[11:0] and x(2p+1) = adc_data[23:12] of
word p. Words before p = 0 count as zero.

4 Signal processing
===================

4.1 Mixing and decimation
-------------------------

The samples are multiplied by the sequence 1, -j, -1, j and filtered by a
half-band filter of TAPS taps (TAPS = 79 in this chip), then decimated by two.
The chip computes the result directly at the output rate:

.. code-block:: text

   i(p) =  x(2p)   if p is even,  -x(2p)   if p is odd
   q(p) = -x(2p+1) if p is even,   x(2p+1) if p is odd

   I(m) = 4 * i(m - D)                         D = (TAPS - 3) / 4
   Q(m) = (S(m) + 4096) >>> 13                 arithmetic shift, 2's complement
   S(m) = sum over j = 0 .. (TAPS-1)/2 of g(j) * q(m - j)
   g(j) = g((TAPS-1)/2 - j) = q_coef(TAPS, j) for j < (TAPS+1)/4

q_coef is the table in the coefficient package of the RTL, generated by the
project's coefficient script (Kaiser-windowed half-band, 16-bit coefficients
scaled by 2^16). I(m) and Q(m) are 16-bit two's complement. They never
overflow: the largest worst-case Q gain over the legal TAPS values is 1.333,
so abs(Q) stays below 21,900.

4.2 Block floating point
------------------------

Block b holds the outputs m = 16b to 16b+15. Let M be the largest of abs(I(m))
and abs(Q(m)) over the block. The exponent e is the smallest value from 0 to 8
for which M < 2^(7+e), or 8 if there is none. Each I and Q becomes an 8-bit
mantissa:

.. code-block:: text

   r = x                          if e = 0
   r = (x + 2^(e-1)) >>> e        if e > 0
   mantissa = max(-128, min(127, r))

The exponent of a block leaves the compressor at most 4 adc_clk cycles after
the block's last sample enters it. This is checked by an assertion in the RTL.

5 Lane payload
==============

5.1 Blocks and groups
---------------------

Even blocks go to lane 0 and odd blocks to lane 1. Each block is 65 nibbles:
the exponent, then for s = 0 to 15 the nibbles I(s)[7:4], I(s)[3:0],
Q(s)[7:4], Q(s)[3:0]. Group n holds blocks 16n to 16n+15, so each lane
receives eight blocks (520 nibbles) per group. These are packed into 65
payload words of 32 bits, with the first nibble in bits [31:28]. Each lane's
group is stored as one tag word followed by its 65 payload words.

5.2 Tag word
------------

Table 3 gives the tag word.

.. table:: Table 3. Tag word

   ======= =============== ==========================================================================
   Bits    Field           Meaning
   ======= =============== ==========================================================================
   31      discontinuity   1 if the lane's previous group was not stored (discarded, lane disabled,
                           buffer emptied by a reset or BIST), and in the first group after a reset
   30      lane            0 for lane 0, 1 for lane 1
   29:24   --              0
   23:0    sequence        Group number n modulo 2^24, common to both lanes
   ======= =============== ==========================================================================

The sequence number counts group periods from the ADC reset, whether a group is
stored, discarded or not sent because its lane is disabled. A receiver pairs
the lanes by it and counts lost groups from its gaps.

5.3 Storage and discard
-----------------------

At the start of each group, a lane that is enabled stores the group only if
its buffer has room for all 66 words, counted from the committed read pointer
as known to the write side. Otherwise the group is discarded: the lane's
DISCARDS counter increments, the overflow flag is set and the next stored
group carries the discontinuity flag. This holds for a hold of any length.

A lane enable or disable acts for group n if the ADC domain holds it at the
11th rising edge of adc_clk after the one that samples word 256n + 15
(release 1.0: the 14th). A disabled lane stores nothing and counts no
discards.

6 Line words and frames
=======================

6.1 Line words
--------------

Each lane sends one 10-bit word per line_clk cycle. Table 4 gives the special
words.

.. table:: Table 4. Special line words

   ====== ============== ===========================================
   Name   Value          Use
   ====== ============== ===========================================
   SYNC   10'b0101111100  First word of every frame
   IDLE   10'b1010000011  Sent whenever no frame is in progress
   ====== ============== ===========================================

Payload words can take any value, including SYNC and IDLE, so a receiver finds
a frame by its SYNC word and counts the following 216 words.

6.2 Frame
---------

A frame is 217 words and carries one group. Bit fields are sent most
significant bit first, ten bits per word, and the first bit of each line word
is bit 9. Table 5 gives its layout.

.. table:: Table 5. Frame layout

   ========== ========= =============================================================
   Words      Field     Content
   ========== ========= =============================================================
   0          sync      SYNC
   1 to 4     header    40 bits: 4'b1010, 3'b000, repeat flag, tag word [31:0]
   5 to 212   payload   The 65 payload words, 2080 bits, payload word 0 bit 31 first
   213 to 216 check     40 bits: CRC-32 [31:0], then 8 zero bits
   ========== ========= =============================================================

The repeat flag is 1 when the same group has been sent before, in whole or in
part. The CRC-32 covers the header and the payload, 2120 bits in the order
sent. It is the CRC-32/BZIP2 code: generator 0x04C11DB7, register preset to
all ones, bits entered in the order sent without reflection, and the result
inverted. Its check value over the ASCII string 123456789 is 0xFC891918.

6.3 Frame start
---------------

The fill of a lane is the number of words written to its buffer from the
first word of the group that the next frame carries, so a committed frame's
group no longer counts. A lane starts a frame when all of the following hold:

- the line domain has received its configuration since its last reset,
- the synchronized hold is low,
- at least 221 words have passed since the SYNC word of the previous frame,
- the fill is at least the set point if the lane is enabled, or at least 66
  words if it is disabled, so a disabled lane sends the whole groups that it
  still holds.

The set point lies from 66 to 88 words (section 7.3), so a frame never starts
before its whole group is in the buffer. The decision takes one line_clk
cycle, from the synchronized write pointer through the fill subtraction and
the set-point compare into one register. A frame's SYNC word leaves at most
28 adc_clk cycles plus 7 line_clk cycles after the sampling of the last ADC
word of the last block that its fill needs (release 1.0: 31 adc_clk cycles),
unless a hold, the 221-word spacing, a transfer or a reset delays it. IDLE
words are sent whenever no frame is in progress.

6.4 Commit, hold and resend
---------------------------

A frame is committed, and its group released from the buffer, four line_clk
cycles after its last word, if the synchronized hold has stayed low from the
frame's SYNC word to that point. The four cycles cover the hold synchronizer,
so a hold that is high at the pin at any edge from the one before the frame's
SYNC word up to the one that launches its last word prevents the commit. A
hold at an earlier edge delays the frame's start instead. A hold that rises
within two edges after the one that launches the last word may also prevent
the commit, and the frame is then sent twice. Otherwise the frame is sent
again, whole, with its repeat flag set, as the next frame. The receiver drops
a second copy by its sequence number.

lane0_hold and lane1_hold are asynchronous and may rise at any time. When a
lane's hold is high at a rising edge of line_clk, the lane sends IDLE words
from at most four edges later until the hold has been low again. A frame in
progress is abandoned and the receiver sees it cut short without a valid
check. A hold that is high at a single edge abandons a frame in progress as a
longer one does. After an abandoned frame the lane sends IDLE for at least 221
words from that frame's SYNC word, even if the hold is released earlier, so a
receiver that counts 217 words from the SYNC never takes the resent SYNC as
payload.

When the hold is released, the next frame's SYNC word is launched at most six
edges after the first edge at which the hold is low, or 221 words after the
previous SYNC word, whichever is later, provided that the fill allows it.

A hold may last up to 150 µs. At every set point from 66 to 88 words, a hold
of 150 µs or less discards no group, provided that the previous hold ended at
least 1.0 ms earlier and the line clock is at most 1,000 ppm slower than the
ADC clock, which holds with both clocks within their tolerance (section 2.1).
A slower line clock drains the buffer more slowly after a hold and lengthens
the gap that the second hold needs. The Design Specification, section 3.4,
derives these bounds.

7 Register ring
===============

7.1 Shift protocol
------------------

The ring is a 32-bit shift segment between ring_sdi and ring_sdo, which chips
can chain. ring_sel and ring_sdi are sampled on the rising edge of ring_clk.
While ring_sel is high, each rising edge shifts the segment by one bit,
entering ring_sdi at bit 0. ring_sdo always shows bit 31 of the segment from a
register. A host therefore sees response bit 31 before the first edge and bit
31-i after edge i.

At the first rising edge at which ring_sel is low after an edge at which it was
high, the segment holds a command, which executes. By the second such edge the
segment holds the response. ring_sel must stay low for at least four rising
edges of ring_clk between accesses.

ring_clk may stop only while ring_sel is high, because the transfers, the
snapshots and the BIST sequencer run on it.

7.2 Command and response
------------------------

Table 6 gives the command and response format.

.. table:: Table 6. Command and response

   ======= =========== ========================================== =================================================
   Bits    Field       Command                                    Response
   ======= =========== ========================================== =================================================
   31      flag        1 = write, 0 = read                        1 = the command's check failed and it was ignored
   30:24   address     Register address                           The command's address
   23:8    data        Write data, ignored for a read             Register value, after the write for a write; 0
                                                                  when the check failed
   7:0     check       CRC-8 over bits [31:8]                     CRC-8 over bits [31:8]
   ======= =========== ========================================== =================================================

The CRC-8 uses generator 0x07, a register preset to zero, bits 31 down to 8
in that order, and no final inversion (CRC-8/SMBUS, check value 0xF4 over the
ASCII string 123456789).

7.3 Register map
----------------

Table 7 gives the register map. Unused bits read 0. Writes to read-only or
unmapped addresses are ignored, and unmapped addresses read 0.

.. table:: Table 7. Registers

   ======= ============ ==== ======== ===============================================================================
   Address Name         Type Reset    Content
   ======= ============ ==== ======== ===============================================================================
   0x00    ID           RO   0xD7C1   Chip identity
   0x01    LANE_EN      RW   0x0000   [0] lane 0 enable, [1] lane 1 enable
   0x02    SETPOINT0    RW   0x0042   [6:0] lane 0 set point in words. A write stores the 16-bit value, taken as
                                      unsigned, clamped to 66..88 (0x8000 stores 88).
   0x03    SETPOINT1    RW   0x0042   [6:0] lane 1 set point, clamped alike
   0x04    BIST_CTRL    WO   --       Writing 1 to bit 0 requests a BIST run. Reads 0.
   0x05    BIST_STATUS  RO   0x0000   [0] busy, [1] done, [2] pass, [3] refused, [4] fail engine A lane 0,
                                      [5] fail A lane 1, [6] fail B lane 0, [7] fail B lane 1
   0x06    FLAGS        RC   0x0040   [0] lane 0 overflow, [1] lane 0 hold, [2] lane 0 buffer reset,
                                      [3] lane 1 overflow, [4] lane 1 hold, [5] lane 1 buffer reset,
                                      [6] ring reset. A read returns the flags and clears them. Writes are
                                      ignored.
   0x07    STATUS       RO   --       [0] ADC domain configured, [1] line domain configured,
                                      [2] ADC domain in reset, [3] line domain in reset
   0x10    FRAMES0_LO   RO   0x0000   Frames committed on lane 0, bits [15:0]. A read latches bits [31:16].
   0x11    FRAMES0_HI   RO   0x0000   Bits [31:16] latched by the last read of FRAMES0_LO
   0x12    FRAMES1_LO   RO   0x0000   Frames committed on lane 1, low half, latching
   0x13    FRAMES1_HI   RO   0x0000   High half
   0x14    DISCARDS0_LO RO   0x0000   Groups discarded on lane 0, low half, latching
   0x15    DISCARDS0_HI RO   0x0000   High half
   0x16    DISCARDS1_LO RO   0x0000   Groups discarded on lane 1, low half, latching
   0x17    DISCARDS1_HI RO   0x0000   High half
   ======= ============ ==== ======== ===============================================================================

A flag is set by an event in the data path: a discarded group (overflow), a
rise of the synchronized hold (hold), or the lane buffer emptied by a reset of
either side or by BIST (buffer reset). Both buffers are emptied together, so
both buffer-reset flags are set together. A reset of the ADC or line domain
sets them once that domain has left reset, even if the buffers were already
held empty. A hold that stays high after a FLAGS
read does not set the hold flag again, but a hold that is high when the line
domain leaves reset sets it again. A run sets the buffer-reset flags once, at
its start. The ring reset flag is set by ring_rst_n. Flag events in the 16
ring_clk periods before a ring reset, or during it, may be lost.

FRAMES counts committed frames since the line domain's reset, and DISCARDS
counts discarded groups since the ADC domain's reset. Both are 32 bits and
wrap.

STATUS bit [0] (ADC domain) and bit [1] (line domain) are 0 while that domain
is in reset, and from any write to LANE_EN, SETPOINT0 or SETPOINT1, changed or
not, until that domain holds the register file's configuration. Bits [2] and
[3] are set within three ring_clk periods after the domain's reset pin falls,
and clear within three ring_clk periods after the domain leaves reset.

7.4 Transfers between the ring and the data path
------------------------------------------------

LANE_EN, SETPOINT0 and SETPOINT1 reach the ADC and line domains through
holding registers and a handshake. A new value is held in the destination
within 12 ring_clk periods after the command executes, or within 24 if an
earlier transfer was in flight. STATUS shows the state of each transfer
(section 7.3), and section 5.3 gives the group at which a lane enable acts.

Counters and flags reach the ring as snapshots. A read returns counter values
at most 16 ring_clk periods old, and an event is reflected in FLAGS within 16
ring_clk periods.

8 BIST
======

A write of 1 to BIST_CTRL bit 0 requests a run. The request is accepted only
while both bits of LANE_EN are 0, STATUS bits [0] and [1] are 1, and no run is
in progress. Otherwise it is refused: BIST_STATUS bit [3] is set and nothing
else changes. An accepted request clears bits [1] to [7] and sets busy.

A run empties both lane buffers and holds them empty on both sides. A frame
in progress when a run starts is cut off and followed by IDLE words. Engine A
then runs March C- through port A of lane 0's four SRAMs on adc_clk, then of
lane 1's. Engine B then does the same through port B on line_clk. The engines
never run together. Each step of the march writes or reads all four SRAMs of
the lane at once, with data of all zeros or all ones, and compares every read
bit. At the end the buffers restart empty, busy clears, done sets, pass is set
when no step failed, and bits [7:4] show which engine and lane failed. A fail
bit may already be set while busy, once its march has ended. Each
march is ten operations on each of the 1024 addresses, so a run keeps busy
set for at least 20,480 adc_clk cycles plus 20,480 line_clk cycles, and for at
most 45,000 cycles of each data clock plus 100 ring_clk periods.

Lanes enabled during a run start storing at the first group boundary after the
run ends, with the discontinuity flag.

Each SRAM port is switched between its functional and BIST inputs by its
BIST_EN pin. The macro allows no access, by either memory enable, at the
rising edge before or the rising edge after a change of BIST_EN. An engine
raises BIST_EN at least two cycles before its first access of a lane and
lowers it at least two cycles after its last, so the rule holds in a run. BIST_EN passes through a
register on the engine's data clock, which runs in reset, so when a reset
stops a march the memory enables fall at once and BIST_EN falls at the next
rising edge, with no access at either edge.

9 Test modes
============

With test_mode high, every reset synchronizer is bypassed, so the reset pins
reset their domains directly, and the scan outputs replace the functional
outputs that they share. With scan_en high as well, every flip-flop shifts.
Table 8 gives the eight chains, each in one clock domain.

.. table:: Table 8. Scan chains

   ====== ========== ============== ===============
   Chain  Clock      Scan-in        Scan-out
   ====== ========== ============== ===============
   0 to 5 adc_clk    adc_data[0:5]  lane0_data[0:5]
   6      line_clk   lane0_hold     lane1_data[0]
   7      ring_clk   ring_sdi       ring_sdo
   ====== ========== ============== ===============

In operation, test_mode and scan_en are low.

10 Requests that meet
=====================

Table 9 gives the outcome wherever two requests can meet on one register or
resource.

.. table:: Table 9. Colliding requests

   ================================================= ===========================================================
   Case                                              Outcome
   ================================================= ===========================================================
   Ring write to LANE_EN or a set point while a      The destination receives the latest value once the
   transfer is in flight                             current transfer completes.
   Counter read while the counter increments         Low and high halves come from one snapshot; no tearing.
   Flag event in the ring cycle of a FLAGS read      The event is kept and returned by the next read.
   BIST request while a run is in progress           Refused; the run goes on unchanged.
   BIST request while a lane is enabled              Refused; traffic goes on unchanged.
   LANE_EN written to 1 during a BIST run            The register takes the value; the lane starts at the first
                                                     group boundary after the run.
   Set point written outside 66..88                  Stored clamped; the readback shows the clamped value.
   Hold while the line domain is in reset            No frame is sent during the reset. After it, frames wait
                                                     for the synchronized hold to be low.
   Reset of a data-path domain during a transfer     The transfer is repeated after that domain leaves reset.
   Command with a wrong check                        Ignored; response bit 31 set.
   Reset of a data-path domain during a BIST run     The engine of that domain stops at once. Its memory
                                                     enables fall with the reset, and BIST_EN falls at the
                                                     next rising edge of the domain's clock (section 8). The
                                                     march that it stops is reported failed. Busy clears and
                                                     done sets, as at the end of a run. The run's pass and
                                                     fail bits are not valid, and the run must be requested
                                                     again. The SRAMs under test are left with undefined
                                                     contents, which no later read uses before a write.
   Ring reset during a BIST run                      Both engines stop as for a reset of their own domains.
                                                     The lane buffers are released and BIST_STATUS reads 0.
                                                     A new request runs in full.
   Hold that rises as a frame ends                   The frame is sent again unless the hold was seen after the
                                                     commit (section 6.4).
   ================================================= ===========================================================
