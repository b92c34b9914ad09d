# CLOCKS
# The tester drives both clocks at 25 MHz while shifting.
set shift_period 40.0
set port_share 0.3

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.040 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high, which selects the chain at every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the reset ports straight to the registers, around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DESIGN RULES
set_max_transition 1.0 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set port_delay [expr {$port_share * $shift_period}]

# CORE CLOCK PORTS
set core_in [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser[*] car*_req sf_pulse}]
set core_out [get_ports {in_tready car*_valid car*_data[*] car*_sosf car*_sod car*_sof car*_kind[*] car*_beam[*] car*_modcod[*]}]
set_input_delay {*}$core_clock -max $port_delay $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max $port_delay $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# RING
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max $port_delay $ring_in
set_input_delay {*}$ring_clock -min 0.0 $ring_in
set_output_delay {*}$ring_clock -max $port_delay $ring_out
set_output_delay {*}$ring_clock -min 0.0 $ring_out

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $port_delay $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $port_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max $port_delay [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max $port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# The resets stay asynchronous in test mode, so they keep a bound from the pin instead of a budget, and no hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $port_delay
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# The clocks stay asynchronous while shifting, and no chain mixes them; each crossing keeps a bound of one period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $shift_period
# Hold between asynchronous clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
