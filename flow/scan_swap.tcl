# Scan flops
# Every plain flop is replaced by its scan twin under the same name, SCE joins scan_en and SCD waits for stitching.
# The kit's scan flops have two more pins than the plain ones, so odb cannot swap the master in place.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> q_only size
  set twin [$db findMaster sg13g2_sdfrbp${q_only}_$size]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops replaced by scan flops"
