run,stage_reached,setup_wns_ns,setup_tns_ns,worst_hold_ns,overflow_edges,drc_markers,design_area_um2,record
synth_01_filter_length,synthesis,-,-,-,-,-,2482386,synth_01_filter_length.rst
place_01_mode_timing,clock tree (placement parasitics),0.522,0.000,-1.413,-,-,-,place_01_mode_timing.rst
route_01_stock_tree,final GDS without fill or seal,0.403,0.000,-0.997,1,0,2615532,route_01_stock_tree.rst
route_02_planned_taps,final GDS without fill or seal,0.215,0.000,-1.960,2,0,-,route_02_planned_taps.rst
route_03_read_clock_on_tap,final GDS without fill or seal,0.263,0.000,-1.784,-,0,-,route_03_read_clock_on_tap.rst
route_04_global_route_gate,stopped at global route,0.610,0.000,0.101,2,-,-,route_04_global_route_gate.rst
route_05_eco_shift_hold,ECO on the routed database,0.199,0.000,0.090,0,0,2626674,route_05_eco_shift_hold.rst
route_06_root_buffer,clock tree,-,-,-,-,-,-,route_06_root_buffer.rst
route_07_fill_density,final GDS with fill and seal ring,0.648,0.000,0.083,0,0,2625727,route_07_fill_density.rst
route_08_final,final GDS with fill and seal ring,0.880,0.000,0.076,0,0,2625805,route_08_final.rst
signoff_01_full,full sign-off from a clean clone (record missing),0.880,0.000,0.076,0,0,2625805,signoff_01_full.rst
signoff_02_full,full sign-off: SIGNOFF PASS,0.880,0.000,0.076,0,0,2625805,signoff_02_full.rst
ir_01_drop_maps,final layout: power and drop at virus activity (4.43 mV VDD),0.880,0.000,0.076,0,0,2625805,ir_01_drop_maps.rst
bist_01_power,final layout: power and drop at BIST activity (5.65 mV VDD),0.880,0.000,0.076,0,0,2625805,bist_01_power.rst
drc_01_full_deck,final GDS with fill units: kit deck with extra rules (0 markers),0.880,0.000,0.076,0,0,2625805,drc_01_full_deck.rst
signoff_03_release,release 1.0 from a clean clone: SIGNOFF PASS and release bars,0.880,0.000,0.076,0,0,2625805,signoff_03_release.rst
eco_01_reset_runs,RTL runs: release 1.0 fails the quiet-cycle rule in both resets and release 1.1 passes,-,-,-,-,-,-,eco_01_reset_runs.rst
eco_02_first_layout,ECO on the routed database: SIGNOFF FAIL (frozen list; gatesim start; 22 rerouted nets against 20; record),0.880,0.000,0.076,0,0,2626077,eco_02_first_layout.rst
eco_03_signoff,ECO layout: SIGNOFF PASS at drtx_eco with the ECO figures (14 cells added; 0 moved; 22 nets rerouted),0.880,0.000,0.076,0,0,2626077,eco_03_signoff.rst
drc_02_eco_full_deck,release 1.1 GDS: kit deck with extra rules (0 markers),0.880,0.000,0.076,0,0,2626077,drc_02_eco_full_deck.rst
signoff_04_release_1_1,release 1.1 from a clean clone: SIGNOFF PASS at drtx and drtx_eco and release bars,0.880,0.000,0.076,0,0,2626077,signoff_04_release_1_1.rst
power_01_breakdown,release 1.1 layout: core power by class and unit (37.63 mW at virus activity),0.880,0.000,0.076,0,0,2626077,power_01_breakdown.rst
power_02_attempt_1,ECO on release 1.1's routed database: clock sizing within 0.1 ns of insertion (36.13 mW),0.552,0.000,0.068,0,-,2617275,power_02_attempt_1.rst
power_03_attempt_2,ECO on release 1.1's routed database: clock sizing to the skew budget (35.61 mW),0.624,0.000,0.064,0,-,2615649,power_03_attempt_2.rst
power_04_attempt_3,ECO on release 1.1's routed database: every cell at its smallest (34.41 mW; timing broken),-1.018,-72.850,-1.923,0,-,2609549,power_04_attempt_3.rst
power_05_signoff,release 1.2 layout: full sign-off with --record (SIGNOFF OPEN; core power goal only),0.624,0.000,0.064,0,0,2615649,power_05_signoff.rst
signoff_05_release_1_2,all three releases from a clean clone: SIGNOFF PASS at drtx and drtx_eco; OPEN at drtx_power (core power goal); release bars fail on it,0.624,0.000,0.064,0,0,2615649,signoff_05_release_1_2.rst
drc_03_power_full_deck,release 1.2 GDS: kit deck with extra rules (0 markers),0.624,0.000,0.064,0,0,2615649,drc_03_power_full_deck.rst
power_06_census,release 1.1 layout: register census (decimator loads every cycle; gating worth at most 2.2 mW at virus activity),0.880,0.000,0.076,0,0,2626077,power_06_census.rst
place_02_stage_levels,release 2.0 placement at STAGE_LEVELS 6/7/10 and capture placement steps (decimator +2.582 ns at K=10),1.130,0.000,-,-,-,-,place_02_stage_levels.rst
power_07_glitch,decimator alone at STAGE_LEVELS 3 to 10: glitch power 1.91 to 5.28 mW (estimate),-,-,-,-,-,-,power_07_glitch.rst
route_09_release_2_0,release 2.0 layouts A to D: release 1.1's outline; fill band around the keep-out for AFil.g2 (23.97% to 27.57%),1.175,0.000,0.094,0,0,2545882,route_09_release_2_0.rst
power_08_release_2_0,release 2.0 layout: full sign-off with --record (SIGNOFF PASS; core logic 27.61 mW) and breakdown against release 1.1,1.175,0.000,0.094,0,0,2545882,power_08_release_2_0.rst
drc_04_drtx2_full_deck,release 2.0 GDS: kit deck with extra rules (0 markers),1.175,0.000,0.094,0,0,2545882,drc_04_drtx2_full_deck.rst
signoff_06_release_2_0,all four releases from a clean clone: SIGNOFF PASS at drtx drtx_eco and drtx2; OPEN at drtx_power (its core power goal); release bars pass on drtx2,1.175,0.000,0.094,0,0,2545882,signoff_06_release_2_0.rst
power_09_glitch_chip,routed releases 1.1 and 2.0: virus test without delays and with typical-corner SDF; core logic with glitches 41.24 and 32.84 mW (glitch 3.65 and 5.27 mW),1.175,0.000,0.094,0,0,2545882,power_09_glitch_chip.rst
signoff_07_release_2_0_1,all four releases from a clean clone of release 2.0.1: SIGNOFF PASS at drtx drtx_eco and drtx2; OPEN at drtx_power (its core power goal); DEFs byte-equal to sign-off 06,1.175,0.000,0.094,0,0,2545882,signoff_07_release_2_0_1.rst
rtl_01_reset_handshakes,RTL runs: 16 resets of the ring or the ADC domain during BIST fail on release 2.0.1 and pass on release 2.1; snapshot assertion seen failing on release 2.0.1's transfer,-,-,-,-,-,-,rtl_01_reset_handshakes.rst
route_10_release_2_1,release 2.1 layout by release 2.0's flow: floorplan check passed; no overflow; no routing violation,1.062,0.000,0.078,0,0,2551440,route_10_release_2_1.rst
power_10_glitch_release_2_1,routed release 2.1: virus test without delays and with typical-corner SDF; core logic with glitches 32.96 mW (glitch 5.33 mW),1.062,0.000,0.078,0,0,2551440,power_10_glitch_release_2_1.rst
drc_05_drtx2_1_full_deck,release 2.1 GDS: kit deck with extra rules (0 markers),1.062,0.000,0.078,0,0,2551440,drc_05_drtx2_1_full_deck.rst
signoff_08_release_2_1,all four releases from a clean clone of release 2.1: SIGNOFF PASS at drtx drtx_eco and drtx2; OPEN at drtx_power (its core power goal); release bars pass on drtx2,1.062,0.000,0.078,0,0,2551440,signoff_08_release_2_1.rst
