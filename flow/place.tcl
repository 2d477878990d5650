# Electrical repair and detailed placement

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/read_kit.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)

read_db $::env(GPLACE_DB)
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, so it is buffered only when asked for.
repair_design -case_ports

# Loop recurrences
# The phase accumulator and the integrator of every channel keep loop_reserve of setup slack for a later loop change.
# Settings that name none are the base's, which keeps 2.2 ns for the loop clamp. In this session alone the paths into
# them are bounded that far inside the clock, so that repair works for the reserve.
if {![info exists loop_reserve]} { set loop_reserve 2.2 }
set_max_delay [expr {7.5 - 0.25 - $loop_reserve}] -to [get_pins -hierarchical {*u_nco.phase*/D *u_nco.integ*/D}]

# Setup repair on estimated wires. Registers with far, late loads, such as the applied loop configuration that every
# channel reads, may be copied next to their readers.
repair_timing -setup -copy_registers reset
global_connect
detailed_placement
improve_placement
check_placement -verbose

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
