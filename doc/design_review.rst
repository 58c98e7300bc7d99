.. ============================================================================
.. design_review.rst  Review findings and their coverage
.. ============================================================================

===========================
Trieste-DRTX Design Review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan added
cases R1 to R4, and finding T1 came from a directed run. The release 1.1 ECO
that fixes T1 was worked through in the same way, which added E1 and E2,
and the review of release 1.1 added P1 to P3, with P4 from the power
recovery plan of release 1.2. The review of release 1.2 added P5 and P6,
the review of the plan for release 2.0 added D1 to D4, a review of its
Design Specification section added the G findings, a reading of the
release 2.0 hand-off added Q1 to Q3, and runs at the chip's ports of release
2.0.1 with a reading of its status crossing added H1 to H3.
Table 1 lists every finding with the failing case, its
severity, the change made and the test or run that covers it. A test named
``+test=NAME`` is a run of the top-level testbench. Sign-off items are named
as the sign-off command reports them.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - 1
     - One start ran both BIST engines on the same SRAMs, so port A wrote an address two cycles before port B read it and good silicon failed March C-
     - serious
     - Engines run one after the other, one lane at a time; start only with both lanes disabled; quiet cycles around BIST_EN
     - ``+test=bist`` (10.000 and 10.001 ns); a stuck bit on port A of lane 1, a write fault on port B of lane 0 and a coupling fault on port B of lane 1 that only the March C- element order finds; SRAM wrapper assertion
   * - 2
     - A 3 µs hold lead made the buffer absorb 153 µs, and a set point of 160 lost a group
     - serious
     - A hold acts at once; the frame in progress is abandoned and resent; set point 66 to 88, derived in the Design Specification, section 3.4
     - ``+test=hold`` at set point 88; directed ``+test=hold_phase`` runs with 150 µs holds in every part of a frame (SYNC, header, payload, check words, commit wait, IDLE) and at group boundaries, at set points 88 and 66
   * - 3
     - A line reset alone restarted the write side in mid-group, so every later frame was shifted and still passed its CRC
     - serious
     - After a reset of either side the packer stores nothing until the next group boundary, and that group carries the discontinuity flag
     - ``+test=reset``, ``+test=reset_min``
   * - 4
     - After a data-path reset the configuration depended on the parity of earlier writes
     - serious
     - The ring sees each data domain's reset and sends every configuration register again; lanes stay idle until that transfer completes
     - ``+test=reset``, ``+test=reset_min``
   * - 5
     - The virus could not reach every-cycle SRAM access, so the drop would be signed off about 16 mW low
     - serious
     - No access without function is added; 2.0 mW per macro is added to the virus power in the locked limits
     - Sign-off power and ir with the locked macro power; ``+test=virus`` prints its SRAM access rates
   * - 6
     - Lane data missed the serializer's 0 ns hold at 5 pF and the pads' Liberty limits
     - serious
     - 30 mA output pads listed as macro pins with the board-load reason; output registers fixed at the pads; hold repair adds delay on the data
     - Sign-off output hold and setup on lane data in func at slow and fast; electrical
   * - 7
     - The ADC budget was computed against the mean clock arrival instead of the clock pin
     - not a fault
     - The limits time every pad against the clock at its pin, as the plan did
     - Sign-off setup and hold on adc_data in func at slow and fast
   * - 8
     - The throughput figure depended on where its window fell
     - minor
     - Each lane counts the frames whose SYNC falls in a window of 40 group periods opened half a period before a frame start
     - ``+test=workload`` (FIGURE payload_mbps)
   * - 9
     - At-speed BIST on every macro drew four times the virus's SRAM power
     - minor
     - One engine and one lane at a time
     - Sign-off power and ir in bist mode over ``+test=bist``'s window inside engine A's march of lane 0 (``make bist-power``)
   * - 10
     - Utilization was defined two ways
     - minor
     - Starting utilization excludes the keep-out; the sign-off figure reads lower
     - CI floorplan check
   * - 11
     - A discard on one lane misaligned the lanes' sequence numbers
     - serious
     - The sequence number counts group periods for both lanes and advances for a discarded group
     - ``+test=hold_short``; directed ``+test=hold_phase`` with 150 µs holds one to four edges before a SYNC and at the SYNC (hold on lane 1 alone)
   * - 12
     - A flag event between a read and its clear was lost, and a counter read as two halves could tear
     - serious
     - Flags are events held in the ring domain until read; a low-half read latches the high half
     - ``+test=registers`` (event swept across a FLAGS read); counter testbench (``make counter-tb``) with a read at every ring edge across the carry from 0x0000FFFF to 0x00010000 at 72 offsets and 8 sub-cycle phases, and across the 32-bit wrap; register file testbench (``make regfile-tb``), in which each counter keeps its latched high half through idle edges, a write, failed commands and other reads after a carry, and a carry around a low-half read gives no torn pair; ``make regfile-mutants`` (read_now stuck at 1 in each latch condition, all four caught)
   * - 13
     - A BIST start during traffic sent March data in frames with a valid CRC
     - serious
     - A start is refused while a lane is enabled; the buffers restart empty after a run
     - ``+test=bist``; ``+test=bist_reset`` (no frame while the lanes stay disabled through a run that a data-path reset disturbs and through its repeat)
   * - 14
     - The hold budget had under 1 µs of margin at a set point of 96
     - minor
     - Set point range 66 to 88; release latency, the 1.0 ms gap between holds and the clock tolerance of ±500 ppm are stated
     - ``+test=hold`` (second hold after the stated gap); directed ``+test=hold_phase`` with two holds at frame word 218 at the 1.0 ms gap, with the clocks 1,000 ppm apart and at the derived limit of 3,825 ppm
   * - 15
     - Data format, decimator guard bits, I delay, SRAM pin ties and hold, ring_clk during ring_sel low were unstated
     - minor
     - Stated in the Interface Specification and the RTL; 16-bit outputs need no saturation (largest abs(Q) below 21,900)
     - ``+test=golden``, ``+test=workload``; sign-off hold into the SRAMs; ``+test=registers``
   * - R1
     - A frame ending as a hold began was committed although the receiver never got its CRC
     - serious
     - A frame is committed four cycles after its last word only if the hold stayed low; otherwise it is resent with the repeat flag
     - ``+test=hold`` and ``+test=hold_short`` (hold in the last words of a frame); directed ``+test=hold_phase`` with 150 µs holds at words 212 to 221
   * - R2
     - The committed pointer jumped 66 words, so its Gray code changed four bits and a partial sample discarded a group
     - serious
     - The read side crosses a Gray count of committed groups; the write side keeps its own copy of the committed pointer
     - Murphi model lane_frames and its DIRECT_POINTER variant; ``+test=hold_short`` (commits just before group starts)
   * - R3
     - After BIST a lane sent overwritten buffer contents with a valid CRC
     - serious
     - A run holds both buffers empty on both sides and they restart as after a reset
     - ``+test=bist``; ``+test=bist_reset`` (traffic after a run disturbed by an ADC or a line reset and then repeated)
   * - R4
     - After a short hold the resent SYNC fell inside the receiver's count of the abandoned frame
     - serious
     - IDLE for at least 221 words after an abandoned frame's SYNC
     - ``+test=hold_short``
   * - T1
     - Found by a directed run: a reset of a data-path domain during a march drops BIST_EN in the cycle after an access, which the macro's rule of quiet cycles forbids
     - minor
     - Release 1.1, by ECO: BIST_EN passes through a register on the engine's free clock, so a reset clears the memory enables at once and BIST_EN one edge later (Interface Specification, section 8 and Table 9). The reset's minimum length is unchanged. The wrapper's assertion now holds in reset, and the SRAM model checks the rule at every macro's pins
     - ``+test=bist_reset +reset_side=adc`` and ``+reset_side=line``: both fail on the release 1.0 RTL and pass on release 1.1 (run eco 01)
   * - E1
     - The ECO's trail register has no reset. With a random or all-ones start state the first edge after power-up saw BIST_EN change one edge after an access, in a gate-level run of the sign-off command
     - minor
     - No change: the state before the first reset is not defined, and a reset clears every memory enable before the register's next edge. The SRAM model compares edges only after time zero (run eco 02)
     - Sign-off gatesim on the synthesized and final netlists, starts seed 1, seed 3 and all ones
   * - E2
     - The four trail registers join no scan chain, so no scan pattern can load or observe them
     - minor
     - No change: the chains keep their release 1.0 lengths and pins. Their function is covered by BIST reset runs
     - ``make LAYOUT=eco scan-sim`` (eight chains on the ECO netlist); ``+test=bist_reset`` with ``+strike_cycles`` 8586, 8611 and 4818
   * - P1
     - Release 1.1's plan bounded the rerouted nets at 20, sign-off counted 22, and the bound was raised to 22 after the run with the 22nd net unnamed
     - minor
     - The frozen check names no net, and its own start and final layouts differ in 21 (14 new, 6 with changed pins, net3105 rerouted by the router). The 22nd stays unnamed. From release 1.2 the ECO script counts the nets whose shapes changed and the plan is fixed from that count before the sign-off run
     - Run eco 03, section 4 (a rerun of the frozen check on the rebuilt release 1.1); run power 03 (3,158 by the script's count, 3,159 by sign-off)
   * - P2
     - The Design Specification put the SRAM read capture registers at the macros' pins with nothing else in the read path. In release 1.1 they lie between the quads, 440 to 1,590 µm away, and every one of the 256 B_DOUT nets carries a repair buffer or inverter pair that adds 0.22 to 0.49 ns
     - minor
     - No change to the released layouts, whose worst read path meets setup. Sections 7 and 9 of the Design Specification state what was built. The next full layout places each macro's capture registers and capture gate in a region in front of its pins, which an estimate puts at about 0.55 ns more read slack
     - ``make LAYOUT=eco sram-read-paths`` (256 of 256 nets buffered, worst slack 0.880 ns at lane 0 slot 3 bit 16)
   * - P3
     - line_clk reaches B_CLK of lane 0 slot 3 through ten buffers of three cascaded trees, with sg13g2_buf_16 on fanouts of two to four
     - minor
     - The ten buffers draw 0.18 mW and the 38 buf_16 on fanouts of one to four 0.84 mW, of a 6.5 mW clock network and 37.6 mW of core logic. Release 1.2 sizes them down in place rather than removing stages, which would move the read clock
     - Run power 01, section 4; run power 03
   * - P4
     - The power recovery plan's levers sum to about 2.2 mW against the 3.8 mW that the 33.8 mW goal needs, because registers, already at the library's smallest size, draw 25.6 mW
     - major
     - Release 1.2 takes the best of three attempts (35.61 mW) and keeps every timing target. The goal stays open in the pending list. Clock gating in the decimator is the change for a new layout
     - Runs power 02 to 04 (36.13, 35.61 and 34.41 mW, the last with every cell at its smallest and every timing target broken); sign-off 05
   * - P5
     - Release 1.2 spent margin for its 2.0 mW: worst setup from +0.880 to +0.624 ns, hold at fast from +0.076 to +0.064 ns, skew up to 0.447 ns. Its 1,061 resized data cells save under 0.05 mW, and 713 of them drive nets that the virus never toggles, yet they add to the 3,159 rerouted nets
     - minor
     - Release 2.0 sizes the clock tree for its load when the tree is built, and sizes no data cell for power. Its goals hold setup at 1.0 ns and hold at release 1.1's 0.076 ns
     - Sign-off of release 2.0 (setup, hold and clock figures); ``make LAYOUT=drtx2 power-breakdown``
   * - P6
     - The Design Specification, section 12.4, and the README named clock gating in the decimator as the change that would reach the power goal. The filter takes two samples on every cycle, so its registers load on every cycle and a gate in front of them would stay open
     - minor
     - The register census shows that none of the decimator's 2,276 registers has an enable and half of their bits change on each cycle, and that gating elsewhere is worth at most about 2.2 mW. Section 12.4 and the README now name the register count of the decimator's tree, and section 13 takes it
     - Run power 06 (``make LAYOUT=eco register-census``)
   * - D1
     - A capture gate treated as a plain sink of the line_clk tree: driving its 32 registers directly gives about 0.9 ns of clock slew at the slow corner, and balancing only its input leaves the bank about 0.55 ns late. The lane taps are worse (1.50 ns from tap input to B_CLK)
     - major
     - The tree builder builds one tree for each pad through every gate and balances the gated branches against the rest. Only the forwarded lane clock taps are kept, as leaves with the output registers behind them. Skew and slew are measured at register and macro clock pins
     - ``make LAYOUT=drtx2 check-clock-tree`` at every mode and corner; the sign-off command's clocks check
   * - D2
     - Removing a register bank books the clock and data power saved but none of the extra switching through up to ten adder levels under full-scale noise, so the goal can pass while real power rises
     - medium
     - The glitch power of the decimator was estimated at every candidate depth from zero-delay and SDF-annotated runs. At K = 10 it is 5.28 mW against 1.91 mW at K = 3, and the net saving, 3.81 mW, is within 0.12 mW of the best (K = 7). The plan and the README state the part that sign-off does not count
     - Run power 07 (``make glitch-estimate``)
   * - D3
     - One adder level is about 1.1 ns at the slow corner, so the largest K with 1.0 ns at placement can fall to 0.7 to 0.9 ns after extraction
     - medium
     - K is the largest value that keeps at least 1.4 ns at placement and 1.0 ns on the routed and extracted layout. K = 10 keeps 2.58 ns at placement
     - Run place 02 (``make LAYOUT=drtx2 stage-slack``); ``make LAYOUT=drtx2 final-slack`` and the sign-off run of release 2.0
   * - D4
     - About 400 fewer registers in the frozen outline lower the starting utilization and the synthesized count
     - low
     - Release 2.0 keeps release 1.1's core and states its own figures, 50.99% and 17,328 standard cells, with no cell added to restore them
     - The floorplan check on release 2.0 with the frozen die (``--die 2769x3175``); the README's targets table
   * - G1
     - With the capture gate balanced into the line_clk tree, the capture registers lose the gate delay by which release 1.1 clocked them after B_CLK, and a 0.3 ns skew bound could take the read path under 1.0 ns
     - major
     - B_CLK and the capture gate are pins of one balanced tree, and the registers stand about 50 µm from their pins with no buffer, which gains more than the gate delay. The read slack is measured for every bit
     - ``make LAYOUT=drtx2 sram-read-paths`` (worst read slack 1.425 ns, extracted, slow corner); sign-off of release 2.0
   * - G2
     - Each BIST port A compare register takes a function of two A_DOUT bits, so two gate levels and the wire must fit in about 1.5 ns after the macro's clock to output, with 1.0 ns of it as the goal
     - major
     - The compare cells are placed in line with their two pins, in the row beyond the register, and the path carries no buffer. It is the least slack of the chip, and meets the goal with 0.13 ns to spare. Registering the 32 bits first would change the engine's read latency, which the plan does not need
     - Sign-off of release 2.0, bist and func at the slow corner (worst setup path)
   * - G3
     - The plan put one adder level at 1.1 ns, which ten levels in one 10 ns stage contradict, and the slack rule uses ideal clocks, so the 0.4 ns between the bounds must cover the tree's skew too
     - major
     - Section 13.3 states the level cost that the runs show (0.3 to 0.8 ns), names K = 7 as the fallback, and holds the bound on the routed and extracted layout with the built tree
     - Run place 02; ``make LAYOUT=drtx2 final-slack`` (decimator on the routed layout)
   * - G4
     - The lane output registers hang two buffers below a leaf, so they could widen the line_clk skew past 0.6 ns, and the plan called the serializer hold met "as in section 9", where it is met by hold repair
     - major
     - The structure is release 1.0's, which met skew and the port hold. The clock tree check measures skew over every line_clk register, the output registers included, and sign-off times the lane ports with the board's 5 pF. Section 13.5 now says that hold repair adds the delay
     - ``make LAYOUT=drtx2 check-clock-tree`` (line_clk skew at every corner and mode); sign-off port timing
   * - G5
     - The tree's slew aim of 0.15 ns equals the sign-off limit, with no room for routing
     - note
     - The sign-off limit is 150 ps at the typical corner, and the aim is at the slow corner, where slews are about half again as long, so the routed tree has about a third in hand. Section 13.5 states the corner
     - Sign-off clocks check (clock pin slew at the typical corner)
   * - G6
     - A hold point keyed to a fixed group phase would move by the three cycles of latency that release 2.0 removes, and miss the frame word it aims at
     - note
     - The testbench predicts each frame start from the SYNC words seen at the lane pins and fails a hold that is first seen at another word than the one asked for, so the points follow the latency. The g points bracket the group boundary by 32 cycles, far more than three
     - ``make LAYOUT=drtx2 directed`` (8 of 8 hold runs pass on release 2.0's RTL)
   * - G7
     - The plan priced a register bit at 7.12, 7.25 and 7.81 µW in different tables, and left out that the capture registers' outputs now carry the long nets to the read selects
     - minor
     - Each table now says what its price holds: 7.12 µW for the changed bits' own power, 1.32 µW for a sink's share of the clock tree, and 7.81 µW as internal and leakage power plus that share in the glitch estimate. The long read-select nets are measured in the breakdown of release 2.0
     - ``make LAYOUT=drtx2 power-breakdown`` against Table 19
   * - G8
     - The plan gave no row budget for the pin channel, which the two regions and the write-side logic share
     - minor
     - Section 13.4 gives it: 13 rows between the halos, six in the regions and seven for the rest, across the quad's width
     - The placement and routing checks of release 2.0's sign-off; routed without overflow
   * - G9
     - If scan conversion wired a reset into the BIST_EN trail registers, finding T1 would return
     - note
     - Synthesis makes them flops with no asynchronous reset, now on scan chains, and the sign-off bench repeats release 1.1's reset runs during BIST, at the strike cycles 8586, 8611 and 4818
     - Sign-off bench of release 2.0 (the further runs); ``make LAYOUT=drtx2 scan-sim``
   * - G10
     - The starting utilization of 50.99% meets the planned 52% only within the floorplan check's band of 50 to 54%
     - note
     - The band is the tolerance of the floorplan check, which the requirements' 52% starting utilization sets as the plan. D4 gives the reason for the lower figure
     - The floorplan check on release 2.0
   * - Q1
     - The clock scripts of both implementations called an option of the router's own that OpenROAD's clock tree configuration does not have, and run records quoted the equivalence tool's verdict, the router's global route message and the simulator's assertion lines. The requirements keep every command, option and message of the four tools in the tools folder, and the layout scripts to OpenROAD's commands and variables
     - medium
     - The option stands in a hook of the tools folder, as a procedure that the clock scripts source through a make variable of its make include; the quoted lines moved to the tools folder's log excerpts, which the records cite. A search of the repository outside the tools folder for the router's own commands and variables (from its guide), for every option that the layout and timing scripts give an OpenROAD command (against OpenROAD's own help) and for the four tools' names, message codes and typical options found nothing else of the four tools. One option, ``report_checks -corner`` in the unit slack script, is missing from OpenROAD's help, but OpenROAD's own report_checks takes it, so it stays. Release 2.0.1 changes no layout
     - Sign-off 07: the final DEFs of releases 1.0, 1.1, 1.2 and 2.0 equal sign-off 06's byte for byte
   * - Q2
     - The comment above release 1.2's row in the pending list still named clock gating as the logic change that would reach 33.8 mW
     - low
     - The comment now gives the register census (the decimator's registers load on every cycle) and release 2.0's register cut, which met the aim. The row stays, as release 1.2 stays as released
     - Sign-off 07 (``drtx_power`` OPEN on that row alone)
   * - Q3
     - Core power without glitch power was the only power figure of the current release; its glitch share was an estimate of the decimator alone, unplaced
     - medium
     - ``make glitch-chip`` runs the virus test on the routed netlist without delays and with the typical-corner SDF of the sign-off extraction, and prices each count at the typical corner. Release 2.0 draws 32.84 mW of core logic power with glitches (5.27 mW of glitch power, 3.97 mW of it in the decimator), release 1.1 41.24 mW (3.65 mW). The goal stays measured as sign-off measures it
     - Run power 09 (the run without delays reproduces sign-off's core logic power within 0.11%)
   * - H1
     - A ring reset during a BIST run cleared the ring's ends of the start and done toggles while each engine kept its end and its march. The next run could end after 276 to 333 µs, fail on good SRAMs or set no buffer-reset flag, and lanes enabled meanwhile stayed flushed and lost groups without a DISCARDS count until the old march ended
     - serious
     - The ring reset, released through a synchronizer in each data domain, resets the data-domain ends of the BIST and status handshakes, and stops the march as a reset of the engine's domain does (Design Specification, section 14.1)
     - ``+test=bist_ring_reset`` (reset at 20 to 390 µs, then a full run with flags at its start) and ``+test=bist_ring_lanes`` (lanes enabled after the reset) in ``make LAYOUT=drtx2 reset-handshake-runs``, which must fail on release 2.0.1 and pass on release 2.1, and in the sign-off bench
   * - H2
     - An ADC reset during a BIST run set no buffer-reset flag, because the line side raised the flag only on a rise of its flush, which the run already held high
     - medium
     - A reset of either data domain raises an event held through the reset and taken by that domain's status snapshot; the ring reports each run's start. The line side's edge detector is gone
     - ``+test=bist_adc_flags`` (ADC reset 5 to 400 µs into a run, one of 3 µs with a FLAGS read during it), in the same runs
   * - H3
     - A reset of a data domain cleared the status snapshot asynchronously while the ring could be taking it, so a FRAMES or DISCARDS read could return a mix of the count and 0
     - medium
     - The snapshot and the handshake's source end are reset by the ring reset only, and a request is answered by a load and then an acknowledge, both only out of the domain's reset (Design Specification, section 14.2)
     - Proof in the Design Specification, section 14.2. The status transfer's assertion ``a_snapshot_stable`` holds in every bench run of release 2.1 and was seen failing on release 2.0.1's transfer in ``+test=reset`` and ``+test=reset_min`` with both seeds (run rtl 01). The crossing check passes but leaves the data's stability to the bench

Three mutants of release 2.0's draw survive. One of the register file
(read_now stuck at 1 in the DISCARDS1 latch condition) shows only once a
high half changes, after 65,536 events, which no top-level run reaches. The
register file testbench catches it and the same stuck-at in the other three
counters (``make regfile-mutants``), but it is not a bench of the chip, so
the sign-off command still counts the mutant as a survivor. One of engine B
(the element count written when the last element ends) changes a register
only in states that read nothing, and ``make mutant-proof
MUTANT=element_last`` proves the mutated engine equal to the original from
reset. The sign-off command's own proof of it stops undecided, so it still
counts as a survivor there. One of engine A (the settle count held in IDLE
and MARCH) lengthens each march by six adc_clk cycles, which lies inside the
bounds of the Interface Specification, section 8, so no test of specified
behaviour can catch it.

Release 2.1's draw keeps the engine mutants above and adds three survivors
in the new logic, each of which changes only when something happens,
within every bound that the Interface Specification gives. The ADC status
transfer's acknowledge without its reset starts from the reset value in a
two-state run, and after a ring reset it delays the first snapshot by at
most one exchange. Engine B's register that marks the first cycle after a
reset, without its reset, lets the engine take a start or report a stopped
march one cycle earlier after a line reset. The line engine's reset
synchronizer with its test bypass stuck on releases the march's reset
straight from the pins, two cycles earlier and unsynchronized, which a
zero-delay run cannot tell from a synchronized release. No test of
specified behaviour catches them, and they stay listed as survivors.
