name,figure,value
badalona_acq,bench_cycles,35164
badalona_acq,bench_pass_cycles,4096
badalona_acq,bench_power_from_ns,8.10635e+06
badalona_acq,bench_power_to_ns,8.38026e+06
badalona_acq,bench_search_cycles,1.04858e+06
badalona_acq,cell_area_um2,862312
badalona_acq,core_area_um2,3.4027e+06
badalona_acq,die_area_um2,6.60696e+06
badalona_acq,die_side_difference_um,0
badalona_acq,excepted_endpoints,15680
badalona_acq,exceptions,20
badalona_acq,hold_slack_ns,0.109199
badalona_acq,max_delays_ns,9.7
badalona_acq,period_ns,9.76562
badalona_acq,power_mw,54.54
badalona_acq,setup_slack_ns,0.8
badalona_acq,synth_cells,34420
badalona_acq,timed_endpoints,63708
badalona_acq,wire_length_um,2.51092e+06
badalona_acq_lanes16,bench_cycles,37212
badalona_acq_lanes16,bench_pass_cycles,4096
badalona_acq_lanes16,bench_power_from_ns,8.10635e+06
badalona_acq_lanes16,bench_power_to_ns,8.38026e+06
badalona_acq_lanes16,bench_search_cycles,524288
badalona_acq_lanes16,cell_area_um2,924375
badalona_acq_lanes16,core_area_um2,3.4027e+06
badalona_acq_lanes16,die_area_um2,6.60696e+06
badalona_acq_lanes16,die_side_difference_um,0
badalona_acq_lanes16,excepted_endpoints,17200
badalona_acq_lanes16,exceptions,20
badalona_acq_lanes16,hold_slack_ns,0.083775
badalona_acq_lanes16,max_delays_ns,9.7
badalona_acq_lanes16,period_ns,9.76562
badalona_acq_lanes16,power_mw,69.6758
badalona_acq_lanes16,setup_slack_ns,0.923871
badalona_acq_lanes16,synth_cells,37885
badalona_acq_lanes16,timed_endpoints,67107
badalona_acq_lanes16,wire_length_um,2.7949e+06
badalona_acq_lanes16_flip,bench_cycles,37212
badalona_acq_lanes16_flip,bench_pass_cycles,4096
badalona_acq_lanes16_flip,bench_power_from_ns,8.10635e+06
badalona_acq_lanes16_flip,bench_power_to_ns,8.38026e+06
badalona_acq_lanes16_flip,bench_search_cycles,524288
badalona_acq_lanes16_flip,cell_area_um2,944294
badalona_acq_lanes16_flip,core_area_um2,3.4027e+06
badalona_acq_lanes16_flip,die_area_um2,6.60696e+06
badalona_acq_lanes16_flip,die_side_difference_um,0
badalona_acq_lanes16_flip,excepted_endpoints,17482
badalona_acq_lanes16_flip,exceptions,20
badalona_acq_lanes16_flip,hold_slack_ns,0.107846
badalona_acq_lanes16_flip,max_delays_ns,9.7
badalona_acq_lanes16_flip,period_ns,9.76562
badalona_acq_lanes16_flip,power_mw,51.5984
badalona_acq_lanes16_flip,setup_slack_ns,0.919139
badalona_acq_lanes16_flip,synth_cells,38486
badalona_acq_lanes16_flip,timed_endpoints,67746
badalona_acq_lanes16_flip,wire_length_um,2.85221e+06
badalona_acq_lanes16_lp,bench_cycles,37212
badalona_acq_lanes16_lp,bench_pass_cycles,4096
badalona_acq_lanes16_lp,bench_power_from_ns,8.10635e+06
badalona_acq_lanes16_lp,bench_power_to_ns,8.38026e+06
badalona_acq_lanes16_lp,bench_search_cycles,524288
badalona_acq_lanes16_lp,cell_area_um2,941180
badalona_acq_lanes16_lp,core_area_um2,3.4027e+06
badalona_acq_lanes16_lp,die_area_um2,6.60696e+06
badalona_acq_lanes16_lp,die_side_difference_um,0
badalona_acq_lanes16_lp,excepted_endpoints,17298
badalona_acq_lanes16_lp,exceptions,20
badalona_acq_lanes16_lp,hold_slack_ns,0.106172
badalona_acq_lanes16_lp,max_delays_ns,9.7
badalona_acq_lanes16_lp,period_ns,9.76562
badalona_acq_lanes16_lp,power_mw,51.4914
badalona_acq_lanes16_lp,setup_slack_ns,0.845929
badalona_acq_lanes16_lp,synth_cells,38365
badalona_acq_lanes16_lp,timed_endpoints,67407
badalona_acq_lanes16_lp,wire_length_um,2.81147e+06
badalona_acq_straps,bench_cycles,35164
badalona_acq_straps,bench_pass_cycles,4096
badalona_acq_straps,bench_power_from_ns,8.10635e+06
badalona_acq_straps,bench_power_to_ns,8.38026e+06
badalona_acq_straps,bench_search_cycles,1.04858e+06
badalona_acq_straps,cell_area_um2,868406
badalona_acq_straps,core_area_um2,3.4027e+06
badalona_acq_straps,die_area_um2,6.60696e+06
badalona_acq_straps,die_side_difference_um,0
badalona_acq_straps,excepted_endpoints,15692
badalona_acq_straps,exceptions,20
badalona_acq_straps,hold_slack_ns,0.10768
badalona_acq_straps,max_delays_ns,9.7
badalona_acq_straps,period_ns,9.76562
badalona_acq_straps,power_mw,54.45
badalona_acq_straps,setup_slack_ns,0.960351
badalona_acq_straps,synth_cells,35415
badalona_acq_straps,timed_endpoints,63717
badalona_acq_straps,wire_length_um,2.51704e+06
