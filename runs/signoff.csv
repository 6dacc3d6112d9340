name,figure,value
mer-base,bench_subcarrier_msps,164
mer-base,cell_area_um2,1.1047e+06
mer-base,core_area_um2,5.32449e+06
mer-base,die_area_um2,5.42543e+06
mer-base,excepted_endpoints,638
mer-base,exceptions,11
mer-base,hold_slack_ns,0.059385
mer-base,max_delays_ns,10
mer-base,period_ns,12.195
mer-base,power_mw,193.838
mer-base,setup_slack_ns,-0.287418
mer-base,synth_cells,91125
mer-base,timed_endpoints,58690
mer-base,wire_length_um,5.39098e+06
mer-eco,bench_subcarrier_msps,164
mer-eco,cell_area_um2,1.10936e+06
mer-eco,core_area_um2,5.32449e+06
mer-eco,die_area_um2,5.42543e+06
mer-eco,eco_cells_pct,1.35205
mer-eco,excepted_endpoints,638
mer-eco,exceptions,11
mer-eco,hold_slack_ns,0.049049
mer-eco,max_delays_ns,10
mer-eco,period_ns,12.195
mer-eco,power_mw,193.612
mer-eco,setup_slack_ns,-1.04249
mer-eco,synth_cells,91562
mer-eco,timed_endpoints,58973
mer-eco,wire_length_um,5.45737e+06
