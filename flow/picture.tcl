set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# CORE
# A DEF holds no core box, and the one read back from the rows misses the strips on the core's top and foot. The
# rows and macros together give the whole core, so that the density map covers every strip alike.
set block [ord::get_db_block]
set boxes [lmap row [$block getRows] { $row getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set core [odb::Rect]
$core init [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
$block setCoreArea $core

# Macros and the placement density: single cells are too small to draw at this size, and the supply grid and the
# wires would cover the rest.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
