set corner $::env(CORNER)
set result $::env(RESULT)

# ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view macro_view

define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_view.lib
foreach master $macro_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$macro_view.lib
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/frydek_bhs_func.sdc
source flow/parasitics.tcl

# PARASITICS
# Without a SPEF the wires are estimated from placement, as the tree stage saw them.
if {$::env(SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $::env(SPEF)
}

# CLOCK ARRIVAL AT REGISTERS
set table [open $result.clock.tsv w]
puts $table "pin\tarrival_max_rise\tarrival_min_rise"
foreach pin [all_registers -clock_pins] {
  puts $table [join [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]] \t]
}
close $table

# PATHS THROUGH HOLD BUFFERS
# Each buffer gives the worst hold path to each of up to eight endpoints behind it.
if {$::env(HOLD) ne ""} {
  set table [open $result.hold.tsv w]
  puts $table "buffer\tstartpoint\tendpoint\tstart_clock\tend_clock\tslack"
  foreach cell [get_cells hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach path [find_timing_paths -path_delay min -through $output -group_path_count 8 -endpoint_path_count 1] {
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      puts $table [join [list [get_full_name $cell] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "" : [get_name $end_clock]}] \
        [get_property $path slack]] \t]
    }
  }
  close $table
}
