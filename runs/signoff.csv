name,figure,value
mer-base,bench_subcarrier_msps,164
mer-base,cell_area_um2,1.14179e+06
mer-base,core_area_um2,5.86118e+06
mer-base,die_area_um2,5.96706e+06
mer-base,excepted_endpoints,640
mer-base,exceptions,11
mer-base,hold_slack_ns,-1.54471
mer-base,max_delays_ns,10
mer-base,period_ns,12.195
mer-base,power_mw,214.512
mer-base,setup_slack_ns,-8.90268
mer-base,synth_cells,87853
mer-base,timed_endpoints,58706
mer-base,wire_length_um,6.92518e+06
