# Step path checks, patched into the routed revision with the lost-fringe flag
# Each axis gets parity flops for rel_prev and step, formed from each register's D nets and checked at its Q nets,
# and twins of rel[15], pm[31] and pr[31] on their originals' D nets. Any check error joins the mismatch flop's input,
# sets the invalid flop and clears the settle count, which stays clear for the two cycles after. INJECT.BIT 63 flips
# the step parity flop's input.

source $::env(FLOW_DIR)/settings.tcl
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

proc q_net {register} {
  set net [[[eco_register $register] findITerm Q] getNet]
  if {$net eq "NULL"} { eco_fail "$register drives nothing" }
  return $net
}

proc d_net {register} {
  set net [[[eco_register $register] findITerm D] getNet]
  if {$net eq "NULL"} { eco_fail "$register has no D net" }
  return $net
}

# A net that carries the value of a tapped net and can take one more load
# Where every net of the tree is full, a scan successor's SCD moves behind a new buffer, whose output has room.
set tap_count 0
proc tap {net tag} {
  set tag "${tag}[incr ::tap_count]"
  if {![catch {eco_tree_net $net 0 $tag} found] && $found ne ""} { return $found }
  foreach entry [eco_tree $net] {
    lassign $entry branch parity
    if {$parity != 0} continue
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SCD"} continue
      set found [eco_new_net "${tag}_split"]
      eco_connect $iterm $found
      eco_cell "${tag}_split_buffer" sg13g2_buf_1 [list A $branch X $found] {*}[eco_location [$iterm getInst]]
      return $found
    }
  }
  eco_fail "no room on [$net getName] or its tree"
}

# The net behind a chain of buffers and inverters, with the chain's polarity
proc root_of {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      break
    }
  }
  list [$net getName] $parity
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [eco_location $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Tree of two-input XORs; leaves is a list of net, anchor and arrival. The two earliest signals are joined first, so
# that the latest leaf passes one gate, and each gate sits at its later input.
set xor_count 0
set xor_delay 0.35
proc xor_tree {tag leaves} {
  while {[llength $leaves] > 1} {
    set leaves [lsort -real -index 2 $leaves]
    lassign [lindex $leaves 0] first_net first_at first_time
    lassign [lindex $leaves 1] second_net second_at second_time
    set net [eco_new_net "${tag}_x[incr ::xor_count]"]
    eco_cell "${tag}_g$::xor_count" sg13g2_xor2_1 [list A $first_net B $second_net X $net] {*}$second_at
    set leaves [lreplace $leaves 0 1 [list $net $second_at [expr {max($first_time, $second_time) + $::xor_delay}]]]
  }
  return [lindex $leaves 0]
}

# Registers whose clock leaf drives a register that the clock check reserves room for
proc reserved_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    foreach pattern $::reserved_leaf_registers {
      if {[string match $pattern [[$iterm getInst] getName]]} { return 1 }
    }
  }
  return 0
}

# The flop's place in the chain: behind a neighbour on the chosen leaf, whose Q reaches its successor's SCD
# directly or through the scan path's buffers
proc scan_successor {flop} {
  set q [[$flop findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach iterm [$q getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    foreach entry [eco_tree [[$inst findITerm X] getNet]] {
      foreach load [[lindex $entry 0] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} { return $iterm }
      }
    }
  }
  return ""
}

# A new flop for a checked register group: on the emptiest unreserved leaf of the group's own clock, beside a
# neighbour on that leaf, with the neighbour's reset and scan enable where those nets have room, and after the
# neighbour in its scan chain
set chain_changes {}
set neighbours_used {}
proc check_flop {name group d_net q_name anchor} {
  set best ""
  foreach flop $group {
    if {[lsearch -exact $::neighbours_used $flop] >= 0} continue
    set clock [[$flop findITerm CLK] getNet]
    if {[reserved_leaf $clock]} continue
    set sinks [eco_sinks $clock]
    if {$sinks >= 8} continue
    if {[eco_sinks [[$flop findITerm Q] getNet]] >= 8} continue
    if {[scan_successor $flop] eq ""} continue
    # A leaf that would reach the fanout limit is taken only where no other has room, and one of seven only where
    # no leaf of fewer sinks lies within 200 um.
    set cost [expr {[distance $anchor [eco_location $flop]] + ($sinks >= 7 ? 100000 : 0) + ($sinks >= 6 ? 200 : 0)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $flop $clock $sinks] }
  }
  if {$best eq ""} { eco_fail "no leaf with room beside the flops of $name" }
  lassign $best cost neighbour clock sinks
  lappend ::neighbours_used $neighbour

  # Reset and scan enable: the net of the neighbour's tree, in the neighbour's polarity, nearest to it with room
  set pins [list CLK $clock D $d_net]
  set at [eco_location $neighbour]
  foreach pin {RESET_B SCE} {
    lassign [root_of [[$neighbour findITerm $pin] getNet]] root wanted
    set chosen ""
    foreach entry [eco_tree [eco_net $root]] {
      lassign $entry net parity
      if {$parity != $wanted || [eco_sinks $net] >= 8} continue
      set driver [eco_driver $net]
      if {$driver eq ""} continue
      set far [distance $at [eco_location [$driver getInst]]]
      if {$chosen eq "" || $far < [lindex $chosen 0]} { set chosen [list $far $net] }
    }
    if {$chosen eq ""} { eco_fail "no $pin net with room in the tree of $root" }
    lappend pins $pin [lindex $chosen 1]
    puts [format "check flop %s: %s from %s, driven %.1f um away" $name $pin [[lindex $chosen 1] getName] [lindex $chosen 0]]
  }

  set q [eco_new_net $q_name]
  set flop [eco_cell $name [[$neighbour getMaster] getName] [concat $pins [list Q $q]] {*}[eco_location $neighbour]]

  set successor [scan_successor $neighbour]
  eco_connect [$flop findITerm SCD] [[$neighbour findITerm Q] getNet]
  eco_connect $successor $q
  lappend ::chain_changes [list [$neighbour getName] [$flop getName]]
  puts "check flop $name: leaf [$clock getName] from $sinks to [expr {$sinks + 1}] sinks, after [$neighbour getName]"
  return $flop
}

proc group {prefix width} {
  set flops {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend flops [eco_register "$prefix\\\[$bit\\\]"] }
  return $flops
}

set axes {}
foreach name [dict keys $eco_registers] {
  if {[regexp {^g_axis\\\[(\d+)\\\]\.u_axis\.u_unwrap\.mismatch$} $name -> k]} { lappend axes $k }
}
set axes [lsort -integer $axes]
if {[llength $axes] != 3} { eco_fail "found [llength $axes] axes, not 3" }

foreach k $axes {
  set axis "g_axis\\\[$k\\\].u_axis"
  set unwrap "$axis.u_unwrap"
  set tag "eco3_axis$k"
  set rel_prev [group "$unwrap.rel_prev" 16]
  set step [group "$unwrap.step" 16]
  set rel [group "$unwrap.rel" 16]

  # Every register below resets to 0 and is kept in its own polarity; the invalid flop sets on reset, so synthesis
  # holds its complement.
  foreach register [concat $rel_prev $step $rel] {
    if {![string match {*$_DFF_PP0_} [$register getName]]} { eco_fail "[$register getName] is not a plain flop" }
  }
  set invalid [eco_register "$unwrap.invalid"]
  if {![string match {*$_DFFE_PP1P_} [$invalid getName]]} { eco_fail "[$invalid getName] is not the set flop expected" }

  # INJECT.BIT 63 in the cycle after the command lands
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} { lappend bits [tap [q_net "$unwrap.inject_bit\\\[$bit\\\]"] "${tag}_inject$bit"] }
  set pending [tap [q_net "$unwrap.inject_pending"] "${tag}_pending"]
  set anchor [eco_location [eco_register "$unwrap.inject_pending"]]
  set low [eco_new_net "${tag}_inject_low"]
  set inject [eco_new_net "${tag}_inject"]
  eco_cell "${tag}_inject_low_gate" sg13g2_and4_1 [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] \
    D [lindex $bits 3] X $low] {*}$anchor
  eco_cell "${tag}_inject_gate" sg13g2_and4_1 [list A [lindex $bits 4] B [lindex $bits 5] C $pending D $low X $inject] \
    {*}$anchor

  # Parity of rel_prev: formed from its D nets, which carry rel
  set leaves {}
  foreach flop $rel_prev {
    lappend leaves [list [tap [[$flop findITerm D] getNet] "${tag}_rel_prev_d"] [eco_location $flop] 0.0]
  }
  set formed [lindex [xor_tree "${tag}_rel_prev_gen" $leaves] 0]
  set rel_prev_parity [check_flop "$unwrap.rel_prev_parity\$_DFF_PP0_" $rel_prev $formed "$unwrap.rel_prev_parity" \
    [centre $rel_prev]]

  # Parity of step: formed from its D nets and the injection. The subtractor's bits settle from the lowest to the
  # highest, about 0.27 ns apart at the slow corner, and bit 15 comes within about 1 ns of the clock edge, so the tree
  # takes them in that order and the flop sits by step[15].
  set leaves {}
  set bit 0
  foreach flop $step {
    lappend leaves [list [tap [[$flop findITerm D] getNet] "${tag}_step_d"] [eco_location $flop] [expr {0.27 * $bit}]]
    incr bit
  }
  lappend leaves [list $inject $anchor 0.0]
  set formed [lindex [xor_tree "${tag}_step_gen" $leaves] 0]
  set step_parity [check_flop "$unwrap.step_parity\$_DFF_PP0_" $step $formed "$unwrap.step_parity" \
    [eco_location [lindex $step 15]]]

  # Checks at the Q nets
  set errors {}
  foreach name {rel_prev step} flops [list $rel_prev $step] parity [list $rel_prev_parity $step_parity] {
    set leaves {}
    foreach flop $flops {
      lappend leaves [list [tap [[$flop findITerm Q] getNet] "${tag}_${name}_q"] [eco_location $flop] 0.0]
    }
    lappend leaves [list [[$parity findITerm Q] getNet] [eco_location $parity] 0.0]
    lappend errors [xor_tree "${tag}_${name}_check" $leaves]
  }

  # Twins of the sign bits, each compared with its original
  foreach name {rel_top_twin pm_top_twin pr_top_twin} base [list "$unwrap.rel" "$axis.pm" "$axis.pr"] \
      width {16 32 32} prefix [list $unwrap $axis $axis] {
    set neighbours [group $base $width]
    set flop [lindex $neighbours end]
    set twin [check_flop "$prefix.$name\$_DFF_PP0_" $neighbours [tap [[$flop findITerm D] getNet] "${tag}_${name}_d"] \
      "$prefix.$name" [eco_location $flop]]
    set error [eco_new_net "${tag}_${name}_error"]
    eco_cell "${tag}_${name}_compare" sg13g2_xor2_1 [list A [tap [[$flop findITerm Q] getNet] "${tag}_${name}_q"] \
      B [[$twin findITerm Q] getNet] X $error] {*}[eco_location $twin]
    lappend errors [list $error [eco_location $twin]]
  }

  # Any error: the mismatch flop's input, the invalid flop's input (held inverted) and the settle count
  set mismatch [eco_register "$unwrap.mismatch"]
  set at [eco_location $mismatch]
  set first_four [eco_new_net "${tag}_error_a"]
  set error [eco_new_net "$unwrap.check_error"]
  eco_cell "${tag}_error_a_gate" sg13g2_or4_1 [list A [lindex $errors 0 0] B [lindex $errors 1 0] C [lindex $errors 2 0] \
    D [lindex $errors 3 0] X $first_four] {*}$at
  eco_cell "${tag}_error_gate" sg13g2_or2_1 [list A $first_four B [lindex $errors 4 0] X $error] {*}$at

  set d_pin [$mismatch findITerm D]
  set d_old [$d_pin getNet]
  set d_new [eco_new_net "${tag}_mismatch_d"]
  eco_connect $d_pin $d_new
  eco_cell "${tag}_mismatch_gate" sg13g2_or2_1 [list A $d_old B $error X $d_new] {*}$at

  set d_pin [$invalid findITerm D]
  set d_old [$d_pin getNet]
  set d_new [eco_new_net "${tag}_invalid_d"]
  eco_connect $d_pin $d_new
  eco_cell "${tag}_invalid_gate" sg13g2_nor2b_1 [list A $error B_N $d_old Y $d_new] {*}[eco_location $invalid]

  # The count stops for the error's cycle and the two after it, which the history flops hold.
  set settle [group "$unwrap.settle" 9]
  set history_d $error
  set stops [list $error]
  foreach index {0 1} {
    set flop [check_flop "$unwrap.check_history\\\[$index\\\]\$_DFF_PP0_" $settle $history_d \
      "$unwrap.check_history\\\[$index\\\]" [eco_location [lindex $settle 0]]]
    set history_d [[$flop findITerm Q] getNet]
    lappend stops $history_d
  }
  set stop [eco_new_net "$unwrap.count_stop"]
  eco_cell "${tag}_count_stop_gate" sg13g2_or3_1 [list A [lindex $stops 0] B [lindex $stops 1] C [lindex $stops 2] X $stop] \
    {*}[eco_location [lindex $settle 0]]

  # Nine settle flops exceed the fanout limit on one net, so the last two take a buffer.
  set settle_stop [eco_new_net "${tag}_settle_stop"]
  eco_cell "${tag}_settle_stop_buffer" sg13g2_buf_1 [list A $stop X $settle_stop] {*}[eco_location [lindex $settle 7]]
  set bit 0
  foreach flop $settle {
    set source [expr {$bit < 7 ? $stop : $settle_stop}]
    set d_pin [$flop findITerm D]
    set d_old [$d_pin getNet]
    set d_new [eco_new_net "${tag}_settle${bit}_d"]
    eco_connect $d_pin $d_new
    eco_cell "${tag}_settle${bit}_gate" sg13g2_nor2b_1 [list A $source B_N $d_old Y $d_new] {*}[eco_location $flop]
    incr bit
  }
}

# Chains of this revision: each new flop behind its neighbour
set scan_lines [eco_write_chains $::env(START_CHAINS) $out $chain_changes]

# The netlist writer keeps a cell and a net of the same name, which the sign-off's reader refuses.
foreach inst $eco_added {
  if {[$block findNet [$inst getName]] ne "NULL"} { eco_fail "cell [$inst getName] has the name of a net" }
}

eco_finish $out $scan_lines
