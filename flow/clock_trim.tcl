# CLOCK SKEW TRIM
# The routed clk tree spreads its register arrivals wider than the builder modelled, and the spread lies between its
# leaves (record clock_trim). Each leaf buffer whose registers come earlier than a window below the latest register,
# at the slow or the fast corner, gets one buffer in front of it. Every pass extracts the routes, times both corners
# and steps each such cell to the next slower candidate while its leaf is still early at either corner, or back when
# it took its leaf past the latest register at either corner. Only the cells of the trim are placed, and only the
# nets at their pins are routed again.
# The window is the target check's limit of 0.16 ns less 15 ps, since this extraction and sign-off's have differed by
# up to 5 ps on the spread, and the passes move it by a few more. The two corners order the leaves differently, since
# wire delay falls less than cell delay at the fast corner, so a window kept at the slow corner alone left 0.165 ns
# at the fast one (record rtl_1_4c).
set trim_clock clk
set trim_window 0.145
set trim_margin 0.010
# Candidates in the order of their delay into a buf_8 leaf at the slow corner, where buf_2 is faster than buf_4.
set trim_cells {sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set trim_passes 5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_strips.tcl

# Extracted as the ECO-size report does, with the capacitance scaled for each corner.
proc trim_extract {} {
  global platform
  set spef [file join $::env(RESULT_DIR) clock_trim.spef]
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  file delete $spef
}

proc trim_register_pins {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return $pins
}

# The late rising arrival at one corner. The pin property gives the latest over both corners, which is the slow one.
proc trim_arrival {pin corner} {
  global trim_clock
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 5 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($trim_clock \\^\\) r \\S+:(\\S+)" $text -> time] || ![string is double -strict $time]} {
    error "clock trim: no $corner arrival of $trim_clock at [get_full_name $pin]"
  }
  return $time
}

# Earliest and latest arrival at each corner over a leaf's loads, as a dictionary by corner, or nothing when a load
# is no register of the clock, as where a macro's clock buffer hangs on the leaf.
proc trim_leaf_range {leaf register_pins} {
  set output [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
  set range [dict create slow {1e9 -1e9} fast {1e9 -1e9}]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![dict exists $register_pins [get_full_name $load]]} {
      return {}
    }
    foreach corner {slow fast} {
      set time [trim_arrival $load $corner]
      lassign [dict get $range $corner] earliest latest
      dict set range $corner [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}]]
    }
  }
  return $range
}

# Earliest and latest register at each corner, as a dictionary by corner.
proc trim_spread {register_pins} {
  set spread [dict create slow {1e9 -1e9} fast {1e9 -1e9}]
  dict for {name unused} $register_pins {
    foreach corner {slow fast} {
      set time [trim_arrival [get_pins $name] $corner]
      lassign [dict get $spread $corner] earliest latest
      dict set spread $corner [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}]]
    }
  }
  return $spread
}

proc trim_leaves {register_pins} {
  set leaves [dict create]
  dict for {name unused} $register_pins {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
      dict set leaves [get_full_name $cell] 1
    }
  }
  return [dict keys $leaves]
}

proc trim_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Legalizes the new and changed cells with every other cell locked, so that no routed cell moves, and routes the nets
# at their pins again, with the nets of removed cells.
proc trim_route {cells nets} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $cells {
    lappend nets {*}[trim_nets_of [$block findInst $name]]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(RESULT_DIR) clock_trim.drc.rpt] -droute_end_iter 64
}

# Takes a trim cell out again and gives its leaf back the net that fed it.
proc trim_remove {name} {
  global block
  set inst [$block findInst $name]
  set input_net "NULL"
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set loads [lmap iterm [$output_net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  return $input_net
}

# LATE TAIL
# The latest leaves of the routed tree hang below a few clock gates in the channels under the northern strips, up to
# eleven levels from the pin at the south edge (record ring_region). Each gate with a leaf within 50 ps of the latest
# register gets a buffer of its own, fed from a net of the ungated tree within 600 um and on the gate's side of every
# strip, and standing beside that net's driver, chosen so that the gate's clock comes about 70 ps earlier. The step
# runs twice, each time against the latest register left. The whole branch then comes earlier, and the trim
# below brings it back into its window where it overshoots. Nets that feed a macro's clock buffer are not taken, so
# that no macro's own clock moves, and a buffer that fed the gate alone is removed. A moved gate that clocks a
# macro's output registers shortens that macro's lead by its gain, which the target check reads.
set tail_window 0.050
set tail_clear 0.030
set tail_gain 0.070
set tail_buffer sg13g2_buf_16
set tail_buffer_delay 0.200
set tail_reach 600.0
# Once the latest gate has moved, the next ones lie a few ps below it, so a second round takes those.
set tail_rounds 2

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc trim_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc trim_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The gate above a leaf, through at most three buffers, or nothing.
proc trim_gate_above {leaf} {
  global block
  set inst [$block findInst $leaf]
  for {set level 0} {$level < 4} {incr level} {
    set net [trim_input_net $inst]
    if {$net eq "NULL" || [set driver [trim_driver $net]] eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $inst
    }
    if {![trim_is_buffer $inst]} {
      return ""
    }
  }
  return ""
}

proc trim_ungated {inst} {
  for {set level 0} {$level < 40} {incr level} {
    if {![trim_is_buffer $inst]} {
      return 0
    }
    set net [trim_input_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [trim_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
  }
  return 0
}

proc trim_latest {register_pins} {
  set latest -1e9
  dict for {name unused} $register_pins {
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}

proc trim_centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set moved_gates [dict create]
for {set round 1} {$round <= $tail_rounds} {incr round} {
  trim_extract
  set register_pins [trim_register_pins $trim_clock]
  set leaves [trim_leaves $register_pins]
  set latest [trim_latest $register_pins]
  set tail_gates [dict create]
  foreach leaf $leaves {
    set range [trim_leaf_range $leaf $register_pins]
    if {[llength $range] && [lindex [dict get $range slow] 1] >= $latest - $tail_window} {
      set gate [trim_gate_above $leaf]
      if {$gate ne "" && ![dict exists $moved_gates [$gate getName]]} {
        dict set tail_gates [$gate getName] $gate
      }
    }
  }

  # The latest register below each net of the tree. A tap whose own registers come near the latest is not taken,
  # since the new buffer's load and the tap's new route make them a few ps later.
  set subtree_latest [dict create]
  dict for {name unused} $register_pins {
    set time [get_property [get_pins $name] arrival_max_rise]
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
      if {[dict exists $subtree_latest [$net getName]] && [dict get $subtree_latest [$net getName]] >= $time} {
        break
      }
      dict set subtree_latest [$net getName] $time
      set driver [trim_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[trim_is_buffer $inst]} {
        set net [trim_input_net $inst]
      } else {
        break
      }
    }
  }

  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![trim_ungated $inst]} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set feeds_macro 0
    foreach iterm [$net getITerms] {
      if {[string match clk_macro* [[$iterm getInst] getName]]} {
        set feeds_macro 1
      }
    }
    if {!$feeds_macro && [dict exists $subtree_latest [$net getName]]} {
      lappend taps [list $net [get_property [sta::db_to_sta_pin [trim_driver $net]] arrival_max_rise] \
        {*}[trim_centre $inst]]
    }
  }

  global_route -start_incremental
  set tail_nets {}
  set tail_cells {}
  dict for {name gate} $tail_gates {
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set arrival [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
    set aim [expr {$arrival - $tail_gain - $tail_buffer_delay}]
    lassign [trim_centre $gate] gate_x gate_y
    set chosen "NULL"
    foreach tap $taps {
      lassign $tap net tap_arrival tap_x tap_y
      # The new buffer stands beside the tap, so a tap across a strip from the gate is never taken. In release 1.4 a
    # buffer in the band drove 594 um of wire over payload strip 10 to its access gate, whose registers then came
    # 0.11 ns later and became the latest.
    if {$net eq $old_net || $tap_arrival > $aim + 0.5 * $tail_gain || $tap_arrival < $aim - 2 * $tail_gain ||
          [dict get $subtree_latest [$net getName]] > $latest - $tail_clear ||
          abs($tap_x - $gate_x) + abs($tap_y - $gate_y) > $tail_reach || [llength [$net getITerms]] > 8 ||
          [across_strip [list $tap_x $tap_y] [list $gate_x $gate_y]]} {
        continue
      }
      if {$chosen eq "NULL" || abs($tap_arrival - $aim) < abs($chosen_arrival - $aim)} {
        set chosen $net
        set chosen_arrival $tap_arrival
        set chosen_place [list $tap_x $tap_y]
      }
    }
    if {$chosen eq "NULL"} {
      puts "clock tail: $name has no earlier net within $tail_reach um"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    set taps [lmap tap $taps { expr {[lindex $tap 0] eq $chosen ? [continue] : $tap} }]
    set buffer [insert_buffer -load_pins [sta::db_to_sta_pin $clock_pin] -buffer_cell $tail_buffer \
      -location $chosen_place -buffer_name clk_tail -net_name clk_tail]
    lappend tail_cells [get_full_name $buffer]
    dict set moved_gates $name 1
    lappend tail_nets $chosen
    puts [format "clock tail: %s from %s (%.3f ns) to %s (%.3f ns) through %s" $name [$old_net getName] $arrival \
      [$chosen getName] $chosen_arrival [get_full_name $buffer]]

    # A buffer chain that now drives nothing is removed up to the net that still has other loads.
    set net $old_net
    while {[llength [$net getITerms]] == 1 && [set driver [trim_driver $net]] ne "NULL" &&
           [trim_is_buffer [$driver getInst]]} {
      set buffer [$driver getInst]
      set input_net [trim_input_net $buffer]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input_net
    }
    lappend tail_nets $net
  }
  puts "clock tail round $round: [dict size $tail_gates] gates in the late tail, [llength $tail_cells] given a buffer"
  if {[llength $tail_cells]} {
    trim_route $tail_cells [lsort -unique $tail_nets]
  } else {
    global_route -end_incremental
  }
}

# PASSES
# trim_level holds each trimmed leaf's cell and the index of its candidate. A leaf that went past the latest register
# at either corner steps back once, or loses its cell if it had the fastest, and is then left. The pass after the
# last only steps back, so that no step goes unmeasured. The window at each corner hangs from that corner's latest
# register before the trim.
set trim_level [dict create]
set settled [dict create]
trim_extract
set register_pins [trim_register_pins $trim_clock]
set leaves [trim_leaves $register_pins]
set floor [dict create]
set ceiling [dict create]
dict for {corner range} [trim_spread $register_pins] {
  set latest [lindex $range 1]
  dict set floor $corner [expr {$latest - $trim_window}]
  dict set ceiling $corner [expr {$latest - $trim_margin}]
}

proc trim_report {label register_pins} {
  global trim_clock
  set line "$label: $trim_clock registers"
  dict for {corner range} [trim_spread $register_pins] {
    lassign $range earliest latest
    append line [format " %s %.3f to %.3f ns, spread %.3f ns;" $corner $earliest $latest [expr {$latest - $earliest}]]
  }
  return [string trimright $line ";"]
}

for {set pass 1} {$pass <= $trim_passes + 1} {incr pass} {
  set last_pass [expr {$pass > $trim_passes}]
  if {$pass > 1} {
    trim_extract
  }
  puts "[trim_report "clock trim pass $pass" $register_pins], [dict size $trim_level] leaves trimmed"

  global_route -start_incremental
  set changed {}
  set freed {}
  foreach leaf $leaves {
    if {[dict exists $settled $leaf]} {
      continue
    }
    set range [trim_leaf_range $leaf $register_pins]
    if {![llength $range]} {
      continue
    }
    set early 0
    set late 0
    foreach corner {slow fast} {
      lassign [dict get $range $corner] first last
      if {$first < [dict get $floor $corner]} {
        set early 1
      }
      if {$last > [dict get $ceiling $corner]} {
        set late 1
      }
    }
    if {[dict exists $trim_level $leaf]} {
      lassign [dict get $trim_level $leaf] cell level
      if {$late} {
        dict set settled $leaf 1
        if {$level == 0} {
          lappend freed [trim_remove $cell]
          dict unset trim_level $leaf
          continue
        }
        incr level -1
      } elseif {!$last_pass && $early && $level + 1 < [llength $trim_cells]} {
        incr level
      } else {
        continue
      }
      replace_cell $cell [lindex $trim_cells $level]
      dict set trim_level $leaf [list $cell $level]
      lappend changed $cell
    } elseif {!$last_pass && $early && !$late} {
      set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
      set box [[$block findInst $leaf] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      set cell [get_full_name [insert_buffer -load_pins $input -buffer_cell [lindex $trim_cells 0] \
        -location $location -buffer_name clk_trim -net_name clk_trim]]
      dict set trim_level $leaf [list $cell 0]
      lappend changed $cell
    }
  }
  if {![llength $changed] && ![llength $freed]} {
    global_route -end_incremental
    break
  }
  trim_route $changed $freed
}

set counts [lrepeat [llength $trim_cells] 0]
dict for {leaf entry} $trim_level {
  lset counts [lindex $entry 1] [expr {[lindex $counts [lindex $entry 1]] + 1}]
}
puts "clock trim: [dict size $trim_level] cells, [join [lmap cell $trim_cells count $counts { list $cell $count }] {, }]"

# The target check judges the spread on sign-off's parasitics. A trim that ends outside its window is only reported
# here.
trim_extract
puts [trim_report "clock trim" $register_pins]
dict for {corner range} [trim_spread $register_pins] {
  lassign $range earliest latest
  if {$latest - $earliest > $trim_window + $trim_margin} {
    puts [format "clock trim: %s spread %.3f ns is over the window of %.3f ns" $corner [expr {$latest - $earliest}] \
      $trim_window]
  }
}
