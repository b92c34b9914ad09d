set corner $::env(CORNER)
set report $::env(RESULT_DIR)/kind_$corner

# ONE CORNER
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

define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_view.lib
foreach master $macro_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$macro_view.lib
}

# LAYOUT
# The fixed base exists only as a DEF, so every revision is read from its DEF.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/frydek_bhs_func.sdc
source flow/parasitics.tcl

# PARASITICS
# Sign-off's SPEF of the same DEF where there is one, otherwise an extraction as the ECO report makes it.
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  read_spef -corner $corner $::env(INPUT_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $report.raw.spef
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale PF/" $report.raw.spef > $report.spef
  file delete $report.raw.spef
  if {[catch {exec grep -m 1 -c "^\\*C_UNIT $capacitance_scale PF" $report.spef}]} {
    error "kind report: the capacitance unit of the extracted SPEF could not be scaled"
  }
  read_spef -corner $corner $report.spef
}

# KIND REGISTERS
# Setup and hold at the D pins of both kind registers of every carrier, at the base's hold uncertainty and at the
# ECO's, with the worst path of each written out in full.
set table [open $report.tsv w]
puts $table "corner\tregister\tsetup_ns\thold_ns\thold_60ps_ns"
set paths [open $report.paths.txt w]
set all_instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *dfrbp* [[$inst getMaster] getName]]} {
    lappend all_instances [$inst getName]
  }
}
foreach carrier {0 1 2 3} {
  foreach register {slot_kind word_kind} {
    foreach bit {0 1} {
      set name "g_carrier\[$carrier\].u_carrier.$register\[$bit\]"
      set instances {}
      foreach inst $all_instances {
        if {[string first "$name\$" [string map {\\ ""} $inst]] == 0} {
          lappend instances $inst
        }
      }
      if {[llength $instances] != 1} {
        error "kind report: [llength $instances] registers match $name"
      }
      set pin [sta::find_pin "[lindex $instances 0]/D"]
      if {$pin eq "NULL"} {
        error "kind report: no D pin on [lindex $instances 0]"
      }
      set setup [get_property [find_timing_paths -to $pin -path_delay max -corner $corner] slack]
      set hold [get_property [find_timing_paths -to $pin -path_delay min -corner $corner] slack]
      puts $paths "==== $name setup"
      with_output_to_variable text {
        report_checks -to $pin -path_delay max -corner $corner -fields {slew cap fanout} -digits 3
      }
      puts $paths $text
      puts $paths "==== $name hold"
      with_output_to_variable text {
        report_checks -to $pin -path_delay min -corner $corner -fields {slew cap fanout} -digits 3
      }
      puts $paths $text
      set_clock_uncertainty -hold 0.060 [all_clocks]
      set hold_eco [get_property [find_timing_paths -to $pin -path_delay min -corner $corner] slack]
      set_clock_uncertainty -hold 0.040 [all_clocks]
      puts $table [format "%s\t%s\t%.3f\t%.3f\t%.3f" $corner $name $setup $hold $hold_eco]
    }
  }
}
close $paths

# FIX NETS
# Worst transition and load on each net that the fix made or moved a pin of.
if {[info exists ::env(FIX_NETS)] && $::env(FIX_NETS) ne ""} {
  puts $table "corner\tnet\tworst_slew_ns\tdriver"
  foreach net_name [split [string trim [exec cut -f1 $::env(FIX_NETS)]] "\n"] {
    if {$net_name eq "net"} {
      continue
    }
    set net [get_nets $net_name]
    if {$net eq ""} {
      error "kind report: no net $net_name"
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      foreach rise_fall {rise fall} {
        set slew [get_property $pin slew_max_$rise_fall]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
    puts $table [format "%s\t%s\t%.3f\t%s" $corner $net_name $worst $driver]
  }
}
close $table
puts [exec cat $report.tsv]
