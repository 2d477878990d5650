# Hand-off constraints: each mode's SDC with its port budgets tied to the register clock pins that carry the mean clock
# arrival of the routed layout, so that the file stands alone at the chip level

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set database $::env(FINAL_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl
read_spef $::env(FINAL_SPEF)

foreach {mode source target} [list func $::env(SDC_FUNC) $::env(HANDOFF_FUNC) shift $::env(SDC_SHIFT) $::env(HANDOFF_SHIFT)] {
  set_mode $mode
  set reference {}
  foreach clock {core_clk fab_clk} {
    set edge [at_mean_arrival $clock]
    set at [lsearch -exact $edge -reference_pin]
    if {$at < 0} { error "no reference pin for $clock in mode $mode" }
    dict set reference $clock [get_full_name [lindex $edge [expr {$at + 1}]]]
  }

  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $target w]
  puts $out "# atrium_pm, mode $mode, for integration: written from [file tail $source] on the routed layout."
  puts $out "# Port budgets count from the mean clock arrival at the block's registers, which the clock pins named here carry."
  set replaced 0
  foreach line $lines {
    if {[regexp {^source .*sdc\.tcl$} $line]} {
      incr replaced
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      puts $out "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]\]"
      incr replaced
      continue
    }
    puts $out $line
  }
  close $out
  if {$replaced != 3} { error "$source: $replaced of the 3 lines for the mean clock arrival found" }
  puts "$target: core_clk at [dict get $reference core_clk], fab_clk at [dict get $reference fab_clk]"
}
