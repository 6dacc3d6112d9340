name,figure,value
mer-base,bench_subcarrier_msps,164
mer-base,cell_area_um2,1.10365e+06
mer-base,core_area_um2,5.32449e+06
mer-base,die_area_um2,5.42543e+06
mer-base,excepted_endpoints,646
mer-base,exceptions,11
mer-base,hold_slack_ns,0.055294
mer-base,max_delays_ns,10
mer-base,period_ns,12.195
mer-base,power_mw,194.569
mer-base,setup_slack_ns,-0.162018
mer-base,synth_cells,91299
mer-base,timed_endpoints,58782
mer-base,wire_length_um,5.64186e+06
mer-eco,bench_subcarrier_msps,164
mer-eco,cell_area_um2,1.10754e+06
mer-eco,core_area_um2,5.32449e+06
mer-eco,die_area_um2,5.42543e+06
mer-eco,eco_cells_pct,0.542597
mer-eco,excepted_endpoints,646
mer-eco,exceptions,11
mer-eco,hold_slack_ns,0.038679
mer-eco,max_delays_ns,10
mer-eco,period_ns,12.195
mer-eco,power_mw,194.883
mer-eco,setup_slack_ns,-1.02697
mer-eco,synth_cells,91299
mer-eco,timed_endpoints,58782
mer-eco,wire_length_um,5.71627e+06
