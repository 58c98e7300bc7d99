name,figure,value
drtx,bench_bist_march_end_ns,98301
drtx,bench_bist_march_start_ns,72702
drtx,bench_payload_mbps,1625
drtx,bench_virus_end_ns,80274
drtx,bench_virus_sram_read_pct,29.9
drtx,bench_virus_sram_write_pct,25.8
drtx,bench_virus_start_ns,54674
drtx,bench_workload_end_ns,211774
drtx,bench_workload_start_ns,32414
drtx,cell_area_um2,512466
drtx,core_area_um2,4.9368e+06
drtx,die_area_um2,8.79158e+06
drtx,excepted_endpoints,11174
drtx,exceptions,32
drtx,hold_slack_ns,0.076294
drtx,max_delays_ns,10
drtx,period_ns,10
drtx,power_mw,132.089
drtx,setup_slack_ns,0.880159
drtx,synth_cells,18385
drtx,timed_endpoints,47615
drtx,wire_length_um,2.23558e+06
drtx2,bench_bist_march_end_ns,98261
drtx2,bench_bist_march_start_ns,72662
drtx2,bench_payload_mbps,1625
drtx2,bench_virus_end_ns,80244
drtx2,bench_virus_sram_read_pct,29.9
drtx2,bench_virus_sram_write_pct,25.8
drtx2,bench_virus_start_ns,54644
drtx2,bench_workload_end_ns,211744
drtx2,bench_workload_start_ns,32384
drtx2,cell_area_um2,438101
drtx2,core_area_um2,4.9368e+06
drtx2,core_logic_power_mw,27.6576
drtx2,die_area_um2,8.79158e+06
drtx2,excepted_endpoints,10162
drtx2,exceptions,32
drtx2,hold_slack_ns,0.078495
drtx2,max_delays_ns,10
drtx2,period_ns,10
drtx2,power_mw,122.128
drtx2,setup_slack_ns,1.06192
drtx2,synth_cells,17408
drtx2,timed_endpoints,39250
drtx2,wire_length_um,2.03699e+06
drtx_eco,bench_bist_march_end_ns,98301
drtx_eco,bench_bist_march_start_ns,72702
drtx_eco,bench_payload_mbps,1625
drtx_eco,bench_virus_end_ns,80274
drtx_eco,bench_virus_sram_read_pct,29.9
drtx_eco,bench_virus_sram_write_pct,25.8
drtx_eco,bench_virus_start_ns,54674
drtx_eco,bench_workload_end_ns,211774
drtx_eco,bench_workload_start_ns,32414
drtx_eco,cell_area_um2,512739
drtx_eco,core_area_um2,4.9368e+06
drtx_eco,die_area_um2,8.79158e+06
drtx_eco,excepted_endpoints,11174
drtx_eco,exceptions,32
drtx_eco,hold_slack_ns,0.076286
drtx_eco,max_delays_ns,10
drtx_eco,period_ns,10
drtx_eco,power_mw,132.115
drtx_eco,setup_slack_ns,0.880159
drtx_eco,synth_cells,18390
drtx_eco,timed_endpoints,47623
drtx_eco,wire_length_um,2.23613e+06
drtx_power,bench_bist_march_end_ns,98301
drtx_power,bench_bist_march_start_ns,72702
drtx_power,bench_payload_mbps,1625
drtx_power,bench_virus_end_ns,80274
drtx_power,bench_virus_sram_read_pct,29.9
drtx_power,bench_virus_sram_write_pct,25.8
drtx_power,bench_virus_start_ns,54674
drtx_power,bench_workload_end_ns,211774
drtx_power,bench_workload_start_ns,32414
drtx_power,cell_area_um2,502311
drtx_power,core_area_um2,4.9368e+06
drtx_power,core_logic_power_mw,35.6059
drtx_power,die_area_um2,8.79158e+06
drtx_power,excepted_endpoints,11174
drtx_power,exceptions,32
drtx_power,hold_slack_ns,0.063776
drtx_power,max_delays_ns,10
drtx_power,period_ns,10
drtx_power,power_mw,130.091
drtx_power,setup_slack_ns,0.623634
drtx_power,synth_cells,18390
drtx_power,timed_endpoints,47623
drtx_power,wire_length_um,2.23838e+06
