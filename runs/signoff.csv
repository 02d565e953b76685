name,figure,value
orxeq,bench_estimate_div4_cycles,18847
orxeq,bench_mac_lanes,2
orxeq,bench_output_interval_cycles,16
orxeq,cell_area_um2,7519.78
orxeq,core_area_um2,24253.7
orxeq,die_area_um2,25655.2
orxeq,excepted_endpoints,184
orxeq,exceptions,13
orxeq,hold_slack_ns,0.008302
orxeq,max_delays_ns,0.888889
orxeq,output_rate,32
orxeq,period_ns,0.888889
orxeq,power_mw,59.7573
orxeq,setup_slack_ns,0.012306
orxeq,synth_cells,47923
orxeq,timed_endpoints,38679
orxeq,wire_length_um,473680
orxeq_1200,bench_estimate_div4_cycles,18847
orxeq_1200,bench_mac_lanes,2
orxeq_1200,bench_output_interval_cycles,16
orxeq_1200,cell_area_um2,7702.89
orxeq_1200,core_area_um2,24253.7
orxeq_1200,die_area_um2,25655.2
orxeq_1200,excepted_endpoints,184
orxeq_1200,exceptions,13
orxeq_1200,hold_slack_ns,0.005298
orxeq_1200,max_delays_ns,0.833333
orxeq_1200,output_rate,32
orxeq_1200,period_ns,0.833333
orxeq_1200,power_mw,63.6283
orxeq_1200,setup_slack_ns,0.00533
orxeq_1200,synth_cells,48010
orxeq_1200,timed_endpoints,39790
orxeq_1200,wire_length_um,469026
orxeq_eco1,bench_estimate_div4_cycles,18847
orxeq_eco1,bench_mac_lanes,2
orxeq_eco1,bench_output_interval_cycles,16
orxeq_eco1,cell_area_um2,7528.81
orxeq_eco1,core_area_um2,24253.7
orxeq_eco1,die_area_um2,25655.2
orxeq_eco1,excepted_endpoints,184
orxeq_eco1,exceptions,13
orxeq_eco1,hold_slack_ns,0.00814
orxeq_eco1,max_delays_ns,0.888889
orxeq_eco1,output_rate,32
orxeq_eco1,period_ns,0.888889
orxeq_eco1,power_mw,59.7604
orxeq_eco1,setup_slack_ns,0.012072
orxeq_eco1,synth_cells,47676
orxeq_eco1,timed_endpoints,38679
orxeq_eco1,wire_length_um,475753
orxeq_eco2,bench_estimate_div4_cycles,18847
orxeq_eco2,bench_mac_lanes,2
orxeq_eco2,bench_output_interval_cycles,16
orxeq_eco2,cell_area_um2,7735.01
orxeq_eco2,core_area_um2,24253.7
orxeq_eco2,die_area_um2,25655.2
orxeq_eco2,excepted_endpoints,184
orxeq_eco2,exceptions,13
orxeq_eco2,hold_slack_ns,0.007384
orxeq_eco2,max_delays_ns,0.888889
orxeq_eco2,output_rate,32
orxeq_eco2,period_ns,0.888889
orxeq_eco2,power_mw,59.7653
orxeq_eco2,setup_slack_ns,0.013123
orxeq_eco2,synth_cells,49578
orxeq_eco2,timed_endpoints,38679
orxeq_eco2,wire_length_um,481400
orxeq_spare,bench_estimate_div4_cycles,18847
orxeq_spare,bench_mac_lanes,2
orxeq_spare,bench_output_interval_cycles,16
orxeq_spare,cell_area_um2,7735.01
orxeq_spare,core_area_um2,24253.7
orxeq_spare,die_area_um2,25655.2
orxeq_spare,excepted_endpoints,184
orxeq_spare,exceptions,13
orxeq_spare,hold_slack_ns,0.007384
orxeq_spare,max_delays_ns,0.888889
orxeq_spare,output_rate,32
orxeq_spare,period_ns,0.888889
orxeq_spare,power_mw,59.7654
orxeq_spare,setup_slack_ns,0.013123
orxeq_spare,synth_cells,49406
orxeq_spare,timed_endpoints,38679
orxeq_spare,wire_length_um,481395
