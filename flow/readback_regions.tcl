# Read-back registers
# Each capture SRAM's data register is held in a band of capture_band_rows rows along its macro's pin edge, just below
# the halo, so that the read reaches a flop beside the pins and is not drawn across a strip by the read-back select.
# The read-back holding register is held in the macro-free column beside the middle strip, so that no capture word
# crosses a strip on its way there.

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_axis\\?\[(\d+)\\?\]\.u_axis\.u_capture\.cap_rd_data\\?\[} $name -> k]} {
    lappend capture_members($k) $inst
  } elseif {[regexp {^u_readback_cdc\.hold_(data|error)} $name]} {
    lappend readback_members $inst
  }
}

proc hold_in_region {block dbu name box members} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap v $box { expr {int(round($v * $dbu))} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts "$name: [llength $members] flops in ([join [lmap v $box {format %.1f $v}] {, }])"
}

# The bands take whole rows below the halo's cut.
for {set k 0} {$k < $axes} {incr k} {
  set macro [$strip($k,one_port) getBBox]
  set pin_band [expr {[$macro yMin] / double($dbu) - $macro_halo - $pin_edge_depth}]
  set top [expr {$core_ly + floor(($pin_band - $core_ly) / 3.78 + 1e-6) * 3.78}]
  set box [list [expr {[$macro xMin] / double($dbu)}] [expr {$top - $capture_band_rows * 3.78}] \
    [expr {[$macro xMax] / double($dbu)}] $top]
  hold_in_region $block $dbu capture_data_$k $box $capture_members($k)
}

set middle [expr {$axes / 2}]
set ux [expr {$strip_west($middle) - $macro_halo - $channel_beside_width}]
set y [expr {($band_bottom($middle) + $strip_bottom($middle) - $macro_halo - $pin_edge_depth) / 2}]
set box [list [expr {$ux - $readback_width}] [expr {$y - $readback_height / 2}] $ux [expr {$y + $readback_height / 2}]]
hold_in_region $block $dbu readback_hold $box $readback_members
