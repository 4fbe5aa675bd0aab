name,figure,value
scatter_classifier,bench_line_cycles,528
scatter_classifier,cell_area_um2,798450
scatter_classifier,core_area_um2,3.64134e+06
scatter_classifier,die_area_um2,3.72689e+06
scatter_classifier,die_aspect_ratio,1.5
scatter_classifier,excepted_endpoints,8
scatter_classifier,exceptions,8
scatter_classifier,hold_slack_ns,0.026734
scatter_classifier,max_delays_ns,4.25
scatter_classifier,period_ns,8.51
scatter_classifier,power_mw,68.1796
scatter_classifier,setup_slack_ns,0.783044
scatter_classifier,synth_cells,32454
scatter_classifier,timed_endpoints,36200
scatter_classifier,wire_length_um,2.26596e+06
scatter_classifier-medians,bench_line_cycles,528
scatter_classifier-medians,cell_area_um2,799720
scatter_classifier-medians,core_area_um2,3.64134e+06
scatter_classifier-medians,die_area_um2,3.72689e+06
scatter_classifier-medians,die_aspect_ratio,1.5
scatter_classifier-medians,excepted_endpoints,8
scatter_classifier-medians,exceptions,8
scatter_classifier-medians,hold_slack_ns,0.016604
scatter_classifier-medians,max_delays_ns,4.25
scatter_classifier-medians,period_ns,8.51
scatter_classifier-medians,power_mw,68.1959
scatter_classifier-medians,setup_slack_ns,0.770426
scatter_classifier-medians,synth_cells,33025
scatter_classifier-medians,timed_endpoints,36200
scatter_classifier-medians,wire_length_um,2.31869e+06
scatter_classifier-rev1,bench_line_cycles,528
scatter_classifier-rev1,cell_area_um2,817500
scatter_classifier-rev1,core_area_um2,3.64134e+06
scatter_classifier-rev1,die_area_um2,3.72689e+06
scatter_classifier-rev1,die_aspect_ratio,1.5
scatter_classifier-rev1,excepted_endpoints,8
scatter_classifier-rev1,exceptions,8
scatter_classifier-rev1,hold_slack_ns,0.023756
scatter_classifier-rev1,max_delays_ns,4.25
scatter_classifier-rev1,period_ns,8.51
scatter_classifier-rev1,power_mw,68.7651
scatter_classifier-rev1,setup_slack_ns,0.653585
scatter_classifier-rev1,synth_cells,33194
scatter_classifier-rev1,timed_endpoints,36472
scatter_classifier-rev1,wire_length_um,2.38675e+06
scatter_classifier-spares,bench_line_cycles,528
scatter_classifier-spares,cell_area_um2,817500
scatter_classifier-spares,core_area_um2,3.64134e+06
scatter_classifier-spares,die_area_um2,3.72689e+06
scatter_classifier-spares,die_aspect_ratio,1.5
scatter_classifier-spares,excepted_endpoints,8
scatter_classifier-spares,exceptions,8
scatter_classifier-spares,hold_slack_ns,0.023675
scatter_classifier-spares,max_delays_ns,4.25
scatter_classifier-spares,period_ns,8.51
scatter_classifier-spares,power_mw,68.7633
scatter_classifier-spares,setup_slack_ns,0.653586
scatter_classifier-spares,synth_cells,33143
scatter_classifier-spares,timed_endpoints,36472
scatter_classifier-spares,wire_length_um,2.38236e+06
scatter_classifier_f130,bench_line_cycles,528
scatter_classifier_f130,cell_area_um2,816591
scatter_classifier_f130,core_area_um2,3.64134e+06
scatter_classifier_f130,die_area_um2,3.72689e+06
scatter_classifier_f130,die_aspect_ratio,1.5
scatter_classifier_f130,excepted_endpoints,8
scatter_classifier_f130,exceptions,8
scatter_classifier_f130,hold_slack_ns,0.032059
scatter_classifier_f130,max_delays_ns,4.25
scatter_classifier_f130,period_ns,7.69
scatter_classifier_f130,power_mw,75.8606
scatter_classifier_f130,setup_slack_ns,0.376676
scatter_classifier_f130,synth_cells,33062
scatter_classifier_f130,timed_endpoints,36484
scatter_classifier_f130,wire_length_um,2.3626e+06
scatter_classifier_k5,bench_line_cycles,528
scatter_classifier_k5,cell_area_um2,841239
scatter_classifier_k5,core_area_um2,3.71292e+06
scatter_classifier_k5,die_area_um2,3.79874e+06
scatter_classifier_k5,die_aspect_ratio,1.5
scatter_classifier_k5,excepted_endpoints,8
scatter_classifier_k5,exceptions,8
scatter_classifier_k5,hold_slack_ns,0.044405
scatter_classifier_k5,max_delays_ns,4.25
scatter_classifier_k5,period_ns,8.51
scatter_classifier_k5,power_mw,69.4324
scatter_classifier_k5,setup_slack_ns,0.780846
scatter_classifier_k5,synth_cells,35712
scatter_classifier_k5,timed_endpoints,37230
scatter_classifier_k5,wire_length_um,2.50726e+06
scatter_classifier_lp,bench_line_cycles,528
scatter_classifier_lp,cell_area_um2,866528
scatter_classifier_lp,core_area_um2,3.06582e+06
scatter_classifier_lp,die_area_um2,3.14393e+06
scatter_classifier_lp,die_aspect_ratio,1.5
scatter_classifier_lp,excepted_endpoints,8
scatter_classifier_lp,exceptions,8
scatter_classifier_lp,hold_slack_ns,0.038009
scatter_classifier_lp,max_delays_ns,4.25
scatter_classifier_lp,period_ns,8.51
scatter_classifier_lp,power_mw,54.1251
scatter_classifier_lp,setup_slack_ns,0.891204
scatter_classifier_lp,synth_cells,34079
scatter_classifier_lp,timed_endpoints,38814
scatter_classifier_lp,wire_length_um,2.64383e+06
