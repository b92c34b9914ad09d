set step $::env(STEP)
set corner $::env(CORNER)
set result_dir $::env(RESULT_DIR)
set report $result_dir/$step
file delete $report.rounds.txt

# ONE CORNER
# Each step times only the corner that its repair is judged at, transitions and setup at the slow corner and hold at
# the fast one. With both corners loaded the fast corner's hold read up to 50 ps more than sign-off's.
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

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc eco/frydek_bhs_eco_func.sdc
source flow/parasitics.tcl
if {[info exists ::env(PRE_ECO_TCL)]} {
  source $::env(PRE_ECO_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN CLOCK WIRES
# The clock nets' wires are marked FIXED while the step routes, since the routers move ROUTED wires to make way for
# new ones. Left ROUTED, eight clock nets of the base were moved by the transition step's routes, which made registers
# up to 23 ps later and the clk skew 0.169 ns against the base's 0.147 ns. A dont_touch mark on the nets did not hold
# them. Note that the router keeps only the default spacing from FIXED wires, also where a clock net has a non-default
# rule. The wires are marked ROUTED again before the database is written.
set frozen_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend frozen_clock_nets $net
  }
}
puts "eco: [llength $frozen_clock_nets] clock nets kept as routed"

# REPAIR SETTINGS
# The scan enable is free, so that the shift paths are repaired with the functional ones, as in the route stage.
# Transitions aim 50 ps under the limit of 0.7 ns and hold 20 ps over its slack of 0, on an extraction that takes
# the capacitance as sign-off does. Sign-off still read up to 30 ps more slew on the long nets of this ECO.
unset_case_analysis [get_ports scan_en]
set max_transition 0.7
set transition_target 0.65
set hold_margin 0.020
set rounds 4
set_max_transition $transition_target [current_design]

# Candidates for a buffer in the middle of a long wire, smallest first.
set wire_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Loads within this distance of the driver stay on it when a wire gets a buffer.
set near_load_um 30

# EXTRACTION
# As sign-off extracts, with the kit's rules and the capacitance scaled for the corner.
proc eco_extract {} {
  global platform report corner capacitance_scale
  set spef $report.$corner.spef
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef.raw
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale PF/" $spef.raw > $spef
  file delete $spef.raw
  if {[catch {exec grep -m 1 -c "^\\*C_UNIT $capacitance_scale PF" $spef}]} {
    error "eco: the capacitance unit of the extracted SPEF could not be scaled"
  }
  read_spef -corner $corner $spef
}

# Worst slew of each net over the target, from the violator report; clock nets are listed apart, since the tree is
# frozen.
proc nets_over_target {} {
  global corner clock_nets
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner -digits 4 }
  set nets [dict create]
  set clock_nets {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] name limit slew
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets -of_objects [get_ports $name]]
    }
    set net_name [get_full_name $net]
    if {$pin ne "" && [sta::is_clock [sta::find_pin $name]]} {
      lappend clock_nets $net_name
      continue
    }
    if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} {
      dict set nets $net_name $slew
    }
  }
  return $nets
}

proc pins_over {limit} {
  global corner
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner -digits 4 }
  set count 0
  set worst 0
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      set slew [lindex [regexp -all -inline {\S+} $line] 2]
      if {$slew > $limit} {
        incr count
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  list $count $worst
}

# Result lines go to the log and to the step's table of rounds.
proc note {line} {
  global report
  puts $line
  set log [open $report.rounds.txt a]
  puts $log $line
  close $log
}

proc measure {label} {
  global corner max_transition transition_target
  lassign [pins_over $max_transition] over_limit worst
  lassign [pins_over $transition_target] over_target
  note [format "eco %s %s: pins over %.2f ns %d (worst %.2f ns), over %.2f ns %d, setup %.3f ns, hold %.3f ns" \
    $label $corner $max_transition $over_limit $worst $transition_target $over_target \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  return $over_target
}

# CHANGES
# Every instance's master at the start of a round, so that the round can tell its new and resized cells.
proc masters {} {
  global block
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [[$inst getMaster] getName]
  }
  return $table
}

proc changed_cells {before} {
  global block
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Legalizes the round's new and resized cells with every other placed cell locked, so that no unchanged cell moves.
# The nets of new cells are routed anew. Those of resized cells keep their wires, which the router mends at the new
# pins.
proc place_and_route {changed before} {
  global block report
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets [dict create]
  foreach inst $changed {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach net [signal_nets $inst] {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
  return [dict size $nets]
}

# ANTENNAS
# The router cures antennas on the new wires itself; what is left gets the flow's diode repair, and the diodes are
# placed like the other new cells.
proc antennas {} {
  global block report
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [check_antennas -report_file $report.antenna.rpt]
    note "eco antennas: $violations violations"
    if {$violations == 0} {
      return 0
    }
    set before [masters]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    place_and_route [changed_cells $before] $before
  }
  set violations [check_antennas -report_file $report.antenna.rpt]
  note "eco antennas: $violations violations"
  return $violations
}

# TRANSITION REPAIR
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $port slew_max])}]
  }
  return $worst
}

proc input_nets {inst_name} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# Larger drives of the same cell, weakest first (inv_1 gives inv_2, inv_4, inv_8, inv_16).
proc stronger_cells {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return {}
  }
  set cells {}
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_property $cell name]
    if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other > $drive} {
      lappend cells [list $other $name]
    }
  }
  lmap entry [lsort -integer -index 0 $cells] { lindex $entry 1 }
}

# A driver is sized when it is placed and none of its pins is on a clock network. Registers, clock gates and tree
# cells keep their size, so that the frozen tree sees the same loads, and fixed cells, the macro output registers
# among them, keep their place.
proc sizable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock [sta::find_pin [get_full_name $pin]]]} {
      return 0
    }
  }
  return 1
}

# Tries the driver's larger sizes in turn and keeps the first that brings the net under the target without taking a
# net into the driver over it.
proc size_driver {inst net} {
  global transition_target
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set inputs [input_nets $name]
  set input_slews [lmap input $inputs { net_slew $input }]
  foreach cell [stronger_cells $original] {
    replace_cell $name $cell
    if {[net_slew $net] > $transition_target} {
      continue
    }
    set fits 1
    foreach input $inputs before $input_slews {
      if {[net_slew $input] > max($transition_target, $before)} {
        set fits 0
      }
    }
    if {$fits} {
      return $cell
    }
  }
  replace_cell $name $original
  return ""
}

# ROUTED WIRE
# The nodes of a net's wire, keyed by place, with the length of each edge between them.
proc wire_graph {wire} {
  set edges [dict create]
  set junctions [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous [dict get $junctions [$decoder getJunctionValue]]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$previous ne "" && $previous ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend edges $previous [list $point $length]
        dict lappend edges $point [list $previous $length]
      }
      dict set junctions [$decoder getJunctionId] $point
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      dict set junctions [$decoder getJunctionId] $previous
    }
    set op [$decoder next]
  }
  return $edges
}

proc nearest_node {edges xy} {
  lassign $xy x y
  set best ""
  set best_distance inf
  foreach node [dict keys $edges] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# The nodes along the wire from the driver to the farthest of the given loads, each with its distance along it.
proc wire_path {edges driver loads} {
  set source [nearest_node $edges $driver]
  set distance [dict create $source 0]
  set parent [dict create]
  set open [list $source]
  while {[llength $open]} {
    set node [lindex [lsort -integer -index 1 [lmap node $open { list $node [dict get $distance $node] }]] 0 0]
    set open [lsearch -all -inline -not -exact $open $node]
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
        lappend open $next
      }
    }
  }
  set far ""
  foreach load $loads {
    set node [nearest_node $edges $load]
    if {$far eq "" || [dict get $distance $node] > [dict get $distance $far]} {
      set far $node
    }
  }
  set path {}
  for {set node $far} {1} {set node [dict get $parent $node]} {
    set path [linsert $path 0 [list {*}$node [dict get $distance $node]]]
    if {$node eq $source} {
      break
    }
  }
  return $path
}

proc path_point {path position} {
  set previous [lindex $path 0]
  foreach node [lrange $path 1 end] {
    lassign $previous x0 y0 d0
    lassign $node x1 y1 d1
    if {$position <= $d1 && $d1 > $d0} {
      set share [expr {double($position - $d0) / ($d1 - $d0)}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set previous $node
  }
  lrange [lindex $path end] 0 1
}

# ROWS
# Row pieces by their lower edge, to tell whether a cell can stand at a point. The gaps between the strip columns
# and the strips themselves have none.
set row_height 0
set row_origin 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set row_origin [expr {$row_origin == 0 ? [$box yMin] : min($row_origin, [$box yMin])}]
}

proc placeable {point} {
  global rows row_height row_origin dbu
  lassign $point x y
  set key [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  if {![dict exists $rows $key]} {
    return 0
  }
  set room [expr {5 * $dbu}]
  foreach piece [dict get $rows $key] {
    lassign $piece x0 x1
    if {$x >= $x0 + $room && $x <= $x1 - $room} {
      return 1
    }
  }
  return 0
}

# The middle of the routed wire from the driver to its farthest load, or the nearest point along the wire where a
# cell can stand, since the middle of a wire through a gap lies outside every row.
proc wire_middle {net driver loads} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set path [wire_path [wire_graph $wire] $driver $loads]
  set length [lindex $path end 2]
  set half [expr {$length / 2}]
  set step [expr {2 * $dbu}]
  for {set offset 0} {$offset <= $half} {incr offset $step} {
    foreach position [list [expr {$half - $offset}] [expr {$half + $offset}]] {
      set point [path_point $path $position]
      if {[placeable $point]} {
        return $point
      }
    }
  }
  return ""
}

# TRANSITION REPAIR BY BUFFERS
# Puts a buffer in the middle of the wire from the driver to its far loads, and sizes it up until both nets are
# under the target. Loads near the driver, such as the next scan flop, stay on it.
proc buffer_wire {net_name} {
  global block dbu near_load_um wire_buffers transition_target
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_xy $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
      set driver [list $x $y]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return ""
  }
  lassign $driver driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $near_load_um * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    set far $loads
  }
  set far_places [lmap iterm $far { pin_xy $iterm }]
  set middle [wire_middle $net $driver $far_places]
  if {$middle eq ""} {
    set sum_x 0
    set sum_y 0
    foreach place $far_places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set middle [list [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
  }
  set location [lmap coordinate $middle { expr {double($coordinate) / $dbu} }]
  set load_pins [lmap iterm $far { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set buffer [get_full_name [insert_buffer -load_pins $load_pins -buffer_cell [lindex $wire_buffers 0] \
    -location $location -buffer_name slew_buffer -net_name slew_net]]
  set output [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
  foreach cell $wire_buffers {
    replace_cell $buffer $cell
    if {[net_slew $output] <= $transition_target && [net_slew [get_nets $net_name]] <= $transition_target} {
      break
    }
  }
  return $buffer
}

# Sizes the drivers of the nets over the target, or buffers those nets, worst first.
proc repair_transitions {mode} {
  global block
  set repaired 0
  set nets [nets_over_target]
  set worst_first [lsort -real -decreasing -index 1 [lmap {name slew} $nets { list $name $slew }]]
  foreach entry $worst_first {
    set net_name [lindex $entry 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_slew [get_nets $net_name]] <= $::transition_target} {
      continue
    }
    if {$mode eq "buffer"} {
      if {[buffer_wire $net_name] ne ""} {
        incr repaired
      }
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [sizable $driver] && [size_driver $driver [get_nets $net_name]] ne ""} {
      incr repaired
    }
  }
  list [dict size $nets] $repaired
}

# STEPS
# The hold step may size a driver down or move a cell beside a long wire, which its fast corner does not judge, so
# the transition rounds run once more at the slow corner on its result. On the base of 9c12edf the hold repair had
# sized a scan input's port buffer down and moved another beside its long wire, and sign-off read 0.876 and 0.709 ns.
switch $step {
  transitions -
  recheck {
    remove_fillers
    eco_extract
    measure "round 0"
    # Drivers are sized before the incremental route opens, so that it leaves their nets, which keep their wires.
    # Routed anew beside the fixed clock wires, these long nets took the free next track, 212 um of it along
    # clknet_0_clk, and the clk skew stayed at 0.161 ns (slow) and 0.167 ns (fast).
    for {set round 1} {$round <= $rounds} {incr round} {
      set before [masters]
      lassign [repair_transitions size] nets sized
      if {[llength $clock_nets]} {
        note "eco: [llength $clock_nets] clock nets over the target are left to the frozen tree"
      }
      global_route -start_incremental
      lassign [repair_transitions buffer] unused buffered
      set changed [changed_cells $before]
      set rerouted [place_and_route $changed $before]
      note "eco round $round: $nets nets over the target, $sized drivers sized, $buffered wires buffered,\
        $rerouted nets routed again"
      eco_extract
      if {[measure "round $round"] == 0} {
        break
      }
    }
    antennas
  }

  hold {
    eco_extract
    measure "before hold repair"
    set before [masters]
    global_route -start_incremental
    # No driver is sized down for hold, because a smaller driver on a long wire fails the slow corner's transition
    # limit, which this step does not time.
    repair_timing -hold -hold_margin $hold_margin -skip_size_down
    set changed [changed_cells $before]
    set added [llength [lmap inst $changed { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]]
    set rerouted 0
    if {[llength $changed]} {
      set rerouted [place_and_route $changed $before]
      antennas
      eco_extract
    } else {
      global_route -end_incremental
    }
    note "eco hold repair: $added cells added, [expr {[llength $changed] - $added}] resized, $rerouted nets routed again"
    measure "after hold repair"
  }
}

# SAVE
foreach net $frozen_clock_nets {
  $net setWireType ROUTED
}
write_db $::env(OUTPUT).odb
