# Times a routed DEF in openroad with one input swapped at a time, for runs/timing_correlation.rst

set def $::env(TIMING_DEF)
set spef $::env(TIMING_SPEF)
set views $::env(TIMING_VIEWS)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set out $::env(TIMING_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $def

# Cell views
# kit: the kit's own, as the flow reads them. platform: the platform's older copy, as sign-off reads them. flat: the
# kit's with every input capacitance range removed, so that a pin has one capacitance for early and late paths.
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
switch $views {
  kit { set cell_view $kit/sg13g2_stdcell/lib/$cells.lib }
  platform { set cell_view $platform/lib/$cells.lib }
  flat {
    set cell_view [file dirname $out]/${cells}_flat.lib
    set source [open $kit/sg13g2_stdcell/lib/$cells.lib]
    set target [open $cell_view w]
    while {[gets $source line] >= 0} {
      if {![string match *capacitance_range* $line]} { puts $target $line }
    }
    close $source
    close $target
  }
}
read_liberty $cell_view
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$memories.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$memories.lib

# Constraints and parasitics, in sign-off's order
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/atrium_pm.func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef
if {[info exists ::env(TIMING_NO_CRPR)]} { set ::sta_crpr_enabled 0 }

# Paths, as start and end pins
set paths [dict get {
  compact {
    g_axis?1?.u_axis.u_nonlin_corr.vel_out?16?*/CLK g_axis?1?.u_axis.u_data_age.ext_pos?39?*/D
    u_readback_cdc.fab_sel_held?6?*/CLK u_readback_cdc.hold_data?2??_DFF*/D
    g_axis?1?.u_axis.u_nonlin_corr.vel_out?16?*/CLK g_axis?1?.u_axis.u_data_age.ext_pos?34?*/D
    cnt?0?*/CLK g_axis?1?.u_axis.u_data_age.ext_pos?21?*/D
    g_axis?1?.u_axis.u_nonlin_corr.vel_out?12?*/CLK g_axis?1?.u_axis.u_data_age.ext_pos?21?*/D
    cnt?0?*/CLK g_axis?1?.u_axis.u_data_age.ext_pos?34?*/D
  }
  base {
    g_axis?0?.u_axis.u_capture_ram.u_macro/A_CLK g_axis?0?.u_axis.u_capture.cap_rd_data?56?*/D
    g_axis?0?.u_axis.u_capture_ram.u_macro/A_CLK g_axis?0?.u_axis.u_capture.cap_rd_data?60?*/D
    g_axis?2?.u_axis.u_nonlin_corr.vel_out?9?*/CLK g_axis?2?.u_axis.u_data_age.ext_pos?39?*/D
  }
} $::env(TIMING_PATHS)]

set report [open $out.txt w]
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts $report "worst $side [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
if {$corner eq "slow"} {
  foreach {from to} $paths {
    set start [get_pins -hierarchical $from]
    set end [get_pins -hierarchical $to]
    set path [lindex [find_timing_paths -path_delay max -from $start -to $end] 0]
    if {$path eq ""} { error "no path from $from to $to" }
    puts $report [format "%8.4f  %s -> %s" [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {input_pin slew cap} \
      -digits 4 >> $out.rpt
  }
}
close $report
report_checks -path_delay $side -group_path_count 3 -format end -digits 4 >> $out.txt
