source $platform/setRC.tcl

# VIA RESISTANCE
# The platform's wire values price every cut at 2 ohms, where the technology LEF, which sign-off follows, gives 20
# ohms from Via1 to Via4. Each cut layer takes the LEF's value, so that the extraction of the routed design agrees
# with sign-off's.
set layer ""
set cut 0
set tech_lef [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $tech_lef
