proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set pin_clearance 20.0  ;# keeps pins off the stretch of edge that a corner macro closes

# WEST: INGRESS
set_io_pin_constraint -pin_names [port_names {in_*}] \
  -region left:[expr {$core_bottom}]-[expr {$table_y - $pin_clearance}]

# EAST: CARRIERS AND SUPERFRAME PULSE
# Each carrier's ports stay together, below the plan macros.
set plan_bottom [expr {$table_y - ($plan_level - 1) * $strip_pitch}]
set_io_pin_constraint -pin_names [port_names {car* sf_pulse}] \
  -region right:[expr {$core_bottom}]-[expr {$plan_bottom - $pin_clearance}]
foreach carrier {car0 car1 car2 car3} {
  set_io_pin_constraint -group -pin_names [port_names ${carrier}_*]
}

# SOUTH: RING, CLOCKS, RESETS AND TEST
# These ports share the stretch under the centre band, where the ring node and the clock root stand.
set_io_pin_constraint -pin_names [port_names {ring_* clk rst_n scan_* test_mode}] \
  -region bottom:[expr {$centre_band_left}]-[expr {$centre_band_right}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance $pin_clearance
