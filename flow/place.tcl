source flow/libraries.tcl

read_db $::env(INPUT_DB)
read_sdc constraints/frydek_bhs_func.sdc
source $platform/setRC.tcl
set step $::env(STEP)
set density 0.60

switch $step {
  global {
    # GLOBAL PLACEMENT
    global_placement -timing_driven -routability_driven -density $density
  }

  stitch {
    # SCAN STITCH
    source flow/scan.tcl
    scan_stitch
  }

  incremental {
    # INCREMENTAL PLACEMENT
    # The chains' new wires pull the flops a little; the rest keeps its places.
    global_placement -incremental -timing_driven -routability_driven -density $density
  }

  repair {
    # DESIGN REPAIR
    # The scan enable is held by case analysis in both modes and would keep every load without -case_ports.
    estimate_parasitics -placement
    repair_design -case_ports
  }

  detail {
    # DETAILED PLACEMENT
    detailed_placement
    check_placement -verbose
    optimize_mirroring
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
      > $::env(RESULT_DIR)/place_paths.txt
    report_wns > $::env(RESULT_DIR)/place_slack.txt
    report_tns >> $::env(RESULT_DIR)/place_slack.txt
    report_design_area >> $::env(RESULT_DIR)/place_slack.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULT_DIR)/place_limits.txt
  }
}

# SAVE
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
