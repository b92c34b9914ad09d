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
# Sign-off's own extraction of this layout is taken where a sign-off run has left it (SIGNOFF_SPEF, named by make
# only when that run read this same DEF). Otherwise the routes are extracted here with the kit's rules, the
# capacitance scaled for the corner as in the ECO-size report. The view says which it took.
set source_note [open $output.parasitics.txt w]
if {[info exists ::env(SIGNOFF_SPEF)] && $::env(SIGNOFF_SPEF) ne ""} {
  file copy -force $::env(SIGNOFF_SPEF) $output.spef
  puts $source_note "$corner: sign-off's extraction, $::env(SIGNOFF_SPEF)"
} else {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $output.spef
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale PF/" $output.spef
  puts $source_note "$corner: the flow's extraction with the kit's rules, capacitance times $capacitance_scale"
}
close $source_note
read_spef $output.spef

# VIEWS
write_timing_model -library_name ${view_name}_$corner $output.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $output]/$view_name.lef
  write_verilog -remove_cells {sg13g2_fill_*} [file dirname $output]/$view_name.v
  write_sdc [file dirname $output]/$view_name.sdc

  # SPARE CELLS
  # Every spare cell with its cluster, master, place and use, for the next metal-only fix. A spare that the fix's list
  # (USED_SPARES) names carries its function from there, and every other spare is unused.
  set functions {}
  if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set used_list [open $::env(USED_SPARES)]
    gets $used_list
    while {[gets $used_list line] >= 0} {
      if {[string trim $line] ne ""} {
        lassign [split $line \t] name master_name cluster carrier function
        dict set functions $name $function
      }
    }
    close $used_list
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spare_list [open [file dirname $output]/$view_name.spares.tsv w]
  puts $spare_list "cluster\tinstance\tmaster\tx_um\ty_um\torient\tuse"
  set written {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      lassign [$inst getLocation] x y
      set use [expr {[dict exists $functions [$inst getName]] ? [dict get $functions [$inst getName]] : "unused"}]
      puts $spare_list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $number [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $use]
      lappend written [$inst getName]
    }
  }
  close $spare_list

  # A listed name that matches no spare would drop out of the view unseen, so it stops the hand-off.
  foreach name [dict keys $functions] {
    if {$name ni $written} {
      error "$::env(USED_SPARES) names $name, which is no spare cell of the layout"
    }
  }
}
