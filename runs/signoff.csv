name,figure,value
atrium_pm,bench_position_interval_cycles,4
atrium_pm,cell_area_um2,1.09893e+06
atrium_pm,core_area_um2,3.22087e+06
atrium_pm,die_area_um2,3.27664e+06
atrium_pm,excepted_endpoints,2054
atrium_pm,exceptions,16
atrium_pm,hold_slack_ns,0.081024
atrium_pm,max_delays_ns,7.5
atrium_pm,period_ns,7.5
atrium_pm,power_mw,96.2577
atrium_pm,setup_slack_ns,0.117947
atrium_pm,synth_cells,60807
atrium_pm,timed_endpoints,38548
atrium_pm,wire_length_um,4.0284e+06
atrium_pm_compact,bench_position_interval_cycles,4
atrium_pm_compact,cell_area_um2,1.08766e+06
atrium_pm_compact,core_area_um2,2.57516e+06
atrium_pm_compact,die_area_um2,2.62549e+06
atrium_pm_compact,excepted_endpoints,2068
atrium_pm_compact,exceptions,16
atrium_pm_compact,hold_slack_ns,0.074078
atrium_pm_compact,max_delays_ns,7.5
atrium_pm_compact,period_ns,7.5
atrium_pm_compact,power_mw,94.4507
atrium_pm_compact,setup_slack_ns,0.167874
atrium_pm_compact,synth_cells,60319
atrium_pm_compact,timed_endpoints,38669
atrium_pm_compact,wire_length_um,3.82846e+06
atrium_pm_compact_wrap,bench_position_interval_cycles,4
atrium_pm_compact_wrap,cell_area_um2,1.08864e+06
atrium_pm_compact_wrap,core_area_um2,2.57516e+06
atrium_pm_compact_wrap,die_area_um2,2.62549e+06
atrium_pm_compact_wrap,eco_instances,69
atrium_pm_compact_wrap,excepted_endpoints,2068
atrium_pm_compact_wrap,exceptions,16
atrium_pm_compact_wrap,hold_slack_ns,0.074078
atrium_pm_compact_wrap,max_delays_ns,7.5
atrium_pm_compact_wrap,period_ns,7.5
atrium_pm_compact_wrap,power_mw,94.4525
atrium_pm_compact_wrap,setup_slack_ns,0.167858
atrium_pm_compact_wrap,synth_cells,60382
atrium_pm_compact_wrap,timed_endpoints,38669
atrium_pm_compact_wrap,wire_length_um,3.8314e+06
atrium_pm_eco1,bench_position_interval_cycles,4
atrium_pm_eco1,cell_area_um2,1.09997e+06
atrium_pm_eco1,core_area_um2,3.22087e+06
atrium_pm_eco1,die_area_um2,3.27664e+06
atrium_pm_eco1,eco_instances,99
atrium_pm_eco1,excepted_endpoints,2054
atrium_pm_eco1,exceptions,16
atrium_pm_eco1,hold_slack_ns,0.081024
atrium_pm_eco1,max_delays_ns,7.5
atrium_pm_eco1,period_ns,7.5
atrium_pm_eco1,power_mw,96.3172
atrium_pm_eco1,setup_slack_ns,0.117944
atrium_pm_eco1,synth_cells,61482
atrium_pm_eco1,timed_endpoints,38548
atrium_pm_eco1,wire_length_um,4.03584e+06
atrium_pm_eco1_wrap,bench_position_interval_cycles,4
atrium_pm_eco1_wrap,cell_area_um2,1.10094e+06
atrium_pm_eco1_wrap,core_area_um2,3.22087e+06
atrium_pm_eco1_wrap,die_area_um2,3.27664e+06
atrium_pm_eco1_wrap,eco_instances,69
atrium_pm_eco1_wrap,excepted_endpoints,2054
atrium_pm_eco1_wrap,exceptions,16
atrium_pm_eco1_wrap,hold_slack_ns,0.081024
atrium_pm_eco1_wrap,max_delays_ns,7.5
atrium_pm_eco1_wrap,period_ns,7.5
atrium_pm_eco1_wrap,power_mw,96.318
atrium_pm_eco1_wrap,setup_slack_ns,0.11867
atrium_pm_eco1_wrap,synth_cells,61522
atrium_pm_eco1_wrap,timed_endpoints,38548
atrium_pm_eco1_wrap,wire_length_um,4.03738e+06
atrium_pm_eco2,bench_position_interval_cycles,4
atrium_pm_eco2,cell_area_um2,1.1006e+06
atrium_pm_eco2,core_area_um2,3.22087e+06
atrium_pm_eco2,die_area_um2,3.27664e+06
atrium_pm_eco2,eco_instances,49
atrium_pm_eco2,excepted_endpoints,2066
atrium_pm_eco2,exceptions,16
atrium_pm_eco2,hold_slack_ns,0.085116
atrium_pm_eco2,max_delays_ns,7.5
atrium_pm_eco2,period_ns,7.5
atrium_pm_eco2,power_mw,96.2961
atrium_pm_eco2,setup_slack_ns,0.117342
atrium_pm_eco2,synth_cells,61611
atrium_pm_eco2,timed_endpoints,38563
atrium_pm_eco2,wire_length_um,4.04825e+06
atrium_pm_eco2_wrap,bench_position_interval_cycles,4
atrium_pm_eco2_wrap,cell_area_um2,1.10157e+06
atrium_pm_eco2_wrap,core_area_um2,3.22087e+06
atrium_pm_eco2_wrap,die_area_um2,3.27664e+06
atrium_pm_eco2_wrap,eco_instances,69
atrium_pm_eco2_wrap,excepted_endpoints,2066
atrium_pm_eco2_wrap,exceptions,16
atrium_pm_eco2_wrap,hold_slack_ns,0.08527
atrium_pm_eco2_wrap,max_delays_ns,7.5
atrium_pm_eco2_wrap,period_ns,7.5
atrium_pm_eco2_wrap,power_mw,96.2969
atrium_pm_eco2_wrap,setup_slack_ns,0.118066
atrium_pm_eco2_wrap,synth_cells,61665
atrium_pm_eco2_wrap,timed_endpoints,38563
atrium_pm_eco2_wrap,wire_length_um,4.04979e+06
atrium_pm_eco3,bench_position_interval_cycles,4
atrium_pm_eco3,cell_area_um2,1.10533e+06
atrium_pm_eco3,core_area_um2,3.22087e+06
atrium_pm_eco3,die_area_um2,3.27664e+06
atrium_pm_eco3,eco_instances,271
atrium_pm_eco3,excepted_endpoints,2066
atrium_pm_eco3,exceptions,16
atrium_pm_eco3,hold_slack_ns,0.08437
atrium_pm_eco3,max_delays_ns,7.5
atrium_pm_eco3,period_ns,7.5
atrium_pm_eco3,power_mw,96.7577
atrium_pm_eco3,setup_slack_ns,0.072053
atrium_pm_eco3,synth_cells,62069
atrium_pm_eco3,timed_endpoints,38668
atrium_pm_eco3,wire_length_um,4.07673e+06
atrium_pm_eco3_wrap,bench_position_interval_cycles,4
atrium_pm_eco3_wrap,cell_area_um2,1.1063e+06
atrium_pm_eco3_wrap,core_area_um2,3.22087e+06
atrium_pm_eco3_wrap,die_area_um2,3.27664e+06
atrium_pm_eco3_wrap,eco_instances,69
atrium_pm_eco3_wrap,excepted_endpoints,2066
atrium_pm_eco3_wrap,exceptions,16
atrium_pm_eco3_wrap,hold_slack_ns,0.084272
atrium_pm_eco3_wrap,max_delays_ns,7.5
atrium_pm_eco3_wrap,period_ns,7.5
atrium_pm_eco3_wrap,power_mw,96.7584
atrium_pm_eco3_wrap,setup_slack_ns,0.072818
atrium_pm_eco3_wrap,synth_cells,62159
atrium_pm_eco3_wrap,timed_endpoints,38668
atrium_pm_eco3_wrap,wire_length_um,4.07827e+06
atrium_pm_wrap,bench_position_interval_cycles,4
atrium_pm_wrap,cell_area_um2,1.0999e+06
atrium_pm_wrap,core_area_um2,3.22087e+06
atrium_pm_wrap,die_area_um2,3.27664e+06
atrium_pm_wrap,eco_instances,69
atrium_pm_wrap,excepted_endpoints,2054
atrium_pm_wrap,exceptions,16
atrium_pm_wrap,hold_slack_ns,0.081024
atrium_pm_wrap,max_delays_ns,7.5
atrium_pm_wrap,period_ns,7.5
atrium_pm_wrap,power_mw,96.2585
atrium_pm_wrap,setup_slack_ns,0.118673
atrium_pm_wrap,synth_cells,60993
atrium_pm_wrap,timed_endpoints,38548
atrium_pm_wrap,wire_length_um,4.02994e+06
