name,figure,value
combiner_equalizer,bench_throughput_mbaud,66.67
combiner_equalizer,cell_area_um2,604611
combiner_equalizer,core_area_um2,1.84474e+06
combiner_equalizer,die_area_um2,1.86603e+06
combiner_equalizer,excepted_endpoints,7158
combiner_equalizer,exceptions,11
combiner_equalizer,hold_slack_ns,0.100125
combiner_equalizer,max_delays_ns,50.5
combiner_equalizer,period_ns,7.5
combiner_equalizer,power_mw,56.0619
combiner_equalizer,setup_slack_ns,0.525706
combiner_equalizer,synth_cells,37091
combiner_equalizer,timed_endpoints,26047
combiner_equalizer,wire_length_um,1.7474e+06
