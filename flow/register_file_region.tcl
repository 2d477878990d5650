# Register file
# The AHB-Lite slave and the register file sit in the north-west corner of the macro-free column, under their pins
# on the north edge. A region holds their registers there; their logic follows them.

set register_file_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs|u_ahb)\.} [$inst getName]]} {
    lappend register_file_cells $inst
  }
}
set box [list $core_lx [expr {$core_uy - $register_file_height}] [expr {$core_lx + $register_file_width}] $core_uy]
set region [odb::dbRegion_create $block register_file]
odb::dbBox_create $region {*}[lmap v $box { expr {int(round($v * $dbu))} }]
set group [odb::dbGroup_create $region register_file]
foreach inst $register_file_cells { $group addInst $inst }
puts "register file: [llength $register_file_cells] cells in ([join [lmap v $box {format %.1f $v}] {, }])"
