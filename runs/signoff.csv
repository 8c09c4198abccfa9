name,figure,value
utx_chan,bench_cycles,50566
utx_chan,bench_cycles_per_chip,26
utx_chan,bench_cycles_per_ten_samples,13
utx_chan,bench_sustained_end_ns,379804
utx_chan,bench_sustained_start_ns,174434
utx_chan,cell_area_um2,522424
utx_chan,core_area_um2,1.24926e+06
utx_chan,die_area_um2,1.27634e+06
utx_chan,excepted_endpoints,0
utx_chan,exceptions,4
utx_chan,hold_slack_ns,0.053194
utx_chan,period_ns,7.512
utx_chan,power_mw,42.7979
utx_chan,setup_slack_ns,0.413935
utx_chan,synth_cells,31532
utx_chan,timed_endpoints,22401
utx_chan,wire_length_um,1.38261e+06
utx_top,bench_cycles,50566
utx_top,bench_cycles_per_chip,26
utx_top,bench_cycles_per_ten_samples,13
utx_top,bench_sustained_end_ns,379804
utx_top,bench_sustained_start_ns,174434
utx_top,cell_area_um2,468464
utx_top,core_area_um2,7.16975e+06
utx_top,die_area_um2,7.29742e+06
utx_top,excepted_endpoints,2582
utx_top,exceptions,18
utx_top,hold_slack_ns,0.053008
utx_top,max_delays_ns,6
utx_top,period_ns,7.512
utx_top,power_mw,199.148
utx_top,setup_slack_ns,0.240878
utx_top,synth_cells,12781
utx_top,timed_endpoints,27756
utx_top,wire_length_um,2.11736e+06
utx_top-offset,bench_cycles,50566
utx_top-offset,bench_cycles_per_chip,26
utx_top-offset,bench_cycles_per_ten_samples,13
utx_top-offset,bench_sustained_end_ns,379804
utx_top-offset,bench_sustained_start_ns,174434
utx_top-offset,cell_area_um2,429407
utx_top-offset,core_area_um2,7.16975e+06
utx_top-offset,die_area_um2,7.29742e+06
utx_top-offset,excepted_endpoints,2446
utx_top-offset,exceptions,18
utx_top-offset,hold_slack_ns,0.019832
utx_top-offset,max_delays_ns,6
utx_top-offset,period_ns,7.512
utx_top-offset,power_mw,199.341
utx_top-offset,setup_slack_ns,0.243543
utx_top-offset,synth_cells,11744
utx_top-offset,timed_endpoints,27109
utx_top-offset,wire_length_um,2.05907e+06
