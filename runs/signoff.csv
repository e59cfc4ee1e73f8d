name,figure,value
iwf,bench_throughput_permille,1000
iwf,cell_area_um2,10140.2
iwf,core_area_um2,184436
iwf,die_area_um2,186592
iwf,excepted_endpoints,1326
iwf,exceptions,14
iwf,hold_slack_ns,0.009307
iwf,max_delays_ns,6.544
iwf,period_ns,0.678
iwf,power_mw,386.943
iwf,setup_slack_ns,0.003296
iwf,synth_cells,36903
iwf,timed_endpoints,55506
iwf,wire_length_um,1.28616e+06
iwf_chan,bench_throughput_permille,1000
iwf_chan,cell_area_um2,16898.5
iwf_chan,core_area_um2,23385.2
iwf_chan,die_area_um2,24057
iwf_chan,excepted_endpoints,4306
iwf_chan,exceptions,14
iwf_chan,hold_slack_ns,0.010943
iwf_chan,max_delays_ns,6.078
iwf_chan,period_ns,0.678
iwf_chan,power_mw,28.6212
iwf_chan,setup_slack_ns,0.019024
iwf_chan,synth_cells,85488
iwf_chan,timed_endpoints,94702
iwf_chan,wire_length_um,688913
iwf_chan_eco1,bench_throughput_permille,1000
iwf_chan_eco1,cell_area_um2,16365.4
iwf_chan_eco1,core_area_um2,23385.2
iwf_chan_eco1,die_area_um2,24057
iwf_chan_eco1,excepted_endpoints,4264
iwf_chan_eco1,exceptions,14
iwf_chan_eco1,hold_slack_ns,0.002166
iwf_chan_eco1,max_delays_ns,6.078
iwf_chan_eco1,period_ns,0.678
iwf_chan_eco1,power_mw,27.5492
iwf_chan_eco1,setup_slack_ns,0.017999
iwf_chan_eco1,synth_cells,83921
iwf_chan_eco1,timed_endpoints,92820
iwf_chan_eco1,wire_length_um,703647
iwf_eco1,bench_throughput_permille,1000
iwf_eco1,cell_area_um2,10072.9
iwf_eco1,core_area_um2,184436
iwf_eco1,die_area_um2,186592
iwf_eco1,excepted_endpoints,1330
iwf_eco1,exceptions,14
iwf_eco1,hold_slack_ns,0.003277
iwf_eco1,max_delays_ns,6.695
iwf_eco1,period_ns,0.678
iwf_eco1,power_mw,384.993
iwf_eco1,setup_slack_ns,0.01846
iwf_eco1,synth_cells,36919
iwf_eco1,timed_endpoints,55484
iwf_eco1,wire_length_um,1.29217e+06
