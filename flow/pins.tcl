proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# WEST AND EAST
# The ingress enters on the west edge and the carriers and the superframe pulse on the east edge, in the band of
# logic between the southern strips and the macro row. Each carrier's ports stay together.
set pin_clearance 20.0
set side_pins [expr {$south_top + $pin_clearance}]-[expr {$macro_row_y - $pin_clearance}]
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$side_pins
set_io_pin_constraint -pin_names [port_names {car* sf_pulse}] -region right:$side_pins
foreach carrier {car0 car1 car2 car3} {
  set_io_pin_constraint -group -pin_names [port_names ${carrier}_*]
}

# SOUTH: CLOCK, RING, RESETS AND TEST
# The southern strips close the south edge but for the gaps. clk enters on the centre line, under the trunk. The
# ring's inputs take the gap west of the middle, and its outputs share the middle gap with the resets and the test
# ports, since the gap east of the middle carries the most data to the carriers.
proc gap_stretch {gap} {
  return "bottom:[expr {[column_right [expr {$gap - 1}]] + 4.0}]-[expr {[column_left $gap] - 4.0}]"
}
place_pin -pin_name clk -layer Metal2 -location [list $centre 0.0] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {ring_in_*}] -region [gap_stretch 1]
set_io_pin_constraint -pin_names [port_names {ring_out_* ring_clk ring_rst_n rst_n scan_* test_mode}] \
  -region [gap_stretch 2]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 0
