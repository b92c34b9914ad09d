set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}

# SLOW AND FAST CORNERS
# The macros have no -40 C view, so their -55 C one stands in at the fast corner.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
