name,figure,value
salema_pimc,bench_cancellation_db,11.15
salema_pimc,bench_rx_latency_cycles,2
salema_pimc,bench_sample_cycles,10
salema_pimc,bench_sustained_end_ns,34305.1
salema_pimc,bench_sustained_start_ns,1826.4
salema_pimc,cell_area_um2,15755.3
salema_pimc,core_area_um2,36130.4
salema_pimc,die_area_um2,37791.4
salema_pimc,excepted_endpoints,188
salema_pimc,exceptions,12
salema_pimc,hold_slack_ns,0.008185
salema_pimc,max_delays_ns,10.8138
salema_pimc,period_ns,0.8138
salema_pimc,power_mw,87.1043
salema_pimc,setup_slack_ns,0.009451
salema_pimc,synth_cells,86811
salema_pimc,timed_endpoints,70442
salema_pimc,wire_length_um,884731
salema_pimc_clamp,bench_cancellation_db,11.15
salema_pimc_clamp,bench_rx_latency_cycles,2
salema_pimc_clamp,bench_sample_cycles,10
salema_pimc_clamp,bench_sustained_end_ns,34305.1
salema_pimc_clamp,bench_sustained_start_ns,1826.4
salema_pimc_clamp,cell_area_um2,15756
salema_pimc_clamp,core_area_um2,36130.4
salema_pimc_clamp,die_area_um2,37791.4
salema_pimc_clamp,excepted_endpoints,188
salema_pimc_clamp,exceptions,12
salema_pimc_clamp,hold_slack_ns,0.010325
salema_pimc_clamp,max_delays_ns,10.8138
salema_pimc_clamp,period_ns,0.8138
salema_pimc_clamp,power_mw,86.463
salema_pimc_clamp,setup_slack_ns,0.011944
salema_pimc_clamp,synth_cells,86349
salema_pimc_clamp,timed_endpoints,70538
salema_pimc_clamp,wire_length_um,886741
salema_pimc_clamp_vt,bench_cancellation_db,11.15
salema_pimc_clamp_vt,bench_rx_latency_cycles,2
salema_pimc_clamp_vt,bench_sample_cycles,10
salema_pimc_clamp_vt,bench_sustained_end_ns,34305.1
salema_pimc_clamp_vt,bench_sustained_start_ns,1826.4
salema_pimc_clamp_vt,cell_area_um2,15756
salema_pimc_clamp_vt,core_area_um2,36130.4
salema_pimc_clamp_vt,die_area_um2,37791.4
salema_pimc_clamp_vt,excepted_endpoints,188
salema_pimc_clamp_vt,exceptions,12
salema_pimc_clamp_vt,hold_slack_ns,0.010325
salema_pimc_clamp_vt,max_delays_ns,10.8138
salema_pimc_clamp_vt,period_ns,0.8138
salema_pimc_clamp_vt,power_mw,86.1399
salema_pimc_clamp_vt,setup_slack_ns,0.011109
salema_pimc_clamp_vt,synth_cells,86349
salema_pimc_clamp_vt,timed_endpoints,70538
salema_pimc_clamp_vt,wire_length_um,886741
salema_pimc_meco,bench_cancellation_db,11.15
salema_pimc_meco,bench_rx_latency_cycles,2
salema_pimc_meco,bench_sample_cycles,10
salema_pimc_meco,bench_sustained_end_ns,34305.1
salema_pimc_meco,bench_sustained_start_ns,1826.4
salema_pimc_meco,cell_area_um2,15755.3
salema_pimc_meco,core_area_um2,36130.4
salema_pimc_meco,die_area_um2,37791.4
salema_pimc_meco,excepted_endpoints,188
salema_pimc_meco,exceptions,12
salema_pimc_meco,hold_slack_ns,0.008197
salema_pimc_meco,max_delays_ns,10.8138
salema_pimc_meco,period_ns,0.8138
salema_pimc_meco,power_mw,86.7945
salema_pimc_meco,setup_slack_ns,0.009365
salema_pimc_meco,synth_cells,87000
salema_pimc_meco,timed_endpoints,70474
salema_pimc_meco,wire_length_um,887769
salema_pimc_vt,bench_cancellation_db,11.15
salema_pimc_vt,bench_rx_latency_cycles,2
salema_pimc_vt,bench_sample_cycles,10
salema_pimc_vt,bench_sustained_end_ns,34305.1
salema_pimc_vt,bench_sustained_start_ns,1826.4
salema_pimc_vt,cell_area_um2,15755.3
salema_pimc_vt,core_area_um2,36130.4
salema_pimc_vt,die_area_um2,37791.4
salema_pimc_vt,excepted_endpoints,188
salema_pimc_vt,exceptions,12
salema_pimc_vt,hold_slack_ns,0.008198
salema_pimc_vt,max_delays_ns,10.8138
salema_pimc_vt,period_ns,0.8138
salema_pimc_vt,power_mw,86.7817
salema_pimc_vt,setup_slack_ns,0.009439
salema_pimc_vt,synth_cells,86811
salema_pimc_vt,timed_endpoints,70442
salema_pimc_vt,wire_length_um,884731
