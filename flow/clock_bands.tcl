# Clock trunks by band
# No wire crosses an SRAM strip from north to south, so a clock net whose loads lie in two bands would be routed round
# the strip's west end, up to 2 mm further than the tree builder assumes. Each clock therefore reaches every band
# through a buffer of its own just west of the strips, and the tree builder works inside the bands only. A clock gate
# whose registers share one band moves to their middle, and one that serves several bands moves beside the trunk.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_buffer [[ord::get_db] findMaster $clock_band_buffer]

# Bands end at the top of their strips, the last one at the top of the core.
set band_tops {}
set strip_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *_2P_* [[$inst getMaster] getName]]} {
    lappend band_tops [[$inst getBBox] yMax]
    set strip_west [expr {min($strip_west, [[$inst getBBox] xMin])}]
  }
}
set band_tops [lsort -integer $band_tops]
lset band_tops end [$core yMax]
set trunk_x [expr {$strip_west - int(($macro_halo + $channel_beside_width / 2) * $dbu)}]

proc band_of {y} {
  set band 0
  foreach top $::band_tops {
    if {$y <= $top} { return $band }
    incr band
  }
  return [expr {$band - 1}]
}

proc loads_by_band {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend loads [band_of $y] [list $iterm $x $y]
  }
  return $loads
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc move_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer for each band of a clock net, driven by the net and driving the band's loads
proc split_by_band {net name} {
  set created {}
  dict for {band loads} [loads_by_band $net] {
    set buffer [odb::dbInst_create $::block $::trunk_buffer "clkbuf_band_${band}_$name"]
    set band_net [odb::dbNet_create $::block "clknet_band_${band}_$name"]
    $band_net setSigType CLOCK
    foreach load $loads { [lindex $load 0] connect $band_net }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $band_net
    move_cell $buffer $::trunk_x [median [lmap load $loads { lindex $load 2 }]]
    lappend created $band_net
  }
  return $created
}

# The trees are built from the registers up, so that each level is balanced over the insertion delay of the one below.
set tree_levels {{} {} {} {}}

# Clock gates
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads [loads_by_band $gated]
  if {[dict size $loads] == 1} {
    set points [lindex [dict values $loads] 0]
    move_cell $inst [median [lmap point $points { lindex $point 1 }]] [median [lmap point $points { lindex $point 2 }]]
    lset tree_levels 0 [concat [lindex $tree_levels 0] [list $gated]]
  } else {
    set middles [lmap points [dict values $loads] { median [lmap point $points { lindex $point 2 }] }]
    move_cell $inst $trunk_x [median $middles]
    lset tree_levels 0 [concat [lindex $tree_levels 0] [split_by_band $gated [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]]]
    lset tree_levels 1 [concat [lindex $tree_levels 1] [list $gated]]
    puts "clock bands: [$inst getName] serves bands [dict keys $loads]"
  }
}

# Clock ports
foreach port {core_clk fab_clk} {
  set net [[$block findBTerm $port] getNet]
  lset tree_levels 2 [concat [lindex $tree_levels 2] [split_by_band $net $port]]
  lset tree_levels 3 [concat [lindex $tree_levels 3] [list $net]]
}

detailed_placement
set tree_levels [lmap level $tree_levels { lmap net $level { $net getName } }]
