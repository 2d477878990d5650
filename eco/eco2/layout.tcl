# Lost-fringe flag, patched into the routed revision with the loop clamp
# Each axis gets a sticky flop beside its mismatch flop, on the same clock leaf, reset and scan enable, set when the
# per-cycle step exceeds a quarter fringe either way and cleared by the axis's CLEAR command. It is read back as bit 4
# of the axis's status word: the bit joins the read-back holding register's input under the status word's select.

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

# Read-back selector bits: sel[k] of the status word's address is fab_sel_held[k - 2]
# Each is taken through a buffer beside its flop, so that the wires to the new logic do not load the selector's own
# paths into the holding register.
foreach {name bit} {sel2 0 sel6 4 sel7 5 sel8 6 sel9 7 sel12 10} {
  set register [eco_register "u_readback_cdc.fab_sel_held\\\[$bit\\\]"]
  set sel($name) [eco_new_net "eco2_$name"]
  eco_cell "eco2_${name}_buffer" sg13g2_buf_1 [list A [q_net "u_readback_cdc.fab_sel_held\\\[$bit\\\]"] X $sel($name)] \
    {*}[eco_location $register]
}

set axes {}
foreach name [dict keys $eco_registers] {
  if {[regexp {^g_axis\\\[(\d+)\\\]\.u_axis\.u_unwrap\.mismatch$} $name -> k]} { lappend axes $k }
}
set axes [lsort -integer $axes]
if {[llength $axes] != 3} { eco_fail "found [llength $axes] axes, not 3" }

# Sticky flags
set chain_changes {}
foreach k $axes {
  set unwrap "g_axis\\\[$k\\\].u_axis.u_unwrap"
  set tag "eco2_axis$k"
  set mismatch [eco_register "$unwrap.mismatch"]
  lassign [eco_location $mismatch] ax ay
  for {set bit 0} {$bit < 16} {incr bit} {
    set s($bit) [q_net "$unwrap.step\\\[$bit\\\]"]
  }
  # The step's compare sits beside the step register, the sticky flop beside the mismatch flop.
  lassign [eco_location [eco_register "$unwrap.step\\\[15\\\]"]] sx sy

  # The clear is taken through a buffer beside its driver, so that the wire to the new flop does not load the
  # mismatch flop's own clear.
  set clear_net [eco_net "$unwrap.sticky_clear"]
  set clear [eco_new_net "${tag}_clear"]
  eco_cell "${tag}_clear_buffer" sg13g2_buf_1 [list A $clear_net X $clear] {*}[eco_location [[eco_driver $clear_net] getInst]]

  # Step above +16384: bit 15 clear, bit 14 set and any of bits 13 to 0 set
  set low_a [eco_new_net "${tag}_low_a"]
  set low_b [eco_new_net "${tag}_low_b"]
  set low_c [eco_new_net "${tag}_low_c"]
  set low_d [eco_new_net "${tag}_low_d"]
  set low_any [eco_new_net "${tag}_low_any"]
  set high_n [eco_new_net "${tag}_high_n"]
  set above [eco_new_net "${tag}_above"]
  set below [eco_new_net "${tag}_below"]
  set held [eco_new_net "${tag}_held"]
  set next [eco_new_net "${tag}_next"]
  eco_cell "${tag}_c1" sg13g2_nor4_1 [list A $s(0) B $s(1) C $s(2) D $s(3) Y $low_a] $sx $sy
  eco_cell "${tag}_c2" sg13g2_nor4_1 [list A $s(4) B $s(5) C $s(6) D $s(7) Y $low_b] $sx $sy
  eco_cell "${tag}_c3" sg13g2_nor4_1 [list A $s(8) B $s(9) C $s(10) D $s(11) Y $low_c] $sx $sy
  eco_cell "${tag}_c4" sg13g2_nor2_1 [list A $s(12) B $s(13) Y $low_d] $sx $sy
  eco_cell "${tag}_c5" sg13g2_nand4_1 [list A $low_a B $low_b C $low_c D $low_d Y $low_any] $sx $sy
  eco_cell "${tag}_c6" sg13g2_nand2_1 [list A $s(14) B $low_any Y $high_n] $sx $sy
  eco_cell "${tag}_c7" sg13g2_nor2_1 [list A $high_n B $s(15) Y $above] $sx $sy

  # Step below -16384: bit 15 set and bit 14 clear
  eco_cell "${tag}_c8" sg13g2_nor2b_1 [list A $s(14) B_N $s(15) Y $below] $sx $sy

  # The flop, with its set winning over a clear in the same cycle
  set flag [eco_new_net "g_axis\\\[$k\\\].u_axis.u_unwrap.lost_fringe"]
  eco_cell "${tag}_c9" sg13g2_nor2b_1 [list A $clear B_N $flag Y $held] $ax $ay
  eco_cell "${tag}_c10" sg13g2_or3_1 [list A $above B $below C $held X $next] $ax $ay
  set pins {}
  foreach pin {CLK RESET_B SCE} { lappend pins $pin [[$mismatch findITerm $pin] getNet] }
  set flop [eco_cell "g_axis\\\[$k\\\].u_axis.u_unwrap.lost_fringe\$_DFF_PP0_" [[$mismatch getMaster] getName] \
    [concat $pins [list D $next Q $flag]] $ax $ay]
  set lost($k) $flag

  # Scan: the flop follows the mismatch flop in its chain
  set mismatch_q [[$mismatch findITerm Q] getNet]
  set next_scan ""
  foreach iterm [$mismatch_q getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next_scan $iterm; break }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach entry [eco_tree [[$inst findITerm X] getNet]] {
        foreach load [[lindex $entry 0] getITerms] {
          if {[[$load getMTerm] getName] eq "SCD"} { set next_scan $iterm }
        }
      }
      if {$next_scan ne ""} break
    }
  }
  if {$next_scan eq ""} { eco_fail "no scan successor of [$mismatch getName]" }
  eco_connect [$flop findITerm SCD] $mismatch_q
  eco_connect $next_scan $flag
  lappend chain_changes [list [$mismatch getName] [$flop getName]]
}

# Status bit 4: the selected axis's flag under the status word's select
set hold [eco_register "u_readback_cdc.hold_data\\\[4\\\]"]
lassign [eco_location $hold] hx hy
set tag eco2_status
set word_a [eco_new_net "${tag}_word_a"]
set word_b [eco_new_net "${tag}_word_b"]
set pair [eco_new_net "${tag}_pair"]
set third [eco_new_net "${tag}_third"]
set chosen [eco_new_net "${tag}_chosen"]
set bit [eco_new_net "${tag}_bit"]
set d_new [eco_new_net "${tag}_d"]
eco_cell "${tag}_c1" sg13g2_nor2_1 [list A $sel(sel12) B $sel(sel2) Y $word_a] $hx $hy
eco_cell "${tag}_c2" sg13g2_nand2b_1 [list A_N $sel(sel9) B $sel(sel8) Y $word_b] $hx $hy
eco_cell "${tag}_c3" sg13g2_mux2_1 [list A0 $lost(0) A1 $lost(1) S $sel(sel6) X $pair] $hx $hy
eco_cell "${tag}_c4" sg13g2_nor2b_1 [list A $sel(sel6) B_N $lost(2) Y $third] $hx $hy
eco_cell "${tag}_c5" sg13g2_mux2_1 [list A0 $pair A1 $third S $sel(sel7) X $chosen] $hx $hy
eco_cell "${tag}_c6" sg13g2_and3_1 [list A $word_a B $word_b C $chosen X $bit] $hx $hy
set d_pin [$hold findITerm D]
set d_old [$d_pin getNet]
eco_connect $d_pin $d_new
eco_cell "${tag}_c7" sg13g2_or2_1 [list A $d_old B $bit X $d_new] $hx $hy

# Chains of this revision: each new flop behind its mismatch flop
set scan_lines [eco_write_chains $::env(START_CHAINS) $out $chain_changes]

eco_finish $out $scan_lines
