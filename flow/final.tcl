# Fill cells, checks of the routed layout and the final views

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(DROUTE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl

# Fill
# Plain fill only: the kit's decap cells break rule M1.b in the DRC deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks of the routed layout
drt::check_drc -output_file $out/drc.rpt
set drc_report [open $out/drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas -report_file $out/antenna.rpt]
set wiring [check_wiring]
puts "routed layout: router DRC violations $violations, antenna violations $antennas, wiring faults $wiring"

write_db $out/atrium_pm.odb
write_def $out/atrium_pm.def
write_verilog $out/atrium_pm.v
