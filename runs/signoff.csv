name,figure,value
cca_segment,bench_cycles_per_sample,3
cca_segment,bench_latency_cycles,42
cca_segment,cell_area_um2,6987.41
cca_segment,core_area_um2,14267.4
cca_segment,die_area_um2,15318.1
cca_segment,excepted_endpoints,24
cca_segment,exceptions,13
cca_segment,hold_slack_ns,0.003216
cca_segment,period_ns,0.943
cca_segment,power_mw,46.9819
cca_segment,setup_slack_ns,0.00504
cca_segment,synth_cells,50448
cca_segment,timed_endpoints,51963
cca_segment,wire_length_um,190409
cca_top,bench_bist_cycles,2704
cca_top,cell_area_um2,6353.99
cca_top,core_area_um2,115825
cca_top,die_area_um2,116582
cca_top,excepted_endpoints,723
cca_top,exceptions,59
cca_top,hold_slack_ns,0.004531
cca_top,max_delays_ns,10.943
cca_top,period_ns,0.943
cca_top,power_mw,219.382
cca_top,setup_slack_ns,0.015962
cca_top,synth_cells,46023
cca_top,timed_endpoints,50660
cca_top,wire_length_um,340094
