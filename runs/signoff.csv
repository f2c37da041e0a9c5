name,figure,value
das_group,bench_depths_per_read,2
das_group,bench_exchange_latency_late,45
das_group,bench_exchange_latency_max,42
das_group,bench_tx_latency_cycles,2
das_group,bench_window_cycles,37142
das_group,cell_area_um2,351952
das_group,core_area_um2,1.71773e+06
das_group,die_area_um2,1.74966e+06
das_group,excepted_endpoints,0
das_group,exceptions,4
das_group,hold_slack_ns,0.041687
das_group,period_ns,8.695
das_group,power_mw,15.5733
das_group,setup_slack_ns,0.234513
das_group,synth_cells,20601
das_group,timed_endpoints,7604
das_group,wire_length_um,1.3171e+06
das_group-eco,bench_depths_per_read,2
das_group-eco,bench_exchange_latency_late,45
das_group-eco,bench_exchange_latency_max,42
das_group-eco,bench_tx_latency_cycles,2
das_group-eco,bench_window_cycles,37142
das_group-eco,cell_area_um2,359409
das_group-eco,core_area_um2,1.71773e+06
das_group-eco,die_area_um2,1.74966e+06
das_group-eco,excepted_endpoints,0
das_group-eco,exceptions,4
das_group-eco,hold_slack_ns,0.03718
das_group-eco,period_ns,8.695
das_group-eco,power_mw,15.8804
das_group-eco,setup_slack_ns,0.264538
das_group-eco,synth_cells,20622
das_group-eco,timed_endpoints,7604
das_group-eco,wire_length_um,1.32565e+06
das_top,bench_depths_per_read,2
das_top,bench_exchange_latency_late,45
das_top,bench_exchange_latency_max,42
das_top,bench_tx_latency_cycles,2
das_top,bench_window_cycles,37142
das_top,cell_area_um2,564881
das_top,core_area_um2,9.97833e+06
das_top,die_area_um2,9.97833e+06
das_top,excepted_endpoints,4925
das_top,exceptions,30
das_top,hold_slack_ns,0.023294
das_top,max_delays_ns,105.361
das_top,period_ns,8.695
das_top,power_mw,103.756
das_top,setup_slack_ns,0.330259
das_top,synth_cells,18861
das_top,timed_endpoints,26557
das_top,window_cycles_at_two_depths,37142
das_top,wire_length_um,2.38053e+06
das_top-eco,bench_depths_per_read,2
das_top-eco,bench_exchange_latency_late,45
das_top-eco,bench_exchange_latency_max,42
das_top-eco,bench_tx_latency_cycles,2
das_top-eco,bench_window_cycles,37142
das_top-eco,cell_area_um2,576230
das_top-eco,core_area_um2,9.97833e+06
das_top-eco,die_area_um2,9.97833e+06
das_top-eco,excepted_endpoints,4961
das_top-eco,exceptions,30
das_top-eco,hold_slack_ns,0.04057
das_top-eco,max_delays_ns,105.361
das_top-eco,period_ns,8.695
das_top-eco,power_mw,106.007
das_top-eco,setup_slack_ns,0.533565
das_top-eco,synth_cells,19055
das_top-eco,timed_endpoints,26567
das_top-eco,window_cycles_at_two_depths,37142
das_top-eco,wire_length_um,2.39837e+06
