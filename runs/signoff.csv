name,figure,value
mer-base,bench_subcarrier_msps,164
mer-base,cell_area_um2,1.08553e+06
mer-base,core_area_um2,5.32449e+06
mer-base,die_area_um2,5.42543e+06
mer-base,excepted_endpoints,638
mer-base,exceptions,11
mer-base,hold_slack_ns,-0.076583
mer-base,max_delays_ns,10
mer-base,period_ns,12.195
mer-base,setup_slack_ns,-0.470244
mer-base,synth_cells,91299
mer-base,timed_endpoints,58778
mer-base,wire_length_um,5.64997e+06
