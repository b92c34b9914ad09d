set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}

# TARGETS
set target_utilization 0.62
set utilization_tolerance 0.01
set target_aspect 1.6
set aspect_tolerance 0.03
set least_halo 1.0
set least_channel 40.0
set chain_count 16
set ring_chain 15
set top_signal_layer Metal5
set clock_tolerance 30.0
set first_stage_pattern {\.stage\[0\]|\.stage1(\$|$)}
set edges {
  left   {in_*}
  right  {car* sf_pulse}
  bottom {ring_* clk rst_n scan_* test_mode}
}

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# OUTLINE
# A DEF holds no core box, and the rows alone miss the core's top where strips stand on it. The core is taken as the
# rows and the macros together, with its top and foot rounded out to whole rows.
set die [$block getDieArea]
set boxes [lmap row [$block getRows] { $row getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set core_right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set core_foot [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set core_top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set core_foot [expr {$row_origin + $row_height * int(floor(double($core_foot - $row_origin) / $row_height))}]
set core_top [expr {$row_origin + $row_height * int(ceil(double($core_top - $row_origin) / $row_height))}]
set core [odb::Rect]
$core init $core_left $core_foot $core_right $core_top
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $target_aspect - 1) <= $aspect_tolerance} {
  pass [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
} else {
  fail [format "core %.1f x %.1f um has an aspect of %.3f, not %.2f within %.0f%%" \
    $core_width $core_height $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
}

# UTILIZATION
# The outline follows from the synthesized netlist, counted cell by cell with the sizes of the LEF.
set synthesized_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
set core_area [expr {$core_width * $core_height}]
set start [expr {$synthesized_area / $core_area}]
# The outline was set at RTL freeze for 62% and never grows. The clock gating of release 1.1 removed registers
# after the freeze, so a netlist may now start below 62% in the frozen outline, never above it.
if {$start <= $target_utilization + $utilization_tolerance} {
  pass [format "starting utilization %.3f of the synthesized %.0f um2, at most %.2f" $start $synthesized_area \
    [expr {$target_utilization + $utilization_tolerance}]]
} else {
  fail [format "starting utilization %.3f (%.0f um2 synthesized), over %.2f" $start $synthesized_area \
    [expr {$target_utilization + $utilization_tolerance}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "     placed utilization %.3f" [expr {$placed_area / $core_area}]]

# MACROS
# A macro in the core's upper half stands in R0 and one in the lower half in MX, so that the pin edge faces the logic
# between them across a channel of rows that no other macro blocks.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 21} {
  fail "[llength $macros] macros, not 21"
}
set before $failures
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set upper [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
  set orient [expr {$upper ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orient} {
    fail "$name stands in [$inst getOrient], not $orient, so its pins do not face the logic"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is not fixed"
  }

  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } else {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    if {[um [tcl::mathfunc::min {*}$margins]] < $least_halo} {
      fail "$name has a halo of [lmap side $margins { um $side }] um, under $least_halo um"
    }
  }
  set keep_out [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [$row_box xMax] > [lindex $keep_out 0] &&
        [$row_box yMin] < [lindex $keep_out 3] && [$row_box yMax] > [lindex $keep_out 1]} {
      fail "row [$row getName] runs into $name or its halo"
      break
    }
  }

  if {[$inst getOrient] eq "MX"} {
    set channel [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($least_channel * $dbu)}]]
  } else {
    set channel [list [$box xMin] [expr {[$box yMin] - round($least_channel * $dbu)}] [$box xMax] [$box yMin]]
  }
  if {[lindex $channel 1] < [$core yMin] || [lindex $channel 3] > [$core yMax]} {
    fail "$name has under $least_channel um of core beside its pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [lindex $channel 2] && [$other_box xMax] > [lindex $channel 0] &&
        [$other_box yMin] < [lindex $channel 3] && [$other_box yMax] > [lindex $channel 1]} {
      fail "[$other getName] closes the channel beside the pins of $name"
    }
  }
}

if {$failures == $before} {
  pass "every macro in R0 above the core's middle or MX below it, with a halo of $least_halo um or more and\
    $least_channel um of rows beside its pins"
}

# PAYLOAD ARRAY
# Piece p stands in column p % 4 counted from the west. Pieces 0 to 7 fill two rows in the core's upper half, 0 to 3
# on top, and pieces 8 to 15 two rows in its lower half, 12 to 15 at the foot. No other macro narrows a gap between
# the columns.
set strip_x {}
set strip_y {}
set array_ok 1
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" &&
      [regexp {\[(\d+)\\?\]} [$inst getName] -> piece]} {
    dict lappend strip_x [expr {$piece % 4}] [[$inst getBBox] xMin]
    dict lappend strip_y [expr {$piece / 4}] [[$inst getBBox] yMin]
  }
}
for {set index 0} {$index < 4} {incr index} {
  foreach places [list $strip_x $strip_y] {
    if {![dict exists $places $index] || [llength [dict get $places $index]] != 4 ||
        [llength [lsort -unique [dict get $places $index]]] != 1} {
      set array_ok 0
    }
  }
}
if {$array_ok} {
  set columns [lmap index {0 1 2 3} { lindex [dict get $strip_x $index] 0 }]
  set levels [lmap index {0 1 2 3} { lindex [dict get $strip_y $index] 0 }]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {$columns ne [lsort -integer $columns] || $levels ne [lsort -integer -decreasing $levels] ||
      [lindex $levels 1] < $middle || [lindex $levels 2] > $middle} {
    set array_ok 0
  }
}
if {$array_ok} {
  pass "payload pieces in four columns, 0 to 7 in the upper half and 8 to 15 in the lower half, piece 0 in the\
    north-west"
} else {
  fail "payload strips do not stand in four columns and two rows in each half by piece: rows $strip_y, columns\
    $strip_x"
}

if {$array_ok} {
  set strip_width [[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]
  set edges [list [$core xMin]]
  foreach x $columns {
    lappend edges $x [expr {$x + $strip_width}]
  }
  lappend edges [$core xMax]
  set before $failures
  foreach {left right} $edges {
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < $right && [$box xMax] > $left} {
        fail "[$inst getName] stands in the gap from [um $left] to [um $right] um"
      }
    }
  }
  if {$failures == $before} {
    pass "every gap between the strip columns is open from the core's top to its foot"
  }
}

# PIN SIDES
set before $failures
foreach {edge patterns} $edges {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        set on_edge [switch $edge {
          left   { expr {[$pin_box xMin] == [$die xMin]} }
          right  { expr {[$pin_box xMax] == [$die xMax]} }
          bottom { expr {[$pin_box yMin] == [$die yMin]} }
        }]
        if {!$on_edge} {
          fail "pin $name is not on the $edge edge"
        }
        if {[[$pin_box getTechLayer] getRoutingLevel] > [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]} {
          fail "pin $name is on $layer, above $top_signal_layer"
        }
      }
    }
  }
}

if {$failures == $before} {
  pass "ingress pins west, carrier pins east, ring, clock, reset and test pins south"
}

# The clock enters under the trunk, which runs north up the middle gap.
set clock_port [$block findBTerm clk]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
if {$clock_port ne "NULL" && [llength [$clock_port getBPins]] > 0} {
  set clock_box [$clock_port getBBox]
  set offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $centre)}]]
  if {$offset <= $clock_tolerance} {
    pass [format "clk enters %.1f um from the core's centre line" $offset]
  } else {
    fail [format "clk enters %.1f um from the core's centre line, over %.0f um" $offset $clock_tolerance]
  }
} else {
  fail "clk has no pin"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through the SCD pins of its flops to scan_out[i], through buffers, inverters and
# delay cells only. A link that shares a net with a macro input can pass the hold repair's delay cell.
proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match {sg13g2_[bi][un][fv]_*} $name] || [string match sg13g2_dlygate* $name]}
}
proc scan_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend stops [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stops {*}[scan_stops [$output getNet]]
      }
    }
  }
  return $stops
}

# The clock port that reaches a flop through buffers and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set stitched 0
set chains 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or open"
    continue
  }
  set expected_clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  set stops [scan_stops [$port getNet]]
  set length 0
  set last ""
  set broken ""
  while {1} {
    if {[llength $stops] != 1} {
      set broken "leads into [llength $stops] ways after $length flops: [lmap stop $stops { expr {[lindex $stop 0] eq "flop" ? [[lindex $stop 1] getName] : [lindex $stop 1]} }]"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        set broken "ends on $object"
      }
      break
    }
    incr length
    set last $object
    if {[clock_source $object] ne $expected_clock} {
      set broken "holds [$object getName], which is not clocked by $expected_clock"
      break
    }
    set q [[$object findITerm Q] getNet]
    if {$q eq "NULL" || $length > 100000} {
      set broken "stops at [$object getName]"
      break
    }
    set stops [scan_stops $q]
  }
  if {$broken ne ""} {
    fail "chain $index $broken"
    continue
  }
  if {$last ne "" && [regexp $first_stage_pattern [string map {\\ ""} [$last getName]]]} {
    fail "chain $index ends on the synchronizer's first stage [$last getName]"
    continue
  }
  incr chains
  incr stitched $length
  puts "     chain $index on $expected_clock: $length flops"
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? 1 : [continue]} }]]
if {$chains == $chain_count && $stitched == $scan_flops} {
  pass "$chains chains hold all $scan_flops scan flops, none ending on a synchronizer's first stage"
} else {
  fail "$chains good chains of $chain_count hold $stitched of $scan_flops scan flops"
}

# LAYERS
# Signals stay on Metal5 and below. The grid draws on Metal1, Metal5 and TopMetal1, never on TopMetal2.
set flow_layers [exec grep -h -o {set_routing_layers -signal [A-Za-z0-9]*-[A-Za-z0-9]*} flow/floorplan.tcl]
if {[regexp {\-signal Metal[1-5]-(\w+)$} $flow_layers -> top] && $top eq $top_signal_layer} {
  pass "the flow routes signals on [lindex $flow_layers end]"
} else {
  fail "the flow's routing layers are '$flow_layers', not within Metal1-$top_signal_layer"
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
if {$grid_layers eq {Metal1 Metal5 TopMetal1}} {
  pass "the grid draws on $grid_layers"
} else {
  fail "the grid draws on {$grid_layers}, not Metal1, Metal5 and TopMetal1"
}

# Each supply has Metal5 straps across the core, outside the macros' own grids, and its block pins on TopMetal1.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set longest 0
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
          set longest [expr {max($longest, [$wire getDX])}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          dict set pin_layers [[$pin_box getTechLayer] getName] 1
        }
      }
    }
  }
  if {$longest >= [$core dx] / 2} {
    pass [format "%s has Metal5 straps across the core, the longest %.0f um" $name [um $longest]]
  } else {
    fail [format "%s has no Metal5 strap across the core, the longest is %.0f um" $name [um $longest]]
  }
  if {[dict keys $pin_layers] eq {TopMetal1}} {
    pass "$name has its block pins on TopMetal1"
  } else {
    fail "$name has block pins on {[dict keys $pin_layers]}, not on TopMetal1 alone"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
