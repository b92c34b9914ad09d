source flow/corners.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/frydek_bhs_func.sdc
source flow/parasitics.tcl

# FILL
# Plain fill cells only, because the decap cells break the kit's Metal1 rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# FINAL VIEWS
# The netlist leaves out the fill cells, which have no function. The SDC is written after the tree, with the port
# budgets against the clock arrival that the tree gives.
set output $::env(OUTPUT)
write_db $output.odb
write_def $output.def
write_verilog -remove_cells {sg13g2_fill_*} $output.v
write_sdc $output.sdc
