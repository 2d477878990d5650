# Placed timing at the slow corner

source $::env(FLOW_DIR)/read_kit.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
estimate_parasitics -placement

set report [open $out/timing.rpt w]

proc endpoint_slacks {args} {
  with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1000000 -digits 3 }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+( \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> cell required arrival slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Setup by clock, then the recovery checks, the bounded crossings and the clock gate enables
puts $report [format "%-14s %10s %10s %10s" group WNS TNS endpoints]
foreach group {core_clk fab_clk asynchronous {path delay} {gated clock}} {
  set slacks [endpoint_slacks -path_group [list $group] -path_delay max]
  if {![llength $slacks]} {
    if {$group in {core_clk fab_clk}} { error "no timed endpoint on $group" }
    puts $report [format "%-14s %10s %10s %10d" $group - - 0]
    continue
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set total 0.0
  foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
  puts $report [format "%-14s %10.3f %10.3f %10d" $group $worst $total [llength $slacks]]
}
puts $report ""

# Loop recurrences
# The phase register closes the loop in one cycle through phase + freq + integ + prop, the integrator through its
# saturating add. Both end at their own registers, so the worst path into them is the recurrence's slack.
set recurrences {}
foreach pin [get_pins -hierarchical *u_nco.*/D] {
  if {[regexp {^(.*)\.u_nco\.(phase|integ)\\?\[} [get_full_name $pin] -> channel register]} {
    dict lappend recurrences "[string map {\\ {}} $channel] $register" [get_property $pin slack_max]
  }
}
if {[dict size $recurrences] != 8} { error "found the loop registers of [expr {[dict size $recurrences] / 2}] channels, not 4" }
puts $report [format "%-40s %-8s %10s %6s" channel register slack bits]
dict for {key values} $recurrences {
  lassign $key channel register
  if {[llength $values] != 32} { error "$channel $register has [llength $values] timed bits, not 32" }
  puts $report [format "%-40s %-8s %10.3f %6d" $channel $register [tcl::mathfunc::min {*}$values] [llength $values]]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $out/timing.rpt
report_checks -path_delay min -group_path_count 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
