name,figure,value
combiner_equalizer,bench_throughput_mbaud,66.67
combiner_equalizer,cell_area_um2,607536
combiner_equalizer,core_area_um2,1.85589e+06
combiner_equalizer,die_area_um2,1.87724e+06
combiner_equalizer,excepted_endpoints,7400
combiner_equalizer,exceptions,11
combiner_equalizer,hold_slack_ns,0.139193
combiner_equalizer,max_delays_ns,50.5
combiner_equalizer,period_ns,7.5
combiner_equalizer,power_mw,56.0989
combiner_equalizer,setup_slack_ns,0.18085
combiner_equalizer,synth_cells,37001
combiner_equalizer,timed_endpoints,26345
combiner_equalizer,wire_length_um,1.72021e+06
