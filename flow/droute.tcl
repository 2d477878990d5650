# Detailed routing

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(GROUTE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl
read_guides $::env(GUIDES)

set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires
# Routed wires to far loads come out longer than their global routes, most of all on the reference phase, which
# every axis reads. The loop reserve is bounded here as in the earlier repairs.
if {![info exists loop_reserve]} { set loop_reserve 2.2 }
set_max_delay [expr {7.5 - 0.25 - $loop_reserve}] -to [get_pins -hierarchical {*u_nco.phase*/D *u_nco.integ*/D}]
# The read-back holding register takes the lost-fringe flag as a new status bit, behind the selector's decode, so its
# inputs from the fabric's selector keep 0.3 ns of the crossing's bound in reserve.
set_max_delay [expr {7.5 - 0.3}] -ignore_clock_latency -from [get_clocks fab_clk] \
  -to [get_pins -hierarchical {u_readback_cdc.hold_data*/D}]
# scan_en is held by case analysis in both modes, which hides the slew of its buffer tree from the repair, and some
# of its routes go round the strips. The functional mode lets it switch in this session alone.
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_DIR)/extraction.tcl
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
  -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -design_args [list -case_ports -cap_margin $cap_margin -slew_margin $slew_margin] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

write_db $out/droute.odb
