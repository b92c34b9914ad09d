source $platform/setRC.tcl

# VIA RESISTANCE
# The platform's wire values price every cut at 2 ohms, where the technology LEF, which sign-off follows, gives 20
# ohms from Via1 to Via4. Each cut layer takes the LEF's value in the extraction of the routed design, so that it
# agrees with sign-off's, and in the estimates, which the tree builder balances on. At 2 ohms the global routes of
# release 1.0 read a clk spread of 0.170 ns where the routed tree had 0.238 ns (record clock_layers).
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
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
close $tech_lef
