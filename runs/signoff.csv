name,figure,value
mer-base,bench_subcarrier_msps,164
mer-base,cell_area_um2,1.14077e+06
mer-base,core_area_um2,5.89461e+06
mer-base,die_area_um2,6.0008e+06
mer-base,excepted_endpoints,646
mer-base,exceptions,11
mer-base,hold_slack_ns,-0.247849
mer-base,max_delays_ns,10
mer-base,period_ns,12.195
mer-base,power_mw,217.515
mer-base,setup_slack_ns,-9.29617
mer-base,synth_cells,92624
mer-base,timed_endpoints,59629
mer-base,wire_length_um,7.36144e+06
