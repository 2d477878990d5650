# Clock trees at one corner: every clock net with its sinks and slew, and the insertion delay of every sink
# The sign-off times one corner in a session, and so does this report, so each pin reads that corner's values alone.

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)

set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner\t$corner"

proc is_reserved {name} {
  foreach pattern $::reserved_leaf_registers {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock nets from each clock port through buffers, inverters and clock gates
foreach port {core_clk fab_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver "port $port"
    set sinks 0
    set registers 0
    set reserved 0
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver "[$inst getName] $master"
        continue
      }
      # Antenna diodes are no sinks, and the fanout limit leaves them aside.
      if {[string match sg13g2_antenna* $master]} {
        puts $report "diode\t$port\t[pin_name $iterm]"
        continue
      }
      incr sinks
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        lappend queue [[lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0] getNet]
      } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        set pin_object [get_pins [pin_name $iterm]]
        puts $report [format "macro\t%s\t%s\t%.4f\t%.4f\t%.4f" $port [pin_name $iterm] \
          [get_property $pin_object arrival_min_rise] [get_property $pin_object arrival_max_rise] $slew]
      } elseif {$pin eq "CLK" && [string match sg13g2_*df* $master]} {
        incr registers
        if {[is_reserved [$inst getName]]} { incr reserved }
        set pin_object [get_pins [pin_name $iterm]]
        puts $report [format "register\t%s\t%s\t%.4f\t%.4f\t%.4f" $port [pin_name $iterm] \
          [get_property $pin_object arrival_min_rise] [get_property $pin_object arrival_max_rise] $slew]
      } else {
        puts $report "other\t$port\t[pin_name $iterm]\t$master"
      }
    }
    puts $report [format "net\t%s\t%s\t%s\t%d\t%d\t%d\t%.4f" $port [$net getName] $driver $sinks $registers $reserved $worst_slew]
  }
}
close $report
