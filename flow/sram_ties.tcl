# SRAM tie pins
# The wrappers tie the BIST inputs, the bit masks and the delay selects of every SRAM. Repair shares such constants
# through buffers and inverters over long wires, and no repair sees the slew of a constant net, while the sign-off
# holds it to the SRAMs' own limit of 0.6 ns. Every tied SRAM input therefore gets a tie cell of its own below its pin,
# and the cells that served only these pins go.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_cells [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set tie_pins {0 L_LO 1 L_HI}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The constant on a net behind buffers and inverters, or nothing
proc constant_of {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set master [[[$driver getInst] getMaster] getName]
  if {$master eq "sg13g2_tielo"} { return 0 }
  if {$master eq "sg13g2_tiehi"} { return 1 }
  if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} { return "" }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input eq "NULL"} { return "" }
  set value [constant_of $input]
  if {$value eq "" || $kind eq "buf"} { return $value }
  return [expr {1 - $value}]
}

proc remove_if_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  set input [expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? "NULL" : [[$inst findITerm A] getNet]}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { remove_if_unread $input }
}

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
set count 0
foreach inst $macros {
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set value [constant_of $net]
    if {$value eq ""} continue
    set driver [driver_of $net]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} continue

    incr count
    set tie [odb::dbInst_create $block [dict get $tie_cells $value] "sram_tie_$count"]
    set tie_net [odb::dbNet_create $block "sram_tie_net_$count"]
    [$tie findITerm [dict get $tie_pins $value]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lassign [$iterm getAvgXY] found x y
    $tie setLocation [expr {int($x)}] [expr {$bottom - int(5 * $dbu)}]
    $tie setPlacementStatus PLACED
    remove_if_unread $net
  }
}
puts "sram ties: $count SRAM inputs got a tie cell of their own"
global_connect
detailed_placement
