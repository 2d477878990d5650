# Global placement and scan stitching

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/read_kit.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

# Chains by the first placement, then placement again from there
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect
global_placement -incremental -density $place_density

write_db $out/gplace.odb
write_def $out/gplace.def
write_verilog $out/gplace.v
