source flow/libraries.tcl

read_db $::env(INPUT_DB)
read_sdc constraints/frydek_bhs_func.sdc
source $platform/setRC.tcl
set step $::env(STEP)
set density 0.60

# ROOM FOR HOLD BUFFERS
# The registers that drive the macro inputs, and those at the ports, keep five free sites on each side. Two neighbours
# then leave room for a delay cell between them, so that hold repair, in the base and in the ECO, moves few other
# cells.
set hold_padding 5
set block [ord::get_db_block]

# The register that drives a net, found back through buffers and inverters.
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return "NULL"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

set hold_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend hold_registers [register_behind [$iterm getNet]]
    }
  }
}
set data_inputs [get_ports -filter "direction == input" {in_* car*_req sf_pulse ring_in_*}]
set data_outputs [get_ports -filter "direction == output" {in_tready car* ring_out_*}]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
  if {[get_full_name $cell] ne ""} {
    lappend hold_registers [sta::sta_to_db_inst $cell]
  }
}
set hold_registers [lsort -unique [lmap inst $hold_registers {
  expr {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL" ? [$inst getName] : [continue]}
}]]
set_placement_padding -instances [get_cells $hold_registers] -left $hold_padding -right $hold_padding
puts "place: [llength $hold_registers] registers at macro inputs and ports keep $hold_padding sites free on each side"

switch $step {
  global {
    # RING CLOCK REGIONS
    source flow/ring_region.tcl

    # GLOBAL PLACEMENT
    global_placement -timing_driven -routability_driven -density $density

    # SPARE CELLS
    source flow/spare_cells.tcl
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

    # POWER GRID
    # The chip is assumed to run TopMetal2 straps of each net every 100 um over the block, VDD and VSS interleaved,
    # and to feed our TopMetal1 straps of the same net at every crossing. Those crossings are the sources of the
    # static drop. The cells draw their power at the slow corner, with the default activity and ideal clocks.
    set die_top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
    foreach {net first_strap} {VDD 25.0 VSS 75.0} {
      check_power_grid -net $net
      set sources [open $report.$net.vsrc w]
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
            continue
          }
          set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
          for {set y $first_strap} {$y < $die_top} {set y [expr {$y + 100.0}]} {
            puts $sources [format "%.3f, %.3f, 2.0, 1.08" $x $y]
          }
        }
      }
      close $sources
      analyze_power_grid -net $net -vsrc $report.$net.vsrc -voltage_file $report.$net.voltage.csv
    }
  }
}

# SAVE
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
