source flow/corners.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc eco/frydek_bhs_eco_func.sdc
source flow/parasitics.tcl

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# FINAL VIEWS
set output $::env(OUTPUT)
write_db $output.odb
write_def $output.def
write_verilog -remove_cells {sg13g2_fill_*} $output.v
write_sdc $output.sdc
