# Floorplan of atrium_pm

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/read_kit.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design atrium_pm
read_sdc $::env(SDC_FUNC)

# Nets that the late changes tap
# The layout patches of the late changes find the loops' limit selects, the top bits of the unlimited values and the
# sticky clear by name, so no repair may rename or rebuild these nets.
set tapped 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {u_nco\.(integ_over|integ_under|prop_over|prop_under|(integ_sum|prop_shifted)\\?\[(2[4-9]|3[01])\\?\])$|u_unwrap\.sticky_clear$} [$net getName]]} {
    $net setDoNotTouch 1
    incr tapped
  }
}
puts "nets held for the late changes: $tapped"

# Outline
source $::env(OUTLINE_TCL)
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

make_tracks Metal1 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal2 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal3 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal4 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal5 -x_pitch 0.48 -y_pitch 0.42
make_tracks TopMetal1
align_tracks
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_middle_y [expr {($core_ly + $core_uy) / 2}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Bands
# One band per axis, axis 0 to the south, each a whole number of rows.
set axes 0
foreach inst [$block getInsts] {
  if {[string match *_1P_* [[$inst getMaster] getName]]} { incr axes }
}
set rows_per_band [expr {int(($core_uy - $core_ly) / 3.78 / $axes)}]
for {set k 0} {$k < $axes} {incr k} {
  set band_bottom($k) [expr {$core_ly + $k * $rows_per_band * 3.78}]
  set band_top($k) [expr {$k == $axes - 1 ? $core_uy : $core_ly + ($k + 1) * $rows_per_band * 3.78}]
}

# SRAM strips
# Each strip lies along the north side of its band, flush with the east core edge, the 2P macro west of the 1P.
# Both stay in R0 so that their pins, all on the south edge, face the band's back end.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {g_axis\\?\[(\d+)\\?\]} [$inst getName] -> k
    set kind [expr {[string match *_1P_* [[$inst getMaster] getName]] ? "one_port" : "two_port"}]
    set strip($k,$kind) $inst
  }
}
proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
for {set k 0} {$k < $axes} {incr k} {
  lassign [size_of $strip($k,one_port)] width height
  set x [expr {$core_ux - $width}]
  place_macro -macro_name [$strip($k,one_port) getName] -location [list $x [expr {$band_top($k) - $height}]] -orientation R0 -exact
  set strip_bottom($k) [expr {$band_top($k) - $height}]

  lassign [size_of $strip($k,two_port)] width height
  set x [expr {floor(($x - $strip_gap - $width) * 200) / 200.0}]
  place_macro -macro_name [$strip($k,two_port) getName] -location [list $x [expr {$band_top($k) - $height}]] -orientation R0 -exact
  set strip_bottom($k) [expr {min($strip_bottom($k), $band_top($k) - $height)}]
  set strip_west($k) $x

  $strip($k,one_port) setPlacementStatus FIRM
  $strip($k,two_port) setPlacementStatus FIRM
}

# Keep-outs
# The halo is cut out of the rows for detailed placement and blocked for global placement, which does not see rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {max($core_lx, [$box xMin] / double($dbu) - $macro_halo)}]
  set ux [expr {min($core_ux, [$box xMax] / double($dbu) + $macro_halo)}]
  set uy [expr {min($core_uy, [$box yMax] / double($dbu) + $macro_halo)}]
  set pin_edge [expr {[$box yMin] / double($dbu) - $macro_halo}]
  create_blockage -region [list $lx $pin_edge $ux $uy]
  create_blockage -region [list $lx [expr {$pin_edge - $pin_edge_depth}] $ux $pin_edge] -max_density $pin_edge_density
}
# The north-south routes of the east half all pass west of the strips, so the logic beside each strip is kept sparse.
for {set k 0} {$k < $axes} {incr k} {
  set ux [expr {$strip_west($k) - $macro_halo}]
  set ly [expr {$strip_bottom($k) - $macro_halo - $pin_edge_depth}]
  set uy [expr {min($core_uy, $band_top($k) + $macro_halo)}]
  create_blockage -region [list [expr {$ux - $channel_beside_width}] $ly $ux $uy] -max_density $channel_density
}

# Pins
proc port_names {block pattern} {
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}
proc pin_row {names layer edge start pitch} {
  global die_ux die_uy
  foreach name $names {
    switch $edge {
      west { set location [list 0 $start] }
      east { set location [list $die_ux $start] }
      south { set location [list $start 0] }
      north { set location [list $start $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

# West: ADC channels by band, the reference above the middle band's channel, and the core clock between them
set core_middle $core_middle_y
for {set c 0} {$c <= $axes} {incr c} {
  set names {}
  for {set bit 0} {$bit < 12} {incr bit} { lappend names "adc_data\[[expr {12 * $c + $bit}]\]" }
  if {$c == 0} {
    set centre [expr {$core_middle + 40}]
  } else {
    set k [expr {$c - 1}]
    set centre [expr {($band_bottom($k) + $band_top($k)) / 2}]
    if {abs($centre - $core_middle) < 60} { set centre [expr {$core_middle - 40}] }
  }
  pin_row $names $pin_layer_horizontal west [expr {$centre - 5.5 * 4.2}] 4.2
}
pin_row core_clk $pin_layer_horizontal west $core_middle 0

# East: each axis's stream below its strip
for {set k 0} {$k < $axes} {incr k} {
  set names [list "pos_tvalid\[$k\]" "pos_tuser\[[expr {2 * $k}]\]" "pos_tuser\[[expr {2 * $k + 1}]\]"]
  for {set bit 0} {$bit < 64} {incr bit} { lappend names "pos_tdata\[[expr {64 * $k + $bit}]\]" }
  set low [expr {$band_bottom($k) + 5}]
  set high [expr {$strip_bottom($k) - $macro_halo - 5}]
  set pitch [expr {min(3.36, floor(($high - $low) / [llength $names] / 0.42) * 0.42)}]
  set span [expr {$pitch * ([llength $names] - 1)}]
  pin_row $names $pin_layer_horizontal east [expr {($low + $high - $span) / 2}] $pitch
}

# North: fabric clock, resets, AHB-Lite, interrupt and strobe, over the macro-free west column
set names [list fab_clk fab_rst_n core_rst_n ahb_hsel]
foreach pattern {ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp irq strobe} {
  lappend names {*}[port_names $block $pattern]
}
pin_row $names $pin_layer_vertical north [expr {$core_lx + 20}] 4.8

# South: test ports, one scan pair in each eighth of the width
pin_row {scan_en test_mode} $pin_layer_vertical south [expr {$core_lx + 20}] 4.8
set chains [llength [port_names $block {scan_in*}]]
for {set i 0} {$i < $chains} {incr i} {
  set centre [expr {$core_lx + ($i + 0.5) * ($core_ux - $core_lx) / $chains}]
  pin_row [list "scan_in\[$i\]" "scan_out\[$i\]"] $pin_layer_vertical south [expr {$centre - 9.6}] 19.2
}

# Scan flops
# The flops become scan flops before the grid is built, since the swap must not meet supply wiring.
source $::env(FLOW_DIR)/scan_swap.tcl

# Position copies
# Regions go on after the swap, which makes the flops anew.
source $::env(FLOW_DIR)/copy_regions.tcl
source $::env(FLOW_DIR)/register_file_region.tcl
if {[info exists capture_band_rows]} {
  source $::env(FLOW_DIR)/readback_regions.tcl
}

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
