# Position copies
# Copy A and copy B of each axis get a region each, side by side under the axis's correction table, copy_gap apart,
# so that no single particle strike or local defect reaches a flop of both copies. The regions also hold the
# position path of each axis in its own band.

set copy_axes {}
foreach inst [$block getInsts] {
  if {[regexp {g_axis\\?\[(\d+)\\?\]\.u_axis\.u_unwrap\.acc_([ab])\\?\[} [$inst getName] -> k copy]} {
    lappend members($k,$copy) $inst
    if {$k ni $copy_axes} { lappend copy_axes $k }
  }
}

foreach k [lsort -integer $copy_axes] {
  set table [$strip($k,two_port) getBBox]
  set x [expr {([$table xMin] + [$table xMax]) / 2.0 / $dbu}]
  set top [expr {[$table yMin] / double($dbu) - $macro_halo - $pin_edge_depth}]
  set y [expr {($band_bottom($k) + $top) / 2}]

  foreach copy {a b} side {-1 1} {
    set centre [expr {$x + $side * ($copy_box + $copy_gap) / 2}]
    set box [list [expr {$centre - $copy_box / 2}] [expr {$y - $copy_box / 2}] [expr {$centre + $copy_box / 2}] [expr {$y + $copy_box / 2}]]
    set region [odb::dbRegion_create $block "copy_${copy}_$k"]
    odb::dbBox_create $region {*}[lmap v $box { expr {int(round($v * $dbu))} }]
    set group [odb::dbGroup_create $region "copy_${copy}_$k"]
    foreach inst $members($k,$copy) { $group addInst $inst }
    puts "axis $k copy $copy: [llength $members($k,$copy)] flops in ([join [lmap v $box {format %.1f $v}] {, }])"
  }
}
