set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}

# TARGETS
# Clock arrivals are the late ones at the slow and the fast corner, with the constraints' derates.
set clock_limits {
  clk      {insertion 2.26 skew 0.16}
  ring_clk {insertion 1.22 skew 0.16}
}
set macro_lead_max 0.75
set hold_uncertainty 0.060
set eco_max_transition 0.7
set die_size {3471.84 2181.06}
set core_size {3451.68 2158.38}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set clock_gate_master sg13g2_slgcp_1
set scan_enable scan_en

# RESULTS
set failures 0
proc result {passed target limit measured} {
  global failures session
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-11s %-34s limit %-22s measured %s" [expr {$passed ? "PASS" : "FAIL"}] $session $target \
    $limit $measured]
}

# A missing input or an unreadable report ends the session with a failure, never with a pass.
proc abort {target text} {
  global session
  puts [format "%-4s %-11s %-34s %s" FAIL $session $target $text]
  puts "target check: failed"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort inputs "$name is not set"
  }
  if {![file readable $::env($name)]} {
    abort inputs "$name names $::env($name), which is missing"
  }
  return $::env($name)
}

# A command that stops with an error ends the session in the same way.
proc checked {target body} {
  if {[catch {uplevel 1 $body} message]} {
    abort $target "stopped: [string range [lindex [split $message \n] 0] 0 200]"
  }
}

proc number {target value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    abort $target "no value could be read ('$value')"
  }
  return $value
}

# SESSION
# Each session times one mode at one corner, so that no value mixes corners. The outline, scan and clock gates are
# checked in the functional session at the slow corner.
set session "-"
foreach name {CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)]} {
    abort inputs "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set session "$corner/$mode"
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set macro_view slow_1p08V_125C
    set capacitance_scale 1.12
  }
  fast {
    set cell_view fast_1p32V_m40C
    set macro_view fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default {
    abort inputs "corner '$corner' is neither slow nor fast"
  }
}
if {$mode ni {func shift}} {
  abort inputs "mode '$mode' is neither func nor shift"
}
set sdc [input_file CHECK_SDC]
set layout [input_file CHECK_DEF]
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [input_file CHECK_SPEF]
}
if {$corner eq "slow" && $mode eq "func"} {
  set synthesized_netlist [input_file CHECK_NETLIST]
}
if {[info exists ::env(CHECK_HOLD_UNCERTAINTY)]} {
  set hold_uncertainty [number hold_uncertainty $::env(CHECK_HOLD_UNCERTAINTY)]
}
set result_dir [input_file CHECK_RESULT_DIR]

# LIBRARIES AND LAYOUT
# The macros have no -40 C view, so their -55 C one stands in at the fast corner.
checked inputs {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_view.lib
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $layout
}

# The constraints count the port budgets from the mean clock arrival at the registers only behind a built tree.
set ::clock_tree_built 1
checked constraints {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
}

# PARASITICS
# The SPEF of this corner when one is given, as sign-off's own is. Otherwise the routes are extracted as the flow
# does, with the kit's rules, the LEF's via resistance and the capacitance scaled for the corner.
checked parasitics {
  if {$spef ne ""} {
    set parasitics "SPEF $spef"
    read_spef $spef
  } else {
    source flow/parasitics.tcl
    set extracted $result_dir/extracted_$corner.$mode.spef
    define_process_corner -ext_model_index 0 extracted
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $extracted.raw
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale PF/" $extracted.raw > $extracted
    if {[catch {exec grep -m 1 -c "^\\*C_UNIT $capacitance_scale PF" $extracted}]} {
      abort parasitics "the capacitance unit of the extracted SPEF could not be scaled"
    }
    read_spef $extracted
    file delete $extracted.raw $extracted
    set parasitics "flow extraction, C x $capacitance_scale"
  }
}
puts "parasitics ($session): $parasitics"

# Drivers without parasitics are allowed only where nothing is loaded, as on a macro's unused outputs. Any other
# means that the SPEF belongs to another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  abort parasitics "the annotation report could not be read"
}
set loaded_open {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    abort parasitics "unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded_open $name
  }
}
set measured "[llength $loaded_open] of $unannotated unannotated drivers"
if {[llength $loaded_open]} {
  append measured ": [join [lrange $loaded_open 0 2] {, }]"
}
result [expr {[llength $loaded_open] == 0}] "loaded nets without parasitics" 0 $measured

# CLOCK ARRIVALS
# Arrivals are read at each register's clock pin. report_clock_skew would add uncertainty and derates on top, so it
# reads far more than the spread of the arrivals.
proc arrival {pin} {
  number "clock arrival" [get_property $pin arrival_max_rise]
}

if {$mode eq "func"} {
  set register_arrival {}
  set macro_clock {}
  foreach {clock limits} $clock_limits {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        dict set macro_clock [get_full_name $cell] $pin
        continue
      }
      set time [arrival $pin]
      lappend arrivals [list $time [get_full_name $cell]]
      dict set register_arrival [get_full_name $cell] $time
    }
    if {[llength $arrivals] == 0} {
      abort "$clock arrivals" "no register is clocked by $clock"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set skew [expr {$latest - $earliest}]
    set insertion_limit [dict get $limits insertion]
    set skew_limit [dict get $limits skew]
    result [expr {$latest <= $insertion_limit}] "$clock insertion delay" [format "<= %.2f ns" $insertion_limit] \
      [format "%.3f to %.3f ns over %d registers, latest %s" $earliest $latest [llength $arrivals] $last]
    result [expr {$skew <= $skew_limit}] "$clock skew" [format "<= %.2f ns" $skew_limit] \
      [format "%.3f ns" $skew]
  }

  # MACRO CLOCKS
  # A macro's clock must reach it no later than every register on its outputs, and lead them by a bounded amount.
  set macros [get_cells -filter is_memory *]
  if {[llength $macros] == 0} {
    abort "macro clock lead" "no macro found"
  }
  set least_lead 1e9
  set most_lead -1e9
  set pairs 0
  foreach macro $macros {
    set name [get_full_name $macro]
    if {![dict exists $macro_clock $name]} {
      abort "macro clock lead" "$name has no clock arrival from clk"
    }
    set macro_time [arrival [dict get $macro_clock $name]]
    set fed 0
    foreach output [get_pins -of_objects $macro -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set register [get_full_name [get_cells -of_objects $load]]
        if {![dict exists $register_arrival $register]} {
          continue
        }
        set lead [expr {[dict get $register_arrival $register] - $macro_time}]
        incr fed
        incr pairs
        if {$lead < $least_lead} {
          set least_lead $lead
          set least_pair "$name to $register"
        }
        if {$lead > $most_lead} {
          set most_lead $lead
          set most_pair "$name to $register"
        }
      }
    }
    if {$fed == 0} {
      abort "macro clock lead" "$name feeds no register directly"
    }
  }
  set measured [format "%.3f to %.3f ns over %d macro outputs" $least_lead $most_lead $pairs]
  if {$least_lead < 0} {
    append measured ", $least_pair lags by [format %.3f [expr {-$least_lead}]] ns"
  }
  if {$most_lead > $macro_lead_max} {
    append measured ", $most_pair leads by [format %.3f $most_lead] ns"
  }
  result [expr {$least_lead >= 0 && $most_lead <= $macro_lead_max}] "macro clock lead on its registers" \
    [format "0 to %.2f ns" $macro_lead_max] $measured
}

# HOLD AT THE ECO UNCERTAINTY
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
with_output_to_variable hold_report { report_checks -path_delay min -format end -group_path_count 1 }
if {![regexp {Endpoint} $hold_report]} {
  abort "hold slack" "the hold report is empty"
}
set hold_slack [number "hold slack" [worst_slack -min]]
set hold_tns [number "hold slack" [total_negative_slack -min]]
result [expr {$hold_slack >= 0}] "hold slack at $hold_uncertainty ns uncertainty" ">= 0 ns" \
  [format "%.3f ns, TNS %.3f ns" $hold_slack $hold_tns]

# TRANSITIONS OVER THE ECO LIMIT
# Reported beside the base, whose limit stays 1.0 ns, so that the ECO's size is known.
set_max_transition $eco_max_transition [current_design]
with_output_to_variable slew_report { report_check_types -max_slew }
with_output_to_variable violator_report { report_check_types -max_slew -violators }
if {![regexp {max slew} $slew_report] || ![regexp {Slack\s+-+\s+\S+\s+[\d.]+\s+([\d.]+)\s+(-?[\d.]+)} \
  $slew_report -> worst_slew worst_slew_slack]} {
  abort "transitions over $eco_max_transition ns" "the slew report could not be read"
}
set over [regexp -all {VIOLATED} $violator_report]
if {($worst_slew_slack < 0) != ($over > 0)} {
  abort "transitions over $eco_max_transition ns" \
    "the slew reports disagree ($over pins, worst slack $worst_slew_slack)"
}
puts [format "%-4s %-11s %-34s limit %-22s measured %s" NOTE $session "pins over $eco_max_transition ns transition" \
  "none (report only)" "$over pins, worst $worst_slew ns"]

if {$corner ne "slow" || $mode ne "func"} {
  puts [expr {$failures ? "target check: $failures failures" : "target check: passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# OUTLINE
# The rows miss the core's top and foot where strips stand, so the core is taken as the rows and the macros
# together, rounded out to whole rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set die_measured [list [format %.2f [um [$die dx]]] [format %.2f [um [$die dy]]]]
result [expr {$die_measured eq $die_size}] "die size" "[join $die_size { x }] um" "[join $die_measured { x }] um"

set rows [$block getRows]
if {[llength $rows] == 0} {
  abort "core size" "the layout has no rows"
}
set boxes [lmap row $rows { $row getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set row_origin [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core_left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set core_right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set core_foot [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set core_top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set core_foot [expr {$row_origin + $row_height * int(floor(double($core_foot - $row_origin) / $row_height))}]
set core_top [expr {$row_origin + $row_height * int(ceil(double($core_top - $row_origin) / $row_height))}]
set core_measured [list [format %.2f [um [expr {$core_right - $core_left}]]] \
  [format %.2f [um [expr {$core_top - $core_foot}]]]]
result [expr {$core_measured eq $core_size}] "core size" "[join $core_size { x }] um" \
  "[join $core_measured { x }] um at ([format %.2f [um $core_left]], [format %.2f [um $core_foot]])"

# SYNTHESIZED NETLIST
# Instances are counted by master from the netlist's text. Synthesis writes the twins without the scan mux, which
# are swapped after the floorplan.
set plain_twins [lmap master $scan_masters { string map {_sdf _df} $master }]
set netlist [open $synthesized_netlist]
set synthesized_flops 0
set synthesized_gates 0
set synthesized_cells 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S} $line -> master]} {
    incr synthesized_cells
    if {$master in $plain_twins || $master in $scan_masters} {
      incr synthesized_flops
    } elseif {$master eq $clock_gate_master} {
      incr synthesized_gates
    }
  }
}
close $netlist
if {$synthesized_cells == 0} {
  abort "scan flops" "no cell found in $synthesized_netlist"
}

# FULL SCAN
# A spare flop whose clock is tied off stands on no chain and is counted apart. Once a fix clocks it, it counts as a
# flop of the design.
set flops 0
set spare_flops 0
set plain {}
foreach cell [all_registers -cells] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set clock_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "name == CLK"]]
  if {[string match spare_* [get_full_name $cell]] && [regexp {^spare_\d+_low_\d+$} [get_full_name $clock_net]]} {
    incr spare_flops
    continue
  }
  incr flops
  set master [get_property $cell ref_name]
  if {$master ni $scan_masters} {
    lappend plain "[get_full_name $cell] ($master)"
  }
}
if {$flops == 0} {
  abort "scan flops" "no flop found in the layout"
}
set measured "$flops flops, [llength $plain] not scan flops, $synthesized_flops synthesized, $spare_flops spare flops apart"
if {[llength $plain]} {
  append measured ": [join [lrange $plain 0 2] {, }]"
}
result [expr {[llength $plain] == 0 && $flops == $synthesized_flops}] "scan flops" \
  "all of [llength $scan_masters] scan masters" $measured

# CLOCK GATES
# The test enable of every gate must come from the scan enable through buffers and pairs of inverters alone.
proc enable_source {pin} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "open"
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [expr {$inverted ? "inverted [get_full_name $port]" : [get_full_name $port]}]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return "[llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $lib_cell is_buffer]} {
      return "[get_full_name $cell] ([get_property $lib_cell name])"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return "a chain over 100 cells"
}

set gates [get_cells -hierarchical -filter "is_clock_gate"]
if {[llength $gates] == 0} {
  abort "clock gates" "no clock gate found in the layout"
}
set off_scan {}
set foreign {}
foreach gate $gates {
  set name [get_full_name $gate]
  if {[get_property $gate ref_name] ne $clock_gate_master} {
    lappend foreign $name
  }
  set enable [get_pins -quiet -of_objects $gate -filter "name == SCE"]
  set source [expr {$enable eq "" ? "no SCE" : [enable_source $enable]}]
  if {$source ne $scan_enable} {
    lappend off_scan "$name ($source)"
  }
}
set measured "[llength $gates] $clock_gate_master, [llength $off_scan] off $scan_enable, $synthesized_gates synthesized"
if {[llength $off_scan]} {
  append measured ": [join [lrange $off_scan 0 2] {, }]"
}
if {[llength $foreign]} {
  append measured ", other masters: [join [lrange $foreign 0 2] {, }]"
}
result [expr {[llength $off_scan] == 0 && [llength $foreign] == 0 && [llength $gates] == $synthesized_gates}] \
  "clock gates" "$synthesized_gates on $scan_enable" $measured

puts [expr {$failures ? "target check: $failures failures" : "target check: passed"}]
exit [expr {$failures ? 1 : 0}]
