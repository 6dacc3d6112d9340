name,figure,value
mer-base,bench_subcarrier_msps,164
mer-base,cell_area_um2,1.10331e+06
mer-base,core_area_um2,5.32449e+06
mer-base,die_area_um2,5.42543e+06
mer-base,excepted_endpoints,646
mer-base,exceptions,11
mer-base,hold_slack_ns,0.056213
mer-base,max_delays_ns,10
mer-base,period_ns,12.195
mer-base,power_mw,194.6
mer-base,setup_slack_ns,-3.23436
mer-base,synth_cells,91299
mer-base,timed_endpoints,58782
mer-base,wire_length_um,5.6523e+06
