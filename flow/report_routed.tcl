# Routed timing at the slow and fast corners in both modes, on extracted parasitics

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(FINAL_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl

# The extraction reaches the timer only through its SPEF. Each corner reads it with its own capacitance unit, as
# sign-off does: the slow corner with the maximum capacitance, the fast one with the minimum.
source $::env(FLOW_DIR)/extraction.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/atrium_pm.spef
foreach {corner factor} $corner_capacitance {
  set nominal [open $out/atrium_pm.spef]
  set scaled [open $out/atrium_pm_$corner.spef w]
  set found 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      puts $scaled $line
      break
    }
    puts $scaled $line
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  if {!$found} { error "no capacitance unit in $out/atrium_pm.spef" }
  foreach mode {func shift} { read_spef -corner ${mode}_$corner $out/atrium_pm_$corner.spef }
}

set report [open $out/timing.rpt w]
set scenes {func_slow func_fast shift_slow shift_fast}

# Worst and total slack by scene
puts $report [format "%-12s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene $scenes {
  puts $report [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts $report ""

# Recurrences and arctangent rings, by channel
# Each recurrence ends at its own register, so the worst setup slack into the register is the recurrence's slack. The
# slow corner of the functional mode sets it in every case, since shift runs at 40 ns.
proc slacks_into {pattern} {
  set found {}
  foreach pin [get_pins -hierarchical $pattern] {
    if {[regexp {^(.*)\.u_(nco|atan)\.(phase|integ|ring_a|ring_b)\\?\[} [get_full_name $pin] -> channel unit register]} {
      dict lappend found "[string map {\\ {}} $channel] $register" [get_property $pin slack_max]
    }
  }
  return $found
}
set rows [dict merge [slacks_into {*u_nco.phase*/D *u_nco.integ*/D}] [slacks_into {*u_atan.ring_a*/D *u_atan.ring_b*/D}]]
if {[dict size $rows] != 16} { error "found [dict size $rows] loop and ring registers, not 16 (four channels)" }
puts $report [format "%-40s %-8s %10s %6s" channel register slack bits]
foreach key [lsort [dict keys $rows]] {
  lassign $key channel register
  set values [dict get $rows $key]
  puts $report [format "%-40s %-8s %10.3f %6d" $channel $register [tcl::mathfunc::min {*}$values] [llength $values]]
}
puts $report ""
close $report

foreach scene {func_slow shift_slow} {
  report_checks -path_delay max -scene $scene -group_path_count 3 -fields {slew cap fanout} >> $out/timing.rpt
}
foreach scene {func_fast shift_fast} {
  report_checks -path_delay min -scene $scene -group_path_count 3 >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
