lassign $argv netlist sdc top
set sources [lrange $argv 3 end]
set result_dir [file dirname $netlist]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire load model, which doubles a block this size.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}

# CELLS
# Scan flops come in after the floorplan and hold delay cells in repair. Clock gates stand only where the RTL places them.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the equivalence check and the RTL checks of
# sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock gates and reset bypass muxes of the RTL stay, also a gate whose enable synthesis finds constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]

synthesize -stages $result_dir/stages

# REPORTS
report_results > $result_dir/synth_results.txt
report_cell_usage -flat > $result_dir/synth_cells.txt
report_estimate > $result_dir/synth_estimate.txt
write_register_record -flat $result_dir/synth_registers.tsv
write_netlist $netlist
