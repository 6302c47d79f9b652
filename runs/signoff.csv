name,figure,value
roa_a,bench_line_cycles,1024
roa_a,cell_area_um2,519656
roa_a,core_area_um2,6.91989e+06
roa_a,die_area_um2,7.03114e+06
roa_a,excepted_endpoints,19172
roa_a,exceptions,36
roa_a,hold_slack_ns,0.096468
roa_a,max_delays_ns,108.75
roa_a,period_ns,10
roa_a,power_mw,86.4904
roa_a,setup_slack_ns,0.504955
roa_a,synth_cells,26440
roa_a,timed_endpoints,76331
roa_a,wire_length_um,2.95701e+06
roa_a_eco1,bench_line_cycles,1024
roa_a_eco1,cell_area_um2,489567
roa_a_eco1,core_area_um2,6.91989e+06
roa_a_eco1,die_area_um2,7.03114e+06
roa_a_eco1,excepted_endpoints,15494
roa_a_eco1,exceptions,34
roa_a_eco1,hold_slack_ns,0.082747
roa_a_eco1,max_delays_ns,91.666
roa_a_eco1,period_ns,13.333
roa_a_eco1,power_mw,107.755
roa_a_eco1,setup_slack_ns,0.762032
roa_a_eco1,synth_cells,26961
roa_a_eco1,timed_endpoints,47854
roa_a_eco1,wire_length_um,2.88743e+06
roa_b,bench_line_cycles,1024
roa_b,cell_area_um2,524798
roa_b,core_area_um2,6.15352e+06
roa_b,die_area_um2,6.25916e+06
roa_b,excepted_endpoints,19142
roa_b,exceptions,36
roa_b,hold_slack_ns,0.092263
roa_b,max_delays_ns,108.75
roa_b,period_ns,10
roa_b,power_mw,86.5101
roa_b,setup_slack_ns,0.446287
roa_b,synth_cells,26440
roa_b,timed_endpoints,76316
roa_b,wire_length_um,3.00874e+06
roa_b_eco1,bench_line_cycles,1024
roa_b_eco1,cell_area_um2,481638
roa_b_eco1,core_area_um2,6.15352e+06
roa_b_eco1,die_area_um2,6.25916e+06
roa_b_eco1,excepted_endpoints,15468
roa_b_eco1,exceptions,34
roa_b_eco1,hold_slack_ns,0.047734
roa_b_eco1,max_delays_ns,91.666
roa_b_eco1,period_ns,13.333
roa_b_eco1,power_mw,106.707
roa_b_eco1,setup_slack_ns,0.983572
roa_b_eco1,synth_cells,26961
roa_b_eco1,timed_endpoints,47841
roa_b_eco1,wire_length_um,2.82005e+06
