set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# SPARE CELLS
# A DEF carries no don't-touch marks, so the placement's are set again: every spare but the flops, used or not, and
# the ties, which keep the ECO's repairs off them.
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "metal views: $marked spare cells marked don't touch"

# SUPPLY CONNECTIONS AND ROUTING LAYERS
# A DEF carries neither the supply connection rules nor the routing layers' bound, which the base's database holds
# from its grid and route stages. Without them the ECO stage, which starts from this database, left its new cells
# and fill with their supply pins on no net and routed 123 nets on TopMetal1 (record of release 1.3's first sign-off
# run). Both are set as the base's flow sets them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set tech [ord::get_db_tech]
puts "metal views: routing layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to\
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

write_db $::env(OUTPUT).odb
write_verilog $::env(OUTPUT).v
