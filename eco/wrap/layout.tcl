# Position wrap, patched into a routed revision
# Where the samples of the output filter's sum of four (as u1 shows), or a stage's own register, lie next to an end
# of the range (top bits 01 or 10), the existing adders are given their operands' top bit inverted, which takes the
# values half a range round, and the result's top bit is inverted back. Only the top bit of each operand changes, and it is
# early, so the late adder outputs pass one XOR at most. Each operand's top bit is inverted only for the loads that
# lead to the register that the turned adder computes. A load that leads to two such registers, which synthesis
# makes of an inverter shared by two stages, is split in two.

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_scenes.tcl
source $::env(ECO_DIR)/eco_lib.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement

# Axes, found by their sum-of-four registers
set units {}
foreach name [dict keys $eco_registers] {
  if {[regexp {^(.*u_unwrap)\.s4\\\[41\\\]$} $name -> prefix]} { lappend units $prefix }
}
set units [lsort $units]
if {[llength $units] != 3} { eco_fail "found [llength $units] axes, not 3" }

# The registers of the unwrap that a load leads to, through logic, by RTL name (memoized by instance)
set wrap_reach [dict create]
set wrap_twins 0
proc wrap_registers {iterm prefix} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set name [$inst getName]
    if {[string first "$prefix." $name] == 0 && [regexp {^([a-z0-9_]+)} [string range $name [string length "$prefix."] end] -> register]} {
      return [list $register]
    }
    return [list plain]
  }
  if {[dict exists $::wrap_reach $inst]} { return [dict get $::wrap_reach $inst] }
  dict set ::wrap_reach $inst {}
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      foreach register [wrap_registers $load $prefix] {
        if {[lsearch -exact $found $register] < 0} { lappend found $register }
      }
    }
  }
  dict set ::wrap_reach $inst $found
  return $found
}

# The kind of a load: the turned register that it alone leads to, plain where it leads to none of them or is a
# register's own pin, or shared
proc wrap_kind {load prefix turned} {
  set master [[$load getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} { return plain }
  set kinds {}
  foreach register [wrap_registers $load $prefix] {
    set kind [expr {[lsearch -exact $turned $register] >= 0 ? $register : "plain"}]
    if {[lsearch -exact $kinds $kind] < 0} { lappend kinds $kind }
  }
  if {[llength $kinds] == 0} { return plain }
  if {[llength $kinds] == 1} { return [lindex $kinds 0] }
  return shared
}

proc wrap_sort_loads {net prefix turned} {
  set sorted [dict create]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {[lsearch -exact $::eco_added [$load getInst]] >= 0} continue
    dict lappend sorted [wrap_kind $load $prefix $turned] $load
  }
  return $sorted
}

# A new cell's anchor: the middle of the loads that it takes over, so that the old driver keeps the long wire
proc wrap_centre {loads fallback} {
  if {![llength $loads]} { return [eco_location $fallback] }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [eco_location [$load getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# The top bit of one operand, inverted where the adder is turned, for the loads that lead to the turned registers.
# round is a dict of register and its turn net. A shared inverter or buffer stays on one of the nets and gets a twin
# for each other, with the loads of each kind.
proc wrap_invert_top {net prefix round tag} {
  set turned [dict keys $round]
  set sorted [wrap_sort_loads $net $prefix $turned]
  set nets [dict create plain $net]
  foreach register $turned {
    set loads {}
    if {[dict exists $sorted $register]} { set loads [dict get $sorted $register] }
    if {[dict exists $sorted shared]} { set loads [concat $loads [dict get $sorted shared]] }
    set flipped [eco_new_net "${tag}_${register}"]
    eco_cell "${tag}_${register}_invert" sg13g2_xor2_1 [list A $net B [dict get $round $register] X $flipped] \
      {*}[wrap_centre $loads [[eco_driver $net] getInst]]
    dict set nets $register $flipped
    if {[dict exists $sorted $register]} {
      foreach load [dict get $sorted $register] { eco_connect $load $flipped }
    }
  }
  if {![dict exists $sorted shared]} return
  foreach load [dict get $sorted shared] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf)_} $master]} { eco_fail "[$inst getName] ($master) leads to several kinds of register" }
    set inner [wrap_sort_loads [[eco_output $inst] getNet] $prefix $turned]
    if {[dict exists $inner shared]} { eco_fail "the loads of [$inst getName] lead to several kinds of register" }
    set first 1
    foreach kind [dict keys $inner] {
      if {$first} {
        eco_connect $load [dict get $nets $kind]
        set first 0
        continue
      }
      set twin_name "${tag}_${kind}_twin[incr ::wrap_twins]"
      set twin_net [eco_new_net $twin_name]
      set twin [eco_cell "${twin_name}_cell" $master [list A [dict get $nets $kind]] {*}[eco_location $inst]]
      eco_connect [eco_output $twin] $twin_net
      foreach inner_load [dict get $inner $kind] { eco_connect $inner_load $twin_net }
    }
  }
}

# A register bit's output net
proc wrap_output {prefix register bit} {
  set flop [eco_register "$prefix.$register\\\[$bit\\\]"]
  return [[$flop findITerm Q] getNet]
}

# The result's top bit inverted back. Where an XOR gate of its own forms that bit, the inversion goes into the input
# with more slack, so that the late carry passes no new cell; otherwise it sits at the register's D pin.
proc wrap_pin_slack {iterm} {
  set path [find_timing_paths -through [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -scenes func_slow -path_delay max]
  if {$path eq ""} { return 1e9 }
  return [get_property [lindex $path 0] slack]
}

proc wrap_turn_back {prefix register bit round tag} {
  set flop [eco_register "$prefix.$register\\\[$bit\\\]"]
  set source [eco_d_source $flop]
  set alone 1
  for {set net [[eco_output $source] getNet]} {1} {set net [[eco_output [$load getInst]] getNet]} {
    if {[eco_sinks $net] != 1} { set alone 0; break }
    foreach load [$net getITerms] { if {![$load isOutputSignal]} break }
    if {[$load getInst] eq $flop} break
  }
  if {$alone && [regexp {^sg13g2_xn?or2_} [[$source getMaster] getName]]} {
    set pins [list [$source findITerm A] [$source findITerm B]]
    set pin [lindex $pins [expr {[wrap_pin_slack [lindex $pins 1]] > [wrap_pin_slack [lindex $pins 0]] ? 1 : 0}]]
  } else {
    set pin [$flop findITerm D]
  }
  set old [$pin getNet]
  set new [eco_new_net "${tag}_${register}_back"]
  eco_connect $pin $new
  eco_cell "${tag}_${register}_turn_back" sg13g2_xor2_1 [list A $old B $round X $new] {*}[eco_location [$pin getInst]]
  puts "turned back: $prefix.$register\[$bit\] at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

set axis 0
foreach prefix $units {
  set tag "wrap_axis$axis"
  set wrap_reach [dict create]

  # Top bits of the filter's registers, and u, the newest sample, from the cell that drives u1's D input
  foreach {register hi lo} {s4 41 40 z1 42 41 z2 42 41 z3 42 41 z4 42 41 u1 39 38 u2 39 38 u3 39 38} {
    set top($register) [wrap_output $prefix $register $hi]
    set next($register) [wrap_output $prefix $register $lo]
  }
  set top(u) [[eco_output [eco_d_source [eco_register "$prefix.u1\\\[39\\\]"]]] getNet]

  # When each adder turns: where u1, or the stage's own register, lies next to an end of the range
  foreach register {u1 z1 z2 z3 z4} {
    set near($register) [eco_new_net "${tag}_${register}_near_end"]
    eco_cell "${tag}_${register}_near_end_test" sg13g2_xor2_1 [list A $top($register) B $next($register) X $near($register)] \
      {*}[eco_location [[eco_driver $top($register)] getInst]]
  }
  set round(s4) $near(u1)
  foreach stage {z1 z2 z3 z4} {
    set round($stage) $near($stage)
  }

  # Operands: the four samples into s4; s4 into z1; each stage's register into its own stage and the next
  foreach sample {u u1 u2 u3} {
    wrap_invert_top $top($sample) $prefix [dict create s4 $round(s4)] "${tag}_${sample}_top"
  }
  wrap_invert_top $top(s4) $prefix [dict create z1 $round(z1)] "${tag}_s4_top"
  wrap_invert_top $top(z1) $prefix [dict create z1 $round(z1) z2 $round(z2)] "${tag}_z1_top"
  wrap_invert_top $top(z2) $prefix [dict create z2 $round(z2) z3 $round(z3)] "${tag}_z2_top"
  wrap_invert_top $top(z3) $prefix [dict create z3 $round(z3) z4 $round(z4)] "${tag}_z3_top"
  wrap_invert_top $top(z4) $prefix [dict create z4 $round(z4)] "${tag}_z4_top"

  # Results turned back
  wrap_turn_back $prefix s4 41 $round(s4) $tag
  foreach stage {z1 z2 z3 z4} {
    wrap_turn_back $prefix $stage 42 $round($stage) $tag
  }
  incr axis
}

# Every touched net within the kit's fanout limit, and no new cell named like a net, which a netlist cannot hold
foreach net $eco_touched_nets {
  if {[eco_sinks $net] > 8} { eco_fail "[$net getName] drives [eco_sinks $net] loads" }
}
foreach inst $eco_added {
  if {[$block findNet [$inst getName]] ne "NULL"} { eco_fail "[$inst getName] names a net too" }
}

eco_finish $out
