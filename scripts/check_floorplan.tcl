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
set spare_reach 300.0
set spare_tie_fanout 8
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
# A long list of like faults is cut after its first ten.
proc fail_each {faults} {
  foreach fault [lrange $faults 0 9] {
    fail $fault
  }
  if {[llength $faults] > 10} {
    fail "[expr {[llength $faults] - 10}] more like the above"
  }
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

# The spare cells are placed after synthesis, so their area is taken from the layout.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set start [expr {($synthesized_area + $spare_area) / $core_area}]
# The outline was set at RTL freeze for 62% and never grows. The clock gating of release 1.1 removed registers
# after the freeze, so a netlist may now start below 62% in the frozen outline, never above it.
if {$start <= $target_utilization + $utilization_tolerance} {
  pass [format "starting utilization %.3f of the synthesized %.0f um2 and %.0f um2 of spare cells, at most %.2f" \
    $start $synthesized_area $spare_area [expr {$target_utilization + $utilization_tolerance}]]
} else {
  fail [format "starting utilization %.3f (%.0f um2 synthesized, %.0f um2 of spare cells), over %.2f" $start \
    $synthesized_area $spare_area [expr {$target_utilization + $utilization_tolerance}]]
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
  set gap_edges [list [$core xMin]]
  foreach x $columns {
    lappend gap_edges $x [expr {$x + $strip_width}]
  }
  lappend gap_edges [$core xMax]
  set before $failures
  foreach {left right} $gap_edges {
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
# delay cells only. A link that shares a net with a macro input can pass the hold repair's delay cell. The spare
# flops are on no chain and are not counted.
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
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$chains == $chain_count && $stitched == $scan_flops} {
  pass "$chains chains hold all $scan_flops scan flops besides the spares, none ending on a synchronizer's first stage"
} else {
  fail "$chains good chains of $chain_count hold $stitched of $scan_flops scan flops"
}

# SPARE CELLS
# Every cluster holds these cells in two abutting rows from one left edge, the lower row first and each row from
# west to east.
set spare_rows {
  {sg13g2_sdfrbp_1 flop_0 sg13g2_mux2_1 mux_0 sg13g2_buf_8 buf_0 sg13g2_inv_2 inv_0 sg13g2_inv_2 inv_1
   sg13g2_tielo tie_0 sg13g2_tielo tie_1}
  {sg13g2_sdfrbp_1 flop_1 sg13g2_nand2_1 nand2_0 sg13g2_nor2_1 nor2_0 sg13g2_nand3_1 nand3_0 sg13g2_nor3_1 nor3_0
   sg13g2_a21oi_1 aoi21_0 sg13g2_o21ai_1 oai21_0 sg13g2_tielo tie_2 sg13g2_tielo tie_3}
}
set spare_plan {}
set level 0
foreach row_cells $spare_rows {
  set offset 0
  foreach {master_name role} $row_cells {
    dict set spare_plan $role [list $master_name $level $offset]
    incr offset [[$db findMaster $master_name] getWidth]
  }
  incr level
}

set clusters {}
set strays {}
set logic_cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {[regexp {^spare_(\d{3})_(\w+)$} $name -> cluster role]} {
    dict set clusters $cluster $role $inst
  } elseif {[string match spare_* $name]} {
    lappend strays $name
  } else {
    lappend logic_cells $inst
  }
}

# Cluster content
set before $failures
if {![dict size $clusters]} {
  fail "no spare cells in the layout"
}
if {[llength $strays]} {
  fail "spare cells in no cluster ([llength $strays]): [lrange $strays 0 9]"
}
set by_master {}
foreach {master_name role} [concat {*}$spare_rows] {
  dict set by_master $master_name 0
}
set spare_cells 0
dict for {cluster cells} $clusters {
  set missing {}
  set extra {}
  dict for {role entry} $spare_plan {
    set master_name [lindex $entry 0]
    if {![dict exists $cells $role]} {
      lappend missing "$role ($master_name)"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master_name} {
      fail "spare_${cluster}_$role is [[[dict get $cells $role] getMaster] getName], not $master_name"
    }
  }
  dict for {role inst} $cells {
    dict incr by_master [[$inst getMaster] getName]
    incr spare_cells
    if {![dict exists $spare_plan $role]} {
      lappend extra [$inst getName]
    }
  }
  if {[llength $missing]} {
    fail "spare cluster $cluster misses [join $missing {, }]"
  }
  if {[llength $extra]} {
    fail "spare cluster $cluster holds cells beyond its plan: $extra"
  }
}
set counts [join [lmap {master_name count} $by_master { expr {$count ? "$count $master_name" : [continue]} }] ", "]
set summary [format "%d spare clusters, %d cells (%s), %.0f um2 or %.2f%% of the standard-cell area" \
  [dict size $clusters] $spare_cells $counts $spare_area [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]]
if {$failures == $before} {
  pass $summary
} else {
  puts "     $summary"
}

# Cluster rows
# The place that most of a cluster's cells agree on is taken as the cluster's, so that a moved cell is named
# rather than its neighbours.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set before $failures
set loose {}
set misplaced {}
dict for {cluster cells} $clusters {
  set anchors {}
  dict for {role inst} $cells {
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
    if {[dict exists $spare_plan $role]} {
      lassign [dict get $spare_plan $role] master_name level offset
      lassign [$inst getLocation] x y
      dict incr anchors [list [expr {$x - $offset}] [expr {$y - $level * $row_height}]]
    }
  }
  if {![dict size $anchors]} {
    continue
  }
  lassign [lindex [lsort -stride 2 -index 1 -integer -decreasing $anchors] 0] left foot
  if {![dict exists $row_orients $foot]} {
    fail [format "spare cluster %s stands at (%.2f, %.2f) um, off the rows" $cluster [um $left] [um $foot]]
    continue
  }
  dict for {role inst} $cells {
    if {![dict exists $spare_plan $role]} {
      continue
    }
    lassign [dict get $spare_plan $role] master_name level offset
    lassign [$inst getLocation] x y
    set want_x [expr {$left + $offset}]
    set want_y [expr {$foot + $level * $row_height}]
    if {$x != $want_x || $y != $want_y} {
      lappend misplaced [format "%s is out of its cluster's rows, at (%.2f, %.2f) um, not at (%.2f, %.2f) um" \
        [$inst getName] [um $x] [um $y] [um $want_x] [um $want_y]]
    } elseif {![dict exists $row_orients $y] || [$inst getOrient] ne [dict get $row_orients $y]} {
      lappend misplaced "[$inst getName] stands in [$inst getOrient], not in the orientation of its row"
    }
  }
}
if {[llength $loose]} {
  fail "spare cells not fixed ([llength $loose]): [lrange $loose 0 9]"
}
fail_each $misplaced
if {$failures == $before} {
  pass "every spare fixed, each cluster in two abutting rows with its cells in order"
}

# Spare list
# The placement step writes the list as it places the spares. Later steps must leave every spare where it was put.
set before $failures
if {![info exists ::env(CHECK_SPARES)] || $::env(CHECK_SPARES) eq ""} {
  puts "     no spare list given, so spare positions are held to the cluster rows only"
} elseif {[catch {open $::env(CHECK_SPARES)} spare_list]} {
  fail "the spare list $::env(CHECK_SPARES) cannot be read"
} else {
  set listed {}
  set moved {}
  set missing {}
  if {[gets $spare_list header] < 0 || ![string match "cluster\tinstance\t*" $header]} {
    fail "the spare list $::env(CHECK_SPARES) has no header line"
  }
  while {[gets $spare_list line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] cluster name master_name x y orient
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing "$name is missing from the layout but in the spare list"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master_name || $inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) ||
        [$inst getOrient] ne $orient} {
      lappend moved [format "%s moved: %s at (%.3f, %.3f) %s, listed as %s at (%.3f, %.3f) %s" $name \
        [[$inst getMaster] getName] [um $inst_x] [um $inst_y] [$inst getOrient] $master_name $x $y $orient]
    }
  }
  close $spare_list
  set unlisted {}
  dict for {cluster cells} $clusters {
    dict for {role inst} $cells {
      if {![dict exists $listed [$inst getName]]} {
        lappend unlisted "[$inst getName] is not listed in the spare list"
      }
    }
  }
  foreach name $strays {
    if {![dict exists $listed $name]} {
      lappend unlisted "$name is not listed in the spare list"
    }
  }
  fail_each $moved
  fail_each $missing
  fail_each $unlisted
  if {$failures == $before} {
    pass "all [dict size $listed] spares where the spare list puts them"
  }
}

# Used spares
# A metal-only fix takes some spares into the logic, and its own list names them with their function. A listed spare
# must take at least one input from logic and drive logic. Every other spare is held unused, so a spare that left
# its ties without being listed fails here besides in the tie checks below.
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  set before $failures
  set used_path $::env(CHECK_USED_SPARES)
  if {[catch {open $used_path} used_list]} {
    fail "the used-spare list $used_path cannot be read"
  } else {
    if {[gets $used_list header] < 0 || ![string match "instance\tmaster\tcluster\tcarrier\tfunction*" $header]} {
      fail "the used-spare list $used_path has no header line"
    }
    set line_number 1
    while {[gets $used_list line] >= 0} {
      incr line_number
      if {[string trim $line] eq ""} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 5} {
        fail "line $line_number of the used-spare list has [llength $fields] fields, not 5"
        continue
      }
      lassign $fields name master_name cluster carrier function
      if {[dict exists $used_spares $name]} {
        fail "spare $name is in the used-spare list twice"
        continue
      }
      dict set used_spares $name $function
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "spare $name is in the list but not in the layout"
        continue
      }
      if {![regexp {^spare_(\d{3})_\w+$} $name -> own_cluster]} {
        fail "$name is in the used-spare list but is not a spare cell"
        continue
      }
      if {$cluster ne $own_cluster} {
        fail "spare $name is listed in cluster $cluster but belongs to cluster $own_cluster"
      }
      if {[[$inst getMaster] getName] ne $master_name} {
        fail "spare $name is [[$inst getMaster] getName], not $master_name as listed"
      }
      if {[string trim $function] eq ""} {
        fail "spare $name has no function in the used-spare list"
      }
    }
    close $used_list
  }

  # Logic is every cell besides the unlisted spares, and the block's ports.
  proc is_logic {inst} {
    global used_spares
    expr {![string match spare_* [$inst getName]] || [dict exists $used_spares [$inst getName]]}
  }
  proc driven_by_logic {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_logic [$iterm getInst]]} {
        return 1
      }
    }
    return 0
  }
  proc loads_logic {net driver} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $driver && [is_logic [$iterm getInst]]} {
        return 1
      }
    }
    return 0
  }

  set unlisted {}
  set idle {}
  set used_count 0
  dict for {cluster cells} $clusters {
    set low "^spare_${cluster}_low_\\d+\$"
    dict for {role inst} $cells {
      set name [$inst getName]
      set is_tie [expr {[[$inst getMaster] getName] eq "sg13g2_tielo"}]
      set taken {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
          lappend taken "$pin open"
        } elseif {[$iterm isInputSignal] && ![regexp $low [$net getName]]} {
          lappend taken "$pin on [$net getName]"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && (!$is_tie || ![regexp $low [$net getName]])} {
          lappend taken "$pin on [$net getName]"
        }
      }
      if {![dict exists $used_spares $name]} {
        if {[llength $taken]} {
          lappend unlisted "spare $name is used but not in the list, with [join $taken {, }]"
        }
        continue
      }
      if {![llength $taken]} {
        lappend idle "spare $name is in the list but not used"
        continue
      }
      incr used_count

      set logic_inputs 0
      set logic_loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            fail "used spare input $pin is open"
          } elseif {[regexp $low [$net getName]]} {
            continue
          } elseif {[driven_by_logic $net]} {
            incr logic_inputs
          } else {
            fail "used spare input $pin is on net [$net getName], which no logic drives"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [loads_logic $net $inst]} {
          incr logic_loads
        }
      }
      if {!$logic_inputs} {
        fail "spare $name is in the list but has no input driven by logic"
      }
      if {!$logic_loads} {
        fail "spare $name is in the list but drives no logic"
      }
    }
  }
  fail_each $unlisted
  fail_each $idle
  if {$failures == $before && !$used_count} {
    pass "no spare used, and the list $used_path names none"
  } elseif {$failures == $before} {
    pass "$used_count spares used as the list $used_path says, each with an input from logic and driving logic,\
      and no other spare used"
  }
}

# Ties
# Every input of a spare outside the used list, the flops' clock and reset included, must sit on a spare_NNN_low_K net
# of its own cluster. The inputs that a used spare keeps on its ties are held to the same nets.
set before $failures
set untied {}
set tie_nets {}
dict for {cluster cells} $clusters {
  dict for {role inst} $cells {
    set is_tie [expr {[[$inst getMaster] getName] eq "sg13g2_tielo"}]
    set listed [dict exists $used_spares [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        if {$net ne "NULL" && [regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} {
          dict set tie_nets [$net getName] [list $cluster $net]
        } elseif {$listed} {
          continue
        } elseif {$net eq "NULL"} {
          lappend untied "$pin untied, left open"
        } else {
          lappend untied "$pin untied, on net [$net getName]"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && !$listed} {
        if {!$is_tie} {
          fail "spare output $pin is connected to net [$net getName]"
        } elseif {![regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} {
          fail "spare tie $pin drives net [$net getName], which is not a low net of its cluster"
        } else {
          dict set tie_nets [$net getName] [list $cluster $net]
        }
      }
    }
  }
}
fail_each $untied

set most_loads 0
dict for {net_name entry} $tie_nets {
  lassign $entry cluster net
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} {
      fail "spare net $net_name reaches logic at [$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    fail "spare net $net_name reaches the port [$bterm getName]"
  }
  if {[llength $drivers] != 1 || ![string match spare_${cluster}_tie_* [[lindex $drivers 0] getName]]} {
    fail "spare net $net_name is not driven by a tie of cluster $cluster alone, so its $loads loads are untied"
  }
  if {$loads > $spare_tie_fanout} {
    fail "spare net $net_name has $loads loads on its tie, over $spare_tie_fanout"
  }
  set most_loads [expr {max($most_loads, $loads)}]
}
if {$failures == $before && [dict size $used_spares]} {
  pass "every input of the unused spares tied low in its own cluster, at most $most_loads loads a tie, no spare net\
    or unused spare's output on logic"
} elseif {$failures == $before} {
  pass "every spare input tied low in its own cluster, at most $most_loads loads a tie, no spare net or output on\
    logic"
}

# Reach
# The cluster centres are binned by the reach, so a cell within reach of a cluster finds it in the ring of bins
# around its own. Rings farther out are searched only while they can still hold a nearer cluster.
set bin_size [expr {$spare_reach * $dbu}]
set cluster_bins {}
dict for {cluster cells} $clusters {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] +
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] +
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2.0}]
  dict lappend cluster_bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] [list $cluster $x $y]
}
set last_ring [expr {int(max([$die dx], [$die dy]) / $bin_size) + 1}]
set worst 0.0
set worst_cell ""
set worst_cluster ""
set far_cells 0
if {[dict size $clusters]} {
  foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int($x / $bin_size)}]
    set row [expr {int($y / $bin_size)}]
    set best Inf
    set nearest ""
    for {set ring 0} {$ring <= $last_ring && $best > ($ring - 1) * $bin_size} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {max(abs($dx), abs($dy)) != $ring || ![dict exists $cluster_bins $key]} {
            continue
          }
          foreach centre [dict get $cluster_bins $key] {
            lassign $centre cluster cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
              set best $distance
              set nearest $cluster
            }
          }
        }
      }
    }
    if {$best > $bin_size} {
      incr far_cells
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [$inst getName]
      set worst_cluster $nearest
    }
  }
  if {$far_cells} {
    fail [format "standard cells over %.0f um from a spare cluster (%d), the farthest %s at %.1f um from cluster %s" \
      $spare_reach $far_cells $worst_cell [um $worst] $worst_cluster]
  } else {
    pass [format "every standard cell within %.0f um of a spare cluster, the farthest %s at %.1f um from cluster %s" \
      $spare_reach $worst_cell [um $worst] $worst_cluster]
  }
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
