.. ============================================================================
.. integration.rst  Trieste-DRTX board and system integration
.. ============================================================================

==============================
Trieste-DRTX Integration Notes
==============================

Trieste-DRTX is delivered as a complete die with its pad ring, seal ring and
fill. This document gives what the board, the optical module, the receiver
and the test floor must provide. Pin functions, formats and registers are in
the Trieste-DRTX Interface Specification.

1 Supplies
==========

The core runs from 1.2 V (1.08 V to 1.32 V) on five VDD and five VSS pads,
two of each on the north and south edges and one of each on the east edge.
The I/O ring runs from 3.3 V on four IOVDD and four IOVSS pads, one of each
per edge. Every core supply pad must be bonded, because the static drop
budget assumes current from all ten. The design draws about 132 mW at the
typical corner under the power-virus stimulus, of which about 77 mW is in the
output pads at a 5 pF board load.

2 Clocks and resets
===================

Table 1 gives the clock sources that the board must provide.

.. table:: Table 1. Clock sources

   ========== ================================= ===========================================
   Clock      Source                            Requirement
   ========== ================================= ===========================================
   adc_clk    The ADC's forwarded clock         100 MHz at most, data valid 4.0 ns after
                                                the rising edge at the pin, hold 0 ns
   line_clk   The serializer's reference        100 MHz at most, within 1,000 ppm of
                                                adc_clk for the stated hold budget
   ring_clk   The board controller              25 MHz at most, running while ring_sel is
                                                low
   ========== ================================= ===========================================

The three resets may be asserted at any time and in any order. Each must stay
low for at least four ring_clk periods with every clock running. After power
up, assert all three together. The chip then holds both lanes disabled with
the set points at 66 words, and sends IDLE words.

3 Lanes and the optical module
==============================

Each lane presents a 10-bit word on the rising edge of its forwarded clock
(lane0_clk, lane1_clk), which the serializer uses to capture it. The outputs
are 30 mA pads rated for a 5 pF load. The serializer's setup requirement may
be up to 4.5 ns and its hold 0 ns.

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
domains run on the new value. To run BIST, disable both lanes, wait for
STATUS bits [0] and [1], write BIST_CTRL and poll BIST_STATUS; a run takes
about 0.42 ms with both data clocks at 100 MHz.

6 Test
======

test_mode and scan_en must be tied low on the application board. On a tester,
test_mode high bypasses the reset synchronizers and routes the eight scan
outputs to their pins, and scan_en high shifts every chain at up to 20 MHz.
The chains, their pins and their lengths are given in the interface
specification and in the scan report of the placed design.

7 Hand-off views
================

``make views`` writes the GDS with seal ring and fill, the LEF abstract,
Liberty timing views for the slow, typical and fast corners, the netlist, the
SPEF of the final layout and the SDC, all under the build folder. The pin
list is the port table of the interface specification, with each pad's
position in the DEF of the final layout.
