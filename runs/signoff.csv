name,figure,value
combiner_equalizer,bench_throughput_mbaud,66.67
combiner_equalizer,cell_area_um2,635789
combiner_equalizer,core_area_um2,1.85589e+06
combiner_equalizer,die_area_um2,1.87724e+06
combiner_equalizer,excepted_endpoints,7408
combiner_equalizer,exceptions,11
combiner_equalizer,hold_slack_ns,0.164779
combiner_equalizer,max_delays_ns,50.5
combiner_equalizer,period_ns,7.5
combiner_equalizer,power_mw,59.2992
combiner_equalizer,setup_slack_ns,0.349229
combiner_equalizer,synth_cells,37001
combiner_equalizer,timed_endpoints,26349
combiner_equalizer,wire_length_um,1.72428e+06
combiner_equalizer-1.2,bench_throughput_mbaud,66.67
combiner_equalizer-1.2,cell_area_um2,652475
combiner_equalizer-1.2,core_area_um2,1.85589e+06
combiner_equalizer-1.2,die_area_um2,1.87724e+06
combiner_equalizer-1.2,excepted_endpoints,7662
combiner_equalizer-1.2,exceptions,11
combiner_equalizer-1.2,hold_slack_ns,0.160165
combiner_equalizer-1.2,max_delays_ns,50.5
combiner_equalizer-1.2,period_ns,7.5
combiner_equalizer-1.2,power_mw,53.844
combiner_equalizer-1.2,setup_slack_ns,0.310324
combiner_equalizer-1.2,synth_cells,37369
combiner_equalizer-1.2,timed_endpoints,27506
combiner_equalizer-1.2,wire_length_um,1.71125e+06
combiner_equalizer-1.3,bench_throughput_mbaud,66.67
combiner_equalizer-1.3,cell_area_um2,672948
combiner_equalizer-1.3,core_area_um2,1.85589e+06
combiner_equalizer-1.3,die_area_um2,1.87724e+06
combiner_equalizer-1.3,excepted_endpoints,7746
combiner_equalizer-1.3,exceptions,13
combiner_equalizer-1.3,hold_slack_ns,0.156337
combiner_equalizer-1.3,max_delays_ns,56.4
combiner_equalizer-1.3,period_ns,7.5
combiner_equalizer-1.3,power_mw,60.1819
combiner_equalizer-1.3,setup_slack_ns,0.127019
combiner_equalizer-1.3,synth_cells,38416
combiner_equalizer-1.3,timed_endpoints,28579
combiner_equalizer-1.3,wire_length_um,1.93031e+06
combiner_equalizer-eco,bench_throughput_mbaud,66.67
combiner_equalizer-eco,cell_area_um2,661986
combiner_equalizer-eco,core_area_um2,1.85589e+06
combiner_equalizer-eco,die_area_um2,1.87724e+06
combiner_equalizer-eco,excepted_endpoints,7480
combiner_equalizer-eco,exceptions,11
combiner_equalizer-eco,hold_slack_ns,0.14601
combiner_equalizer-eco,max_delays_ns,50.5
combiner_equalizer-eco,period_ns,7.5
combiner_equalizer-eco,power_mw,66.3428
combiner_equalizer-eco,setup_slack_ns,0.337329
combiner_equalizer-eco,synth_cells,37801
combiner_equalizer-eco,timed_endpoints,26842
combiner_equalizer-eco,wire_length_um,1.84851e+06
