.. ============================================================================
.. units.rst  Trieste-DRTX unit boundaries and signals
.. ============================================================================

=======================
Trieste-DRTX Unit Split
=======================

The RTL is split into the units below, one module per file in rtl/. The
signals between units are fixed here so that units can be written and tested
apart. All ports are active high unless the name ends in _n. Every register
that crosses a clock domain goes through the synchronizer wrapper.

1 Hierarchy
===========

Table 1 gives the modules.

.. table:: Table 1. Modules

   ====================== =========== ========================================================
   Module                 Clock       Function
   ====================== =========== ========================================================
   drtx_chip              all         Top: pads and drtx_core
   drtx_pad_in            --          Input pad wrapper (sg13g2_IOPadIn)
   drtx_pad_out           --          Output pad wrapper (sg13g2_IOPadOut30mA)
   drtx_core              all         Core: units below, test-mode output muxes
   drtx_reset_sync        each        Reset synchronizer with test_mode bypass
   drtx_sync              each        Two-flop synchronizer (stage1, stage2)
   drtx_clock_gate        each        Clock gate wrapper (sg13g2_slgcp_1, scan_en on GATE test)
   drtx_adc_capture       adc_clk     Input registers at the pads
   drtx_decimator         adc_clk     Mixer and half-band filter, parameter TAPS
   drtx_compressor        adc_clk     Block floating point
   drtx_packer            adc_clk     Lane split, nibble packing, tag words, discard counters
   drtx_lane              both        One lane: buffer, frame builder, hold synchronizer
   drtx_lane_buffer       both        Four SRAMs, pointers, Gray crossing, flush handshake
   drtx_sram              both        SRAM wrapper (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   drtx_frame_builder     line_clk    Frame sequencing, commit, resend, output register
   drtx_crc32             line_clk    CRC-32 over 10 bits per cycle
   drtx_ring              ring_clk    Shift segment, CRC-8 check, command execution
   drtx_regfile           ring_clk    Registers, flags, counter shadows
   drtx_cfg_transfer      ring, dest  Holding register and toggle handshake to one domain
   drtx_status_transfer   src, ring   Snapshot of counters and events from one domain
   drtx_bist_control      ring_clk    BIST sequencer, start check, results
   drtx_bist_engine       adc or line March C- engine for one port of four SRAMs
   ====================== =========== ========================================================

2 Data path (adc_clk)
=====================

Table 2 gives the signals from capture to the lanes. Every module takes its
domain's synchronized reset as an asynchronous, active-low ``rst_n`` from
drtx_reset_sync.

.. table:: Table 2. Data path signals

   ============================ ========================= ===================================================
   Signal                       From -> to                Meaning
   ============================ ========================= ===================================================
   capture_word[23:0]           capture -> decimator      Word p, one per cycle after reset
   capture_valid                capture -> decimator      High from word 0 on
   dec_i[15:0], dec_q[15:0]     decimator -> compressor   I(m), Q(m)
   dec_valid                    decimator -> compressor   High for every m >= 0
   dec_first                    decimator -> compressor   High with m = 0 modulo 16 (first of a block)
   cmp_exp_valid, cmp_exp[3:0]  compressor -> packer      Exponent of block b
   cmp_mant_valid               compressor -> packer      One mantissa pair per cycle
   cmp_mant_i[7:0], _q[7:0]     compressor -> packer      Mantissas of sample s of block b, s = 0..15 in order
   cmp_block_index[3:0]         compressor -> packer      b modulo 16, with exp and mantissas
   lane_wr_en[1:0]              packer -> lane            Write one word
   lane_wr_data[2][31:0]        packer -> lane            Tag word first, then 65 payload words
   lane_room_ok[1:0]            lane -> packer            Room for 66 words, registered
   lane_wr_flush[1:0]           lane -> packer            Write side held empty; store nothing
   discard_count[2][31:0]       packer -> status          DISCARDS counters
   overflow_event[1:0]          packer -> status          One-cycle pulse per discarded group
   cfg_lane_en_adc[1:0]         cfg transfer -> packer    Lane enables held in the ADC domain
   cfg_valid_adc                cfg transfer -> packer    Configuration received since reset
   ============================ ========================= ===================================================

The packer starts group n when block 16n arrives. It decides each lane's group
once, at that point: store (enabled, configured, not flushed, room_ok),
discard (enabled, configured, not flushed, no room) or skip. A stored group
writes its tag word first and its 65 payload words as they fill.

3 Lanes
=======

Table 3 gives a lane's signals apart from those above. Line-domain signals are
on line_clk, reset by the line domain's synchronized ``line_rst_n``.

.. table:: Table 3. Lane signals

   ============================ ========================= ===================================================
   Signal                       From -> to                Meaning
   ============================ ========================= ===================================================
   hold_pin                     pad -> lane               Raw lane hold; synchronized inside the lane
   lane_word[9:0]               lane -> core              Registered line word
   cfg_lane_en_line             cfg transfer -> lane      This lane's enable in the line domain
   cfg_setpoint_line[6:0]       cfg transfer -> lane      This lane's set point, 66..88
   cfg_valid_line               cfg transfer -> lane      Configuration received since reset
   frames_count[31:0]           lane -> status            FRAMES counter
   hold_event                   lane -> status            Pulse on each rise of the synchronized hold
   bist_flush_adc               BIST -> lane              Hold the write side empty (ADC domain)
   bist_flush_line              BIST -> lane              Hold the read side empty (line domain)
   ============================ ========================= ===================================================

The lane buffer gives each BIST engine a port of its own, in the engine's
domain: enable, memory enable, write enable, read enable, a 10-bit address and
32-bit data in, shared by the four SRAMs of the lane, and the four SRAMs'
128-bit read data back. Port A's read data comes straight from A_DOUT. Port
B's comes from the capture registers that also serve functional reads.

4 Ring and transfers (ring_clk)
===============================

The ring domain holds the register file. drtx_cfg_transfer copies a 16-bit
configuration word {LANE_EN[1:0], SETPOINT0[6:0], SETPOINT1[6:0]} into one
destination. There is one instance for the ADC domain and one for the line
domain. Each watches its destination's reset state through a synchronizer and
resends after that domain leaves reset. drtx_status_transfer takes a snapshot
of one domain's counters and event bits in a loop and hands it to the ring.

Each data domain has two more reset synchronizers for its ends of the
ring's handshakes. One releases ring_rst_n into the domain and resets the
BIST engine's handshake registers and the status transfer's request
synchronizer, acknowledge and snapshot. The other releases the domain's
reset pin ANDed with ring_rst_n and resets the engine's march. Each data
domain raises a reset event that its status transfer carries to both
buffer-reset flags, and the ring sets them itself at the start of a BIST
run. In releases 1.0 to 2.0.1 the lane sent a buffer_reset_event pulse to
the line status transfer when the line side started a flush.

The BIST controller requests runs from the engines with toggles and reads a
done toggle and a fail bit back. It also drives bist_flush through a
synchronizer into each domain.
