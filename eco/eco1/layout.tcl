# Loop clamp, patched into the routed base
# The integrator and the proportional term of every loop saturate at L = 0x1AFF_FFFF upward and at ~L = 0xE500_0000
# downward. The base's full-scale compares stay: where neither fires, the unlimited value is exact, so two compares of
# its top eight bits against the new limits widen the limit selects, and the selects' existing buffer trees carry them
# to every bit. The four bits where L has a 0 among its top eight (24, 26, 29 and 30) swap the roles of the two
# selects, and bit 0, which both full-scale limits set, is cleared under the lower limit.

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

# Loops, found by their kept limit selects
set loops {}
foreach net [$block getNets] {
  if {[regexp {^(.*u_nco)\.integ_over$} [$net getName] -> prefix]} { lappend loops $prefix }
}
set loops [lsort $loops]
if {[llength $loops] != 4} { eco_fail "found [llength $loops] loops, not 4" }

set swapped_bits {24 26 29 30}
set loop_index 0
foreach prefix $loops {
  foreach register {integ prop} value [list integ_sum prop_shifted] {
    set tag "eco1_loop${loop_index}_$register"
    set over [eco_net "$prefix.${register}_over"]
    set under [eco_net "$prefix.${register}_under"]
    for {set bit 24} {$bit <= 31} {incr bit} {
      set x($bit) [eco_net "$prefix.$value\\\[$bit\\\]"]
    }

    # The full-scale selects move to nets of their own; the kept nets carry the new selects
    set over_driver [eco_driver $over]
    set under_driver [eco_driver $under]
    if {$over_driver eq "" || $under_driver eq ""} { eco_fail "$prefix $register selects have no driver" }
    set anchor [eco_location [$over_driver getInst]]
    lassign $anchor ax ay
    set over_full [eco_new_net "${tag}_over_full"]
    set under_full [eco_new_net "${tag}_under_full"]
    eco_connect $over_driver $over_full
    eco_connect $under_driver $under_full

    # Top eight bits at least 0x1B (over) and above 0x64 (not under)
    set n1 [eco_new_net "${tag}_n1"]
    set n2 [eco_new_net "${tag}_n2"]
    set above_1b [eco_new_net "${tag}_above_1b"]
    set d1 [eco_new_net "${tag}_d1"]
    set d2 [eco_new_net "${tag}_d2"]
    set d3 [eco_new_net "${tag}_d3"]
    set above_64 [eco_new_net "${tag}_above_64"]
    eco_cell "${tag}_c1" sg13g2_a21o_1 [list A1 $x(25) A2 $x(24) B1 $x(26) X $n1] $ax $ay
    eco_cell "${tag}_c2" sg13g2_and3_1 [list A $x(28) B $x(27) C $n1 X $n2] $ax $ay
    eco_cell "${tag}_c3" sg13g2_or3_1 [list A $x(30) B $x(29) C $n2 X $above_1b] $ax $ay
    eco_cell "${tag}_c4" sg13g2_o21ai_1 [list A1 $x(25) A2 $x(24) B1 $x(26) Y $d1] $ax $ay
    eco_cell "${tag}_c5" sg13g2_nor2_1 [list A $x(28) B $x(27) Y $d2] $ax $ay
    eco_cell "${tag}_c6" sg13g2_nand2_1 [list A $d2 B $d1 Y $d3] $ax $ay
    eco_cell "${tag}_c7" sg13g2_and3_1 [list A $x(30) B $x(29) C $d3 X $above_64] $ax $ay

    # New selects
    set m1 [eco_new_net "${tag}_m1"]
    set m2 [eco_new_net "${tag}_m2"]
    eco_cell "${tag}_c8" sg13g2_nor2_1 [list A $under_full B $x(31) Y $m1] $ax $ay
    eco_cell "${tag}_c9" sg13g2_a21o_2 [list A1 $m1 A2 $above_1b B1 $over_full X $over] $ax $ay
    eco_cell "${tag}_c10" sg13g2_nor2_1 [list A $over_full B $above_64 Y $m2] $ax $ay
    eco_cell "${tag}_c11" sg13g2_a21o_2 [list A1 $m2 A2 $x(31) B1 $under_full X $under] $ax $ay

    # Bits whose limits change places
    foreach bit $swapped_bits {
      set flop [eco_register "$prefix.$register\\\[$bit\\\]"]
      set mux [eco_d_source $flop]
      if {[llength [[[eco_output $mux] getNet] getITerms]] != 2} { eco_fail "the select of [$flop getName] drives more than the register" }
      foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set trace [eco_trace [$iterm getNet] [list $over $under]]
        if {$trace eq ""} continue
        lassign $trace root parity
        set other [expr {$root eq $over ? $under : $over}]
        set net [eco_tree_net $other $parity "${tag}_bit${bit}_[[$iterm getMTerm] getName]"]
        eco_connect $iterm $net
      }
    }

    # Bit 0: cleared under the lower limit
    set flop [eco_register "$prefix.$register\\\[0\\\]"]
    set d_pin [$flop findITerm D]
    set d_old [$d_pin getNet]
    set not_under [eco_tree_net $under 1 "${tag}_bit0_select"]
    set d_new [eco_new_net "${tag}_bit0"]
    eco_connect $d_pin $d_new
    eco_cell "${tag}_bit0_and" sg13g2_and2_1 [list A $d_old B $not_under X $d_new] {*}[eco_location $flop]
  }
  incr loop_index
}

eco_finish $out
