# SUPPLY NETS
# The macros' array supply VDDARRAY! runs from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip, which feeds these straps from its own
# horizontal straps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 runs parallel to the rails, so the rails reach TopMetal1 only through stacked vias that pass between the
# Metal5 straps. Each strap therefore lies in the middle of a row and is kept to 1.2 um. A strap over a rail, or one
# wider than 1.4 um, blocks every stacked via of the rail beside it, and the grid generator stops with PDN-0179.
set metal5_width 1.2
set metal5_pitch [expr {14 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {($row_height - $metal5_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# Metal5 stripes cross every macro's Metal4 supply pins. The first VDD stripe lies within the short VDD! pins at the
# foot of the macro, and the rest cross VDDARRAY! and VSS! over its full height.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -starts_with POWER -halo 2.0
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 45.0 -offset 5.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
