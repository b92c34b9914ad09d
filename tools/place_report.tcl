source flow/libraries.tcl

read_db $::env(INPUT_DB)
read_sdc constraints/frydek_bhs_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# FAILING PATHS
# One line for each register that misses, with the share of logic, wire and skew in its worst path.
report_failing_paths -format tsv -max_count 2000 -file $::env(RESULT_DIR)/place.failing.tsv

# ROUTABILITY
# A global route of a copy, without timing, lists the crowded places.
puts "routable: [check_routability -allow_congestion -report_file $::env(RESULT_DIR)/place.congestion.rpt]"
