name,figure,value
atrium_pm,bench_position_interval_cycles,4
atrium_pm,cell_area_um2,1.08223e+06
atrium_pm,core_area_um2,3.22087e+06
atrium_pm,die_area_um2,3.27664e+06
atrium_pm,excepted_endpoints,2056
atrium_pm,exceptions,16
atrium_pm,hold_slack_ns,0.095413
atrium_pm,max_delays_ns,7.5
atrium_pm,period_ns,7.5
atrium_pm,power_mw,94.9533
atrium_pm,setup_slack_ns,0.087169
atrium_pm,synth_cells,60679
atrium_pm,timed_endpoints,38549
atrium_pm,wire_length_um,4.03723e+06
