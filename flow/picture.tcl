set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: the supply grid and the wires would cover the placement at this size.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/Metal1" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
