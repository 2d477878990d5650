# Synthesis of atrium_pm at the slow corner: gatesyn tools/synth.tcl OUT_DIR SDC flat|hierarchical RTL_FILES...

lassign $argv out_dir sdc_file netlist_form
set rtl_files [lrange $argv 3 end]
set kit $env(KIT_DIR)
set platform $env(PLATFORM_DIR)

# One thread: at 8 threads the loop clamp's RTL gave three different netlists in three runs, while one thread gave
# the same netlist twice, and for the base and both late changes the same as one of the 8-thread runs.
set_thread_count 1

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Design
# AXES is 3; the environment may set another value for a trial count.
set axes [expr {[info exists env(AXES)] ? $env(AXES) : 3}]
read_rtl -top atrium_pm -parameter AXES=$axes {*}$rtl_files

# The hierarchical form only serves the cell counts by module.
if {$netlist_form eq "hierarchical"} {
  set_keep_hierarchy -all
}

# Register policy
# Both position copies and every other register keep their own flops, so that the duplicate survives and the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n}

# Scan flops are left for scan insertion, delay cells for hold repair.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

link_design atrium_pm

# Instantiated clock gates stay, also those whose enable synthesis could prove constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc_file

# Loop recurrences
# The phase accumulator and the integrator of every channel close in one cycle and keep 2.2 ns of setup slack in
# reserve for the loop clamp. Synthesis alone builds the paths into them to a tighter bound than the clock, so that
# the reserve is still there after placement.
if {$netlist_form eq "flat"} {
  set loop_registers [get_cells -hierarchical {*u_nco.phase* *u_nco.integ*}]
} else {
  set loop_registers [get_cells -hierarchical {phase* integ*}]
}
set_max_delay 4.4 -to $loop_registers

if {$netlist_form eq "flat"} {
  synthesize -stages $out_dir/stages
} else {
  synthesize
}

report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns >> $out_dir/timing.txt
write_netlist $out_dir/atrium_pm.v
