source flow/corners.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/frydek_bhs_func.sdc
source flow/parasitics.tcl
if {[info exists ::env(PRE_ROUTE_TCL)]} {
  source $::env(PRE_ROUTE_TCL)
}

set step $::env(STEP)
set report $::env(RESULT_DIR)/$step

# REPAIR SETTINGS
# Hold keeps the margins of the tree stage, 0.03 ns in general and 0.1 ns at the macro inputs, and the scan enable
# is free, as in the tree stage.
set_clock_uncertainty -hold 0.110 \
  [get_pins -of_objects [get_cells -filter is_memory *] -filter is_register_clock]
unset_case_analysis [get_ports scan_en]

proc report_slack {report} {
  foreach corner {slow fast} {
    puts [format "%s: setup %.3f ns (%.2f), hold %.3f ns (%.2f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.paths.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} >> $report.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
}

switch $step {
  global {
    # LAYERS
    # Signals stay on Metal2 to Metal5, Metal1 holds the cell pins and rails, and TopMetal1 belongs to the grid.
    # No capacity is held back on any layer. On the column floorplan, cutting Metal2 by 0.3 and Metal3 by 0.15 had
    # raised the overflow from about 500 tracks to over 6,000.
    # The clock nets above the leaves keep to Metal4 and Metal5, to save cuts of 20 ohms. On Metal2 to Metal5 they
    # had a cut every 26 um, which gave nearly two thirds of their resistance.
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

    # GLOBAL ROUTE
    # A route with overflow ends the flow here with the congestion report, to be judged before hours of detailed
    # routing are spent on it.
    if {[catch {global_route -verbose -congestion_report_file $report.congestion.rpt} message]} {
      puts "global route failed: $message"
      write_def $report.overflow.def
      exit 1
    }

    # CLOCK AT GLOBAL ROUTE
    # The clk register arrivals on the global routes foretell the routed spread, before detailed routing is spent.
    estimate_parasitics -global_routing
    set arrivals [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {
      expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? [continue] :
        [get_property $pin arrival_max_rise]}
    }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "global route: clk registers %.3f to %.3f ns, spread %.3f ns" $earliest $latest \
      [expr {$latest - $earliest}]]

    # TIMING REPAIR
    report_slack $report.before
    # The SRAM data inputs allow 0.595 ns at the slow corner, and sign-off's extraction put one of them 1 ps over it
    # after a repair with no margin, so both repairs keep 10% of every slew limit in hand.
    # The design repairs aim at 0.65 ns, under the ECO revision's 0.7 ns, because the ECO on the routed layout keeps
    # the registers' size and finds little room beside them: on the second layout of release 1.4 it left an ingress
    # register's net at 0.76 ns after five rounds, its wire buffer placed 49 um away.
    set_max_transition 0.65 [current_design]
    global_route -start_incremental
    repair_design -slew_margin 10
    repair_timing -setup
    repair_timing -hold -hold_margin 0.03
    repair_design -slew_margin 10

    # A write-data bit drives both halves of a payload macro, two pins up to 430 um apart along its edge. Sign-off's
    # extraction put one such net behind a buf_2 at 0.601 ns against the pin's 0.595 ns where the flow's repair saw
    # no need, so every buffer or inverter of drive 1 or 2 that drives more than one SRAM pin takes drive 4.
    set upsized {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set macro_pins 0
        set driver ""
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
            incr macro_pins
          } elseif {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
        if {$macro_pins > 1 && $driver ne "" &&
            [regexp {^sg13g2_(buf|inv)_[12]$} [[$driver getMaster] getName] -> kind]} {
          dict set upsized [$driver getName] sg13g2_${kind}_4
        }
      }
    }
    dict for {name master} $upsized {
      replace_cell $name $master
    }
    puts "global route: [dict size $upsized] drivers of shared SRAM inputs take drive 4"
    detailed_placement
    global_route -end_incremental

    # The second design repair buffers the nets that the hold buffers slowed, and that cost setup (-0.28 ns against
    # +0.51 ns before it on the split array), so setup is repaired once more on the new routes.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup
    detailed_placement
    global_route -end_incremental

    # ANTENNAS
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    check_placement

    estimate_parasitics -global_routing
    report_slack $report
  }

  detail {
    # DETAILED ROUTE
    detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
    source flow/clock_trim.tcl
    if {[info exists ::env(POST_ROUTE_TCL)]} {
      source $::env(POST_ROUTE_TCL)
    }
    check_antennas -report_file $report.antenna.rpt
  }
}

# SAVE
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
