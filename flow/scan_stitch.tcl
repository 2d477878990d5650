# Scan chains by location
# The core_clk flops are cut into vertical slabs of equal count, one chain each, and every slab is walked in columns,
# up and down in turn, so that a chain starts and ends near its pins on the south edge. The fab_clk flops form the
# last chain. A synchronizer's second stage follows its first stage, so no chain ends on a first stage and the first
# stage still feeds only its own second stage.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_out $::env(STAGE_DIR)/scan_chains.txt

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock domain: the clock port behind a pin, through buffers and clock gates
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp_* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# The signal behind a pin, through buffers
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
  }
  if {$driver ne ""} { return $driver }
  foreach bterm [$net getBTerms] { return $bterm }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# Synchronizer first stages: data from a flop of the other clock or from a reset port, or a constant behind a reset
# taken straight from a port (a reset synchronizer)
set first_stages {}
foreach inst $scan_flops {
  set d_net [[$inst findITerm D] getNet]
  set reset_net [[$inst findITerm RESET_B] getNet]
  set origin [expr {$d_net eq "NULL" ? "" : [source_of $d_net]}]
  set first 0
  if {[string match *dbBTerm* $origin]} {
    if {[$origin getName] ni {core_clk fab_clk}} { set first 1 }
  } elseif {$origin ne ""} {
    set driver [$origin getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*df* $master] && $domain($driver) ne $domain($inst)} { set first 1 }
    if {[regexp {^sg13g2_tie} $master] && $reset_net ne "NULL" && [string match *dbBTerm* [source_of $reset_net]]} { set first 1 }
  }
  if {$first} {
    lappend first_stages $inst
    set is_first($inst) 1
  }
}

# Slabs and columns
proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc walk {flops columns} {
  set placed [lmap inst $flops { concat $inst [location $inst] }]
  set placed [lsort -real -index 1 $placed]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $placed [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]
    set column [lsort -real -index 2 $column]
    if {$c % 2} { set column [lreverse $column] }
    lappend order {*}[lmap entry $column { lindex $entry 0 }]
  }
  return $order
}

set core_flops {}
set fab_flops {}
foreach inst $scan_flops {
  switch $domain($inst) {
    core_clk { lappend core_flops $inst }
    fab_clk { lappend fab_flops $inst }
    default { error "scan flop [$inst getName] has no clock port ($domain($inst))" }
  }
}

set by_x [lsort -real -index 1 [lmap inst $core_flops { concat $inst [location $inst] }]]
set per_chain [expr {int(ceil([llength $by_x] / double($scan_chains_core)))}]
set chains {}
for {set i 0} {$i < $scan_chains_core} {incr i} {
  set slab [lmap entry [lrange $by_x [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]] { lindex $entry 0 }]
  lappend chains [walk $slab 8]
}
lappend chains [walk $fab_flops 4]

# Second stages right behind their first stages
proc second_stage {inst} {
  global domain
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} { return "" }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![info exists domain($second)] || $domain($second) ne $domain($inst)} { return "" }
  return $second
}
foreach inst $first_stages {
  set second [second_stage $inst]
  if {$second ne ""} {
    set second_of($inst) $second
    set follows($second) 1
  }
}
set ordered {}
foreach chain $chains {
  set result {}
  foreach inst $chain {
    if {[info exists follows($inst)]} continue
    lappend result $inst
    if {[info exists second_of($inst)]} { lappend result $second_of($inst) }
  }
  # A chain never ends on a first stage: the nearest plain flop before it moves to the end.
  if {[info exists is_first([lindex $result end])]} {
    for {set j [expr {[llength $result] - 1}]} {$j >= 0} {incr j -1} {
      set inst [lindex $result $j]
      if {![info exists is_first($inst)] && ![info exists follows($inst)]} break
    }
    if {$j < 0} { error "every flop of a scan chain is a synchronizer stage" }
    set result [concat [lreplace $result $j $j] [list [lindex $result $j]]]
  }
  lappend ordered $result
}

# Stitching
# Each chain enters and leaves through an AND with scan_en. In functional mode its scan output then stays at 0, as in
# the RTL, and its first scan flop sees a constant instead of an untimed input.
set gate [$db findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $chains_out w]
set index 0
foreach chain $ordered {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

  # The RTL ties scan_out low until the chains exist.
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set in_use 1 } }
      if {!$in_use} { odb::dbInst_destroy $tie }
    }
  }

  set head [odb::dbInst_create $block $gate "scan_in_gate_$index"]
  [$head findITerm A] connect $scan_in
  [$head findITerm B] connect $scan_enable
  set previous [odb::dbNet_create $block "scan_in_gated_$index"]
  [$head findITerm X] connect $previous
  $head setLocation {*}[lmap v [location [lindex $chain 0]] { expr {int($v * $dbu)} }]
  $head setPlacementStatus PLACED

  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$q getNet]
  }
  set tail [odb::dbInst_create $block $gate "scan_out_gate_$index"]
  [$tail findITerm A] connect $previous
  [$tail findITerm B] connect $scan_enable
  [$tail findITerm X] connect $scan_out
  $tail setLocation {*}[lmap v [location [lindex $chain end]] { expr {int($v * $dbu)} }]
  $tail setPlacementStatus PLACED

  puts $report "chain $index $domain([lindex $chain 0]) [llength $chain]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan chain $index: $domain([lindex $chain 0]), [llength $chain] flops"
  incr index
}
close $report
