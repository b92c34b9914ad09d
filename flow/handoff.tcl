set corner $::env(CORNER)
set output $::env(OUTPUT)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "frydek_bhs"}]
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/frydek_bhs_func.sdc"}]

# ONE CORNER
# Each corner's view is written in a session of its own. With both corners loaded the fast view took the slow
# corner's clock-to-output, which would hide hold misses at the chip level.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $views $corner] cell_view macro_view capacitance_scale

read_liberty $platform/lib/$cell_view.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_view.lib
}

read_db $::env(INPUT_DB)
source $platform/setRC.tcl
source flow/parasitics.tcl

# CONSTRAINTS
# The ports' driving cell would be counted into every arc of the timing view, so the view's constraints leave it
# out. The chip's own driver takes its place there.
set ::clock_tree_built 1
# The ECO's constraints source the frozen ones, so those lines are read in their place.
proc sdc_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> included]} {
      lappend lines {*}[sdc_lines $included]
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set lines [lsearch -all -inline -not -glob [sdc_lines $mode_sdc] set_driving_cell*]
set view_sdc [open $output.view.sdc w]
puts $view_sdc [join $lines \n]
close $view_sdc
read_sdc $output.view.sdc

# PARASITICS
# Extracted with the kit's rules, the capacitance scaled for the corner as in the ECO-size report.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $output.spef
exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale PF/" $output.spef
read_spef $output.spef

# VIEWS
write_timing_model -library_name ${view_name}_$corner $output.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $output]/$view_name.lef
  write_verilog -remove_cells {sg13g2_fill_*} [file dirname $output]/$view_name.v
  write_sdc [file dirname $output]/$view_name.sdc
}
