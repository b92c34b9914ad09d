source tools/backend_hooks.tcl

# The frozen tree keeps its routes as far as the router allows: nets with a length bound are routed first and give
# way last. Without the bound the ECO's routing moved 19 clock nets of the new base, one of them above its latest
# leaf, and the clk spread grew from 0.145 to 0.166 ns.
set eco_block [ord::get_db_block]
set eco_units [$eco_block getDbUnitsPerMicron]
foreach net [$eco_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set length [expr {double([[$net getWire] getLength]) / $eco_units}]
  set_net_routing -max_length [expr {max(1.02 * $length, $length + 5.0)}] [sta::db_to_sta_net $net]
}
