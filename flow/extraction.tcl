# Extraction of routed wires
# The platform's wire values give the vias a tenth of their resistance for estimates before routing. Extraction takes
# the resistance of every cut layer from the technology LEF again, as sign-off does, with the platform's rules.
set extraction_rules $platform/rcx_patterns.rules

# The repair extracts with nominal capacitance. Sign-off reads 12% more at the slow corner and 12% less at the fast
# one, and the routed report reads each corner so.
set corner_capacitance {slow 1.12 fast 0.88}
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $tech_lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    dict set cut_resistance $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $tech_lef
if {[dict size $cut_resistance] < 5} { error "found the resistance of [dict size $cut_resistance] cut layers in the technology LEF" }
puts "cut layer resistance from the technology LEF: $cut_resistance"
