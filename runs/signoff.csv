name,figure,value
kilmar_css,bench_sample_rate_msps,32
kilmar_css,bench_window_end_ns,1.03075e+06
kilmar_css,bench_window_start_ns,518750
kilmar_css,cell_area_um2,2.46952e+06
kilmar_css,core_area_um2,5.31398e+06
kilmar_css,die_area_um2,5.46437e+06
kilmar_css,excepted_endpoints,872
kilmar_css,exceptions,11
kilmar_css,hold_slack_ns,0.049018
kilmar_css,max_delays_ns,12.6
kilmar_css,period_ns,7.8125
kilmar_css,power_mw,139.676
kilmar_css,setup_slack_ns,0.57206
kilmar_css,synth_cells,103543
kilmar_css,timed_endpoints,89723
kilmar_css,wire_length_um,7.24658e+06
kilmar_css_eco,bench_sample_rate_msps,32
kilmar_css_eco,bench_window_end_ns,1.03075e+06
kilmar_css_eco,bench_window_start_ns,518750
kilmar_css_eco,cell_area_um2,2.47254e+06
kilmar_css_eco,core_area_um2,5.31398e+06
kilmar_css_eco,die_area_um2,5.46437e+06
kilmar_css_eco,excepted_endpoints,838
kilmar_css_eco,exceptions,10
kilmar_css_eco,hold_slack_ns,0.049018
kilmar_css_eco,max_delays_ns,7.8
kilmar_css_eco,period_ns,7.8125
kilmar_css_eco,power_mw,139.709
kilmar_css_eco,setup_slack_ns,0.543764
kilmar_css_eco,synth_cells,103437
kilmar_css_eco,timed_endpoints,89738
kilmar_css_eco,wire_length_um,7.27957e+06
