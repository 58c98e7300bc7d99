.. ============================================================================
.. design_review.rst  Review findings and their coverage
.. ============================================================================

===========================
Trieste-DRTX Design Review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases R1 to R4. Table 1 lists every finding with the failing case, its
severity, the change made and the test or run that covers it. A test named
``+test=NAME`` is a run of the top-level testbench. Sign-off items are named
as the sign-off command reports them.

.. table:: Table 1. Review findings

   ==== ========================================================= ========= ================================================== ==========================================
   No.  Failing case                                              Severity  Fix or reason                                      Test or run
   ==== ========================================================= ========= ================================================== ==========================================
   1    One start ran both BIST engines on the same SRAMs, so     serious   Engines run one after the other, one lane at a     ``+test=bist`` (10.000 and 10.001 ns);
        port A wrote an address two cycles before port B read             time; start only with both lanes disabled;         a stuck bit on port A of lane 1 and a
        it and good silicon failed March C-                                quiet cycles around BIST_EN                        write fault on port B of lane 0; SRAM
                                                                                                                              wrapper assertion
   2    A 3 µs hold lead made the buffer absorb 153 µs, and a     serious   A hold acts at once; the frame in progress is      ``+test=hold`` at set point 88
        set point of 160 lost a group                                      abandoned and resent; set point 66 to 88, derived
                                                                           in the Design Specification, section 3.4
   3    A line reset alone restarted the write side in mid-group, serious   After a reset of either side the packer stores     ``+test=reset``, ``+test=reset_min``
        so every later frame was shifted and still passed its CRC          nothing until the next group boundary, and that
                                                                           group carries the discontinuity flag
   4    After a data-path reset the configuration depended on the serious   The ring sees each data domain's reset and sends   ``+test=reset``, ``+test=reset_min``
        parity of earlier writes                                           every configuration register again; lanes stay
                                                                           idle until that transfer completes
   5    The virus could not reach every-cycle SRAM access, so the serious   No access without function is added; 2.0 mW per    Sign-off power and ir with the locked
        drop would be signed off about 16 mW low                           macro is added to the virus power in the locked    macro power; ``+test=virus`` prints its
                                                                           limits                                             SRAM access rates
   6    Lane data missed the serializer's 0 ns hold at 5 pF and   serious   30 mA output pads listed as macro pins with the    Sign-off output hold and setup on lane
        the pads' Liberty limits                                           board-load reason; output registers fixed at the   data in func at slow and fast; electrical
                                                                           pads; hold repair adds delay on the data
   7    The ADC budget was computed against the mean clock        not a     The limits time every pad against the clock at     Sign-off setup and hold on adc_data in
        arrival instead of the clock pin                          fault     its pin, as the plan did                           func at slow and fast
   8    The throughput figure depended on where its window fell   minor     Each lane counts the frames whose SYNC falls in a  ``+test=workload`` (FIGURE payload_mbps)
                                                                           window of 40 group periods opened half a period
                                                                           before a frame start
   9    At-speed BIST on every macro drew four times the virus's  minor     One engine and one lane at a time                  Not yet run: a bist-mode power and drop
        SRAM power                                                                                                            run
   10   Utilization was defined two ways                          minor     Starting utilization excludes the keep-out; the    CI floorplan check
                                                                           sign-off figure reads lower
   11   A discard on one lane misaligned the lanes' sequence      serious   The sequence number counts group periods for both  ``+test=hold`` (hold on lane 1 alone)
        numbers                                                            lanes and advances for a discarded group
   12   A flag event between a read and its clear was lost, and   serious   Flags are events held in the ring domain until     ``+test=registers`` (event swept across a
        a counter read as two halves could tear                            read; a low-half read latches the high half        FLAGS read); a read across a carry of
                                                                                                                              the low half needs 65,536 events and is
                                                                                                                              not run
   13   A BIST start during traffic sent March data in frames     serious   A start is refused while a lane is enabled; the    ``+test=bist``
        with a valid CRC                                                   buffers restart empty after a run
   14   The hold budget had under 1 µs of margin at a set point   minor     Set point range 66 to 88; release latency and the  ``+test=hold`` (second hold after the
        of 96                                                              1.0 ms gap between holds are stated                stated gap)
   15   Data format, decimator guard bits, I delay, SRAM pin ties minor     Stated in the Interface Specification and the      ``+test=golden``, ``+test=workload``;
        and hold, ring_clk during ring_sel low were unstated               RTL; 16-bit outputs need no saturation (largest    sign-off hold into the SRAMs;
                                                                           abs(Q) below 21,900)                               ``+test=registers``
   R1   A frame ending as a hold began was committed although the serious   A frame is committed four cycles after its last    ``+test=hold`` (hold in the last words
        receiver never got its CRC                                         word only if the hold stayed low; otherwise it is  of a frame)
                                                                           resent with the repeat flag
   R2   The committed pointer jumped 66 words, so its Gray code   serious   The read side crosses a Gray count of committed    Murphi model lane_frames and its
        changed four bits and a partial sample discarded a group           groups; the write side keeps its own copy of the   DIRECT_POINTER variant
                                                                           committed pointer
   R3   After BIST a lane sent overwritten buffer contents with a serious   A run holds both buffers empty on both sides and   ``+test=bist``
        valid CRC                                                          they restart as after a reset
   R4   After a short hold the resent SYNC fell inside the        serious   IDLE for at least 221 words after an abandoned     ``+test=hold_short``
        receiver's count of the abandoned frame                            frame's SYNC
   ==== ========================================================= ========= ================================================== ==========================================
