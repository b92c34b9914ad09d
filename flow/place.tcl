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
    # Case analysis holds the scan enable in both modes, and repair leaves a held net unbuffered. Freed here, the
    # scan enable gets a buffer tree like any other net of its fanout.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design

    # TIMING REPAIR
    # The fit loop and the crossbar leave the buffers of repair_design slow on long wires, so setup is repaired here
    # too. The scan enable stays free for it: held at 0, repair left the fit loop's paths from the superframe length
    # 1.95 ns short, and free it closed them.
    estimate_parasitics -placement
    repair_timing -setup
  }

  detail {
    # DETAILED PLACEMENT
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # REPORTS
    set report $::env(RESULT_DIR)/place
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $report.paths.txt
    report_checks -path_delay max -group_path_count 2000 -format end -slack_max 0 > $report.endpoints.txt
    report_wns > $report.slack.txt
    report_tns >> $report.slack.txt
    report_design_area >> $report.slack.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
  }
}

# SAVE
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
