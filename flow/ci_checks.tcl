# Flow checks of a placed database. Any finding ends the run with exit 1.

source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(CHECK_DB)

set findings {}

# Every object query of the constraints must match something. Queries with -quiet are probes of the helper procs.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      global findings
      lappend findings "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}

# Unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} { lappend findings "timing setup: [string trim $line]" }
}

# Macros: placed and fixed, R0, on the manufacturing grid, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend findings "macro $name is not fixed ([$inst getPlacementStatus])" }
  if {[$inst getOrient] ne "R0"} { lappend findings "macro $name is [$inst getOrient], not R0" }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend findings "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend findings "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on a supply net, and each supply net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} { lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
if {$open_pins > 10} { lappend findings "... $open_pins supply pins are not connected in all" }
# Cells of a global placement are not yet on their rows, so only the grid itself is checked there.
set grid_options [expr {$::env(CHECK_STAGE) eq "global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message] || $message == 0} {
    lappend findings "supply net $net is not one connected grid: $message"
  }
}

puts "flow checks on $::env(CHECK_DB) with $::env(CHECK_SDC): [llength $findings] findings"
foreach finding $findings { puts "  $finding" }
if {[llength $findings]} { exit 1 }
