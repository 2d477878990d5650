# Synthesis of atrium_pm_compact at the slow corner: gatesyn tools/synth_compact.tcl OUT_DIR SDC flat RTL_FILES...
# It is tools/synth.tcl with the derivative's own bound on the loop recurrences. The released revisions keep that
# script as it is, so that their netlists rebuild byte for byte.

lassign $argv out_dir sdc_file netlist_form
if {$netlist_form ne "flat"} {
  error "the derivative is synthesized flat only"
}
set rtl_files [lrange $argv 3 end]
set kit $env(KIT_DIR)
set platform $env(PLATFORM_DIR)
set_thread_count 1

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Design
read_rtl -top atrium_pm -parameter AXES=3 {*}$rtl_files

# Register policy
# Both position copies and every other register keep their own flops, as in the base.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n}
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
link_design atrium_pm
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff $sdc_file

# Loop recurrences
# The loop clamp is in this RTL, so the base's bound of 4.4 ns would fall on the clamp itself and cost about 1,900
# cells. A first synthesis without a bound of its own ran the loops to the clock's edge (7.77 ns into an integrator
# against 7.04 required). At 5.75 ns they came out at 5.83 ns for 115 more cells; at 4.9 ns, 457 more.
set loop_registers [get_cells -hierarchical {*u_nco.phase* *u_nco.integ*}]
set_max_delay 5.75 -to $loop_registers

synthesize -stages $out_dir/stages

report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns >> $out_dir/timing.txt
set loop_registers [get_cells -hierarchical {*u_nco.phase* *u_nco.integ*}]
report_checks -to $loop_registers -path_count 8 > $out_dir/loops.txt
report_checks -to $loop_registers -path_count 300 -format end >> $out_dir/loops.txt
write_netlist $out_dir/atrium_pm.v
