# Skew, setup and hold repair behind the clock trees, and detailed placement

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(TREES_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl
estimate_parasitics -placement

# Each level of the trees was balanced alone, so the whole tree is evened out once more. Left alone, this moves
# sinks up to the kit's fanout limit of 8, so the limit is held at the leaf size meanwhile.
foreach mode {func shift} {
  set_mode $mode
  set_max_fanout $cts_leaf_sinks [current_design]
}
repair_clock_tree -max_skew $cts_max_skew -no_timing
foreach mode {func shift} {
  set_mode $mode
  set_max_fanout 8 [current_design]
}
set_mode func
estimate_parasitics -placement

# Loop recurrences
# As in placement, the paths into the phase and integrator registers are bounded loop_reserve inside the clock in
# this session alone, so that repair keeps the reserve for a later loop change.
if {![info exists loop_reserve]} { set loop_reserve 2.2 }
set_max_delay [expr {7.5 - 0.25 - $loop_reserve}] -to [get_pins -hierarchical {*u_nco.phase*/D *u_nco.integ*/D}]

# Setup and hold at both corners and in both modes
# Hold gets a margin because the SRAM inputs ask for up to 0.35 ns of hold at the fast corner and their pins sit
# close to the flops that drive them.
repair_timing -setup -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "after repair %-10s setup %7.3f hold %7.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
