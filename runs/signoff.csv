name,figure,value
norma_wcb,bench_line_bytes_per_cycle,12.8
norma_wcb,bench_mac_engines,4
norma_wcb,cell_area_um2,14169.2
norma_wcb,core_area_um2,23678.4
norma_wcb,die_area_um2,24366.8
norma_wcb,excepted_endpoints,0
norma_wcb,exceptions,4
norma_wcb,hold_slack_ns,0.009692
norma_wcb,line_bytes_per_engine_cycle,3.2
norma_wcb,period_ns,0.943
norma_wcb,power_mw,96.3892
norma_wcb,setup_slack_ns,-0.134891
norma_wcb,synth_cells,70205
norma_wcb,timed_endpoints,57888
norma_wcb,wire_length_um,800699
