lassign $argv netlist top
set sources [lrange $argv 2 end]

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

# LIBRARIES
# The kit's cells in the wrappers, clock gates, reset bypass muxes and SRAM macros, stay instances.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# REGISTERS
# Every register keeps its name and its own inputs, so none may be dropped or joined with another.
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$sources

# The first stage in one-bit generic gates, flat and before any logic optimization or mapping.
synthesize -dump blast=$netlist -stop_after blast
