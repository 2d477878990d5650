# Global routing, repair on its wires and antenna repair

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(CTS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl

# Layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "global route %-10s setup %7.3f hold %7.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair on routed estimates
# Routes between the bands and the north edge go round the SRAM strips, so they come out far longer than their
# placement estimate.
if {![info exists loop_reserve]} { set loop_reserve 2.2 }
set_max_delay [expr {7.5 - 0.25 - $loop_reserve}] -to [get_pins -hierarchical {*u_nco.phase*/D *u_nco.integ*/D}]
# The read-back holding register takes the lost-fringe flag as a new status bit, behind the selector's decode, so its
# inputs from the fabric's selector keep 0.3 ns of the crossing's bound in reserve.
set_max_delay [expr {7.5 - 0.3}] -ignore_clock_latency -from [get_clocks fab_clk] \
  -to [get_pins -hierarchical {u_readback_cdc.hold_data*/D}]
# scan_en is held by case analysis, so its buffer tree is repaired only when asked for. Its routes between the bands
# go round the strips too.
global_route -start_incremental
repair_design -case_ports -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "after repair %-10s setup %7.3f hold %7.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
global_connect
check_antennas -report_file $out/antenna.rpt

report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {slew cap fanout} > $out/groute_timing.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 >> $out/groute_timing.rpt
report_checks -path_delay max -scene func_slow -group_path_count 50 -format end >> $out/groute_timing.rpt
report_checks -path_delay min -group_path_count 50 -format end >> $out/groute_timing.rpt

write_guides $out/groute.guide
write_db $out/groute.odb
