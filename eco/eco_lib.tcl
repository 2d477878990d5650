# Procedures shared by the layout patches of the late changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_added {}
set eco_farthest 0.0
set eco_touched_nets {}

proc eco_fail {message} {
  error "layout patch: $message"
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { eco_fail "no net $name" }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  return $inst
}

# Registers by their RTL name, the part of the instance name before the '$' of the flop's kind
proc eco_index_registers {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set cut [string first "\$_" $name]
    if {$cut > 0} { dict lappend ::eco_registers [string range $name 0 [expr {$cut - 1}]] $inst }
  }
}
set eco_registers [dict create]
eco_index_registers

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} { eco_fail "no register $name" }
  set found [dict get $::eco_registers $name]
  if {[llength $found] != 1} { eco_fail "[llength $found] registers named $name" }
  return [lindex $found 0]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  eco_fail "[$inst getName] has no output"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched_nets $net] < 0} { lappend ::eco_touched_nets $net }
}

# The nets that the late changes tap are held against repair; a patch lifts the hold for each edit and puts it back.
proc eco_held {net script} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  uplevel 1 $script
  if {$held} { $net setDoNotTouch 1 }
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    eco_held $old { $iterm disconnect }
  }
  eco_held $net { $iterm connect $net }
  eco_touch $net
}

# A new net and a new cell, placed at a point; pins is a list of pin and net pairs
proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { eco_fail "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  eco_touch $net
  return $net
}

proc eco_cell {name master pins x y} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { eco_fail "no cell $master" }
  if {[$::block findInst $name] ne "NULL"} { eco_fail "instance $name exists already" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "$master has no pin $pin" }
    eco_held $net { $iterm connect $net }
    eco_touch $net
  }
  set distance [eco_place $inst $x $y $name]
  set ::eco_farthest [expr {max($::eco_farthest, $distance)}]
  lappend ::eco_added $inst
  return $inst
}

proc eco_location {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

# Polarity of a net against the kept net behind it, through buffers and inverters: a list of the kept net and 0 or 1
proc eco_trace {net roots} {
  set parity 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[lsearch -exact $roots $net] >= 0} { return [list $net $parity] }
    set driver [eco_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      return {}
    }
  }
  return {}
}

# Nets that carry a kept net or its complement: the net itself and the outputs of the buffers and inverters behind it
proc eco_tree {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set next [list [[$inst findITerm X] getNet] $parity]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        continue
      }
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# A net of the tree with the given polarity that can take one more load within the kit's fanout limit of 8, the one
# with the fewest loads. Where every such net is full, a new inverter hangs on a net of the other polarity.
proc eco_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc eco_tree_net {root parity {tag ""}} {
  set best ""
  set other ""
  foreach entry [eco_tree $root] {
    lassign $entry net net_parity
    set loads [eco_sinks $net]
    if {$loads >= 8} continue
    if {$net_parity == $parity} {
      if {$best eq "" || $loads < $best_loads} {
        set best $net
        set best_loads $loads
      }
    } elseif {$other eq "" || $loads < $other_loads} {
      set other $net
      set other_loads $loads
    }
  }
  if {$best ne "" || $tag eq ""} { return $best }
  if {$other eq ""} { eco_fail "no net of [$root getName]'s tree has room for a load" }
  set net [eco_new_net "${tag}_net"]
  set driver [eco_driver $other]
  eco_cell "${tag}_inv" sg13g2_inv_2 [list A $other Y $net] {*}[eco_location [$driver getInst]]
  return $net
}

# The cell that computes a register's D input, behind any buffers that hold repair put there
proc eco_d_source {flop} {
  set net [[$flop findITerm D] getNet]
  while 1 {
    set driver [eco_driver $net]
    if {$driver eq ""} { eco_fail "D of [$flop getName] has no driver" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# Fill cells by row: each row's fill cells as a list of {xMin xMax instance}, sorted by xMin
set eco_fill_rows [dict create]
set eco_fill_removed 0
set eco_fill_added 0
proc eco_index_fill {} {
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend ::eco_fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  foreach y [dict keys $::eco_fill_rows] {
    dict set ::eco_fill_rows $y [lsort -integer -index 0 [dict get $::eco_fill_rows $y]]
  }
}

# Fill cells for a gap of a row, the widest first
proc eco_refill {x0 x1 y orient tag} {
  set site [expr {int(0.48 * $::dbu)}]
  set placed {}
  foreach sites {8 4 2 1} {
    set width [expr {$sites * $site}]
    while {$x1 - $x0 >= $width} {
      set name "${tag}_fill_[incr ::eco_fill_added]"
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_fill_$sites] $name]
      $inst setOrient $orient
      $inst setLocation $x0 $y
      $inst setPlacementStatus PLACED
      lappend placed [list $x0 [expr {$x0 + $width}] $inst]
      set x0 [expr {$x0 + $width}]
    }
  }
  if {$x0 != $x1} { eco_fail "a gap of [expr {$x1 - $x0}] units at y $y is off the site grid" }
  return $placed
}

# A new cell takes the place of fill cells nearest its anchor, so that no placed cell moves. The fill cells that it
# covers go, and the rest of their width is filled again.
proc eco_place {inst x y tag} {
  if {![dict size $::eco_fill_rows]} { eco_index_fill }
  set width [[$inst getMaster] getWidth]
  set site [expr {int(0.48 * $::dbu)}]
  set ax [expr {int($x * $::dbu)}]
  set ay [expr {int($y * $::dbu)}]
  set best ""
  foreach row_y [dict keys $::eco_fill_rows] {
    set dy [expr {abs($row_y - $ay)}]
    if {$dy > 40 * $::dbu} continue
    set run_start ""
    set run_end ""
    foreach entry [concat [dict get $::eco_fill_rows $row_y] [list {-1 -1 {}}]] {
      lassign $entry x0 x1 filler
      if {$run_end ne "" && $x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_end ne "" && $run_end - $run_start >= $width} {
        set at [expr {min(max($ax - $width / 2, $run_start), $run_end - $width)}]
        set at [expr {$run_start + (($at - $run_start) / $site) * $site}]
        set cost [expr {abs($at + $width / 2 - $ax) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $at] }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq ""} { eco_fail "no free sites near ($x, $y) for [$inst getName]" }
  lassign $best cost row_y at
  set end [expr {$at + $width}]
  set kept {}
  set orient ""
  foreach entry [dict get $::eco_fill_rows $row_y] {
    lassign $entry x0 x1 filler
    if {$x1 <= $at || $x0 >= $end} {
      lappend kept $entry
      continue
    }
    set orient [$filler getOrient]
    if {$x0 < $at} { set kept [concat $kept [eco_refill $x0 $at $row_y $orient $tag]] }
    if {$x1 > $end} { set kept [concat $kept [eco_refill $end $x1 $row_y $orient $tag]] }
    odb::dbInst_destroy $filler
    incr ::eco_fill_removed
  }
  dict set ::eco_fill_rows $row_y [lsort -integer -index 0 $kept]
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  return [expr {$cost / double($::dbu)}]
}

# The revision's chains file: the chains before the patch, with each new flop behind its neighbour. changes is a list
# of neighbour and new flop pairs; the result is the summary lines for the counts file.
proc eco_write_chains {start out changes} {
  set in [open $start]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set inserted 0
  set chains {}
  foreach line $lines {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
      lappend chains [list $index $clock]
      set members($index) {}
      set current $index
      continue
    }
    set name [string trim $line]
    lappend members($current) $name
    foreach change $changes {
      if {$name eq [lindex $change 0]} {
        lappend members($current) [lindex $change 1]
        incr inserted
      }
    }
  }
  if {$inserted != [llength $changes]} { eco_fail "placed $inserted of [llength $changes] new flops in the chains" }
  set chain_file [open $out/scan_chains.txt w]
  foreach chain $chains {
    lassign $chain index clock
    puts $chain_file "chain $index $clock [llength $members($index)]"
    foreach name $members($index) { puts $chain_file "  $name" }
  }
  close $chain_file

  set lines {}
  foreach change $changes { lappend lines "scan [join $change { -> }]" }
  return $lines
}

# Wires of every touched net are taken up and routed again; global_route -start_incremental comes before the edits
proc eco_route {out} {
  foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $out/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# The end of a patch: routing of the touched nets, the router's checks, the counts and the revision's files. Extra
# lines go into the counts file after the others.
proc eco_finish {out {extra {}}} {
  global_connect
  puts [format "patch: %d cells added, 0 moved, 0 resized; %d fill cells taken out and %d put in; new cells within %.1f um of their anchors" \
    [llength $::eco_added] $::eco_fill_removed $::eco_fill_added $::eco_farthest]

  eco_route $out
  global_connect
  check_placement -verbose

  drt::check_drc -output_file $out/drc.rpt
  set drc_report [open $out/drc.rpt]
  set violations [regexp -all {violation type} [read $drc_report]]
  close $drc_report
  set antennas [check_antennas -report_file $out/antenna.rpt]
  set wiring [check_wiring]
  puts "routed layout: router DRC violations $violations, antenna violations $antennas, wiring faults $wiring"

  set summary [open $out/patch.txt w]
  puts $summary "cells added [llength $::eco_added]"
  puts $summary "cells moved 0"
  puts $summary "cells resized 0"
  puts $summary "nets rerouted [llength $::eco_touched_nets]"
  puts $summary "fill cells taken out $::eco_fill_removed"
  puts $summary "fill cells put in $::eco_fill_added"
  foreach line $extra { puts $summary $line }
  foreach inst $::eco_added { puts $summary "added [$inst getName] [[$inst getMaster] getName]" }
  close $summary

  write_db $out/atrium_pm.odb
  write_def $out/atrium_pm.def
  write_verilog $out/atrium_pm.v
}
