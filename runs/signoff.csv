name,figure,value
atrium_pm,bench_position_interval_cycles,4
atrium_pm,cell_area_um2,1.09093e+06
atrium_pm,core_area_um2,3.22087e+06
atrium_pm,die_area_um2,3.27664e+06
atrium_pm,excepted_endpoints,2032
atrium_pm,exceptions,16
atrium_pm,hold_slack_ns,0.095333
atrium_pm,max_delays_ns,7.5
atrium_pm,period_ns,7.5
atrium_pm,power_mw,95.9235
atrium_pm,setup_slack_ns,0.08456
atrium_pm,synth_cells,60141
atrium_pm,timed_endpoints,37775
atrium_pm,wire_length_um,4.18323e+06
