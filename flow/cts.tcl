source flow/corners.tcl

read_db $::env(INPUT_DB)
read_sdc constraints/frydek_bhs_func.sdc
source flow/parasitics.tcl
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_cell sg13g2_buf_4
set macro_clock_cell sg13g2_buf_8
set root_cell sg13g2_buf_16
set tree_cells {sg13g2_buf_16}
set fanout_limit 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[llength [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]] == 2}
}

# CONSTANT NETS
# Repair has put buffers and inverters on some tie nets, where one weak cell now drives a millimetre of wire. The
# timer sees no edge on a constant net and leaves it, but sign-off prices its slew, so each such chain is taken out
# and its loads get tie cells of their own.
proc tie_value {inst} {
  switch -glob [[$inst getMaster] getName] {
    *tiehi* { return 1 }
    *tielo* { return 0 }
  }
  return ""
}

proc chain_loads {net value} {
  global chain_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend chain_cells $inst
      set inverted [expr {[string match *inv* [[$inst getMaster] getName]] ? !$value : $value}]
      lappend loads {*}[chain_loads [[driver_of_inst $inst] getNet] $inverted]
    } else {
      lappend loads $iterm $value
    }
  }
  return $loads
}

set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
set removed 0
# The spare cells' ties are left as they are, since their loads are spares too.
set ties [lmap inst [$block getInsts] { expr {[tie_value $inst] ne "" && ![$inst isDoNotTouch] ? $inst : [continue]} }]
foreach tie $ties {
  set value [tie_value $tie]
  set chain_cells {}
  set loads [chain_loads [[driver_of_inst $tie] getNet] $value]
  if {![llength $chain_cells]} {
    continue
  }
  set nets [dict create $value [[driver_of_inst $tie] getNet]]
  foreach {iterm load_value} $loads {
    if {![dict exists $nets $load_value]} {
      set other [odb::dbInst_create $block [dict get $tie_masters $load_value] "[$tie getName]_$load_value"]
      $other setLocation {*}[$tie getLocation]
      $other setPlacementStatus PLACED
      set net [odb::dbNet_create $block "[$tie getName]_${load_value}_net"]
      [driver_of_inst $other] connect $net
      dict set nets $load_value $net
    }
    $iterm disconnect
    $iterm connect [dict get $nets $load_value]
  }
  set outputs [lmap inst $chain_cells { [driver_of_inst $inst] getNet }]
  foreach inst $chain_cells {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}
puts "constant nets: $removed buffers and inverters taken off tie nets"
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# PORT BUFFERS
# Every port that switches gets a buffer between it and the logic. Ports held constant by the mode and the clock
# inputs are left out.
buffer_ports -inputs -outputs

# MACRO CLOCK PINS
# The macros are taken off the clock while the tree is built, so that the builder does not balance them with the
# registers. Each is hung on the tree again afterwards.
set macro_clock_pins {}
foreach clock {clk ring_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# CLOCK TREES
# One tree for each clock from its pin, balanced through the clock gates. The IHP cells allow a fanout of 8, so the
# leaves drive 8 pins at most. Only the largest buffer builds the trees, because the top levels cross the die and
# the gated branches run three levels deep: with buf_8 as well the builder put it on branches of up to 550 um, and
# on one gated netlist the latest clk register came at 2.316 ns, over the 2.26 ns limit (record clock_layers).
# The builder prices its nets on the clock's routing layers, so they are set as the router takes them, with Metal4 and
# Metal5 above the leaves. On the floorplan's Metal2 to Metal5 it built the tree for slower wire, with more levels,
# and the latest register came 0.2 ns later (record clock_strips).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -sink_clustering_size $fanout_limit -buf_list $tree_cells -root_buf $root_cell {*}$cts_args

# BRANCHES ACROSS THE STRIPS
# The builder clusters by distance alone, so some of its nets run from one side of a strip to the other, where the
# strip blocks Metal1 to Metal4 and the wire goes over it on Metal5 or round it through a gap. It prices that wire
# as a straight one, and each crossing left the registers behind it about 60 ps later than the rest once routed
# (record clock_strips).
# Every load of a tree net whose driver stands across a strip, in the strip's own column, is hung on the net of the
# same tree and behind the same gate whose driver stands on the load's side, has a free slot and comes closest to
# the arrival that the builder aimed at, no later and at most 0.12 ns earlier. The trim after routing takes up the
# difference.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strip_reach 500.0
set strip_early 0.12

source flow/clock_strips.tcl

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Tree nets of each clock with the gate that they lie behind, or the clock itself.
set tree_nets {}
foreach clock {clk ring_clk} {
  set queue [list [$block findNet $clock] $clock]
  while {[llength $queue]} {
    set queue [lassign $queue net domain]
    lappend tree_nets $net $domain
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {[$load getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
          continue
        }
        set next [[$inst findITerm GCLK] getNet]
        set next_domain [$inst getName]
      } elseif {[is_buffer $inst]} {
        set next [[driver_of_inst $inst] getNet]
        set next_domain $domain
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next $next_domain
      }
    }
  }
}

# A register only joins a net that drives registers alone, and a buffer or gate one that drives none, so that the
# trim still finds every register below a leaf of its own.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set taps {}
foreach {net domain} $tree_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  lappend taps [list $net $domain [get_property [sta::db_to_sta_pin $driver] arrival_max_rise] \
    [inst_centre [$driver getInst]] [drives_registers $net]]
}

set moved 0
set kept 0
set emptied {}
foreach {net domain} $tree_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set from [inst_centre [$driver getInst]]
  set aim [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set to [inst_centre [$load getInst]]
    if {![across_strip $from $to]} {
      continue
    }
    set register [expr {[[$load getInst] findITerm SCD] ne "NULL"}]
    set chosen "NULL"
    foreach tap $taps {
      lassign $tap tap_net tap_domain arrival place leaf
      if {$tap_domain ne $domain || $tap_net eq $net || $leaf != $register || $arrival > $aim ||
          $arrival < $aim - $strip_early || [load_count $tap_net] >= $fanout_limit || [across_strip $place $to] ||
          abs([lindex $place 0] - [lindex $to 0]) + abs([lindex $place 1] - [lindex $to 1]) > $strip_reach} {
        continue
      }
      if {$chosen eq "NULL" || $arrival > $chosen_arrival} {
        set chosen $tap_net
        set chosen_arrival $arrival
      }
    }
    if {$chosen eq "NULL"} {
      incr kept
      puts [format "strip crossing: %s stays on %s, no net on its side" [[$load getInst] getName] [$net getName]]
      continue
    }
    $load disconnect
    $load connect $chosen
    lappend emptied [$net getName]
    incr moved
    puts [format "strip crossing: %s from %s (%.3f ns) to %s (%.3f ns)" [[$load getInst] getName] [$net getName] \
      $aim [$chosen getName] $chosen_arrival]
  }
}

# Buffers left without loads are removed, up to the net that still has others.
set removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [load_count $net] == 0 && [set driver [driver_of $net]] ne "NULL" &&
         [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set input "NULL"
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "strip crossing: $moved loads hung on their own side, $kept left, $removed buffers removed"

# RING CLOCK ROOT
# The builder stands the root buffer among the sinks. The ring_clk sinks lie in their box 450 um and more above the
# pin, and the root stood at the box's far edge, so the pin's own driver drove 680 um of wire alone (0.43 ns at the
# slow corner). The root is moved to the row nearest the pin, from where it drives that wire itself.
set ring_net [$block findNet ring_clk]
set ring_root [[lindex [lmap iterm [$ring_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
set ring_pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set pin_x [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2}]
set root_width [[$ring_root getMaster] getWidth]
set root_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x - $root_width && [$box xMax] >= $pin_x + $root_width &&
      ($root_y eq "" || [$box yMin] < $root_y)} {
    set root_y [$box yMin]
  }
}
$ring_root setLocation [expr {$pin_x - $root_width / 2}] $root_y
puts [format "ring clock: root %s moved to %.1f, %.1f um" [$ring_root getName] [expr {double($pin_x) / $dbu}] \
  [expr {double($root_y) / $dbu}]]

# MACROS ON THE TREE
# Each macro's clock is taken from the tap, among the tree's nets with a free slot within 600 um of its pin, whose
# arrival lies closest to 0.55 ns before the earliest register on the macro's outputs. The macro's own buffer and
# wire take about 0.15 ns of that, so the macro leads those registers by about 0.4 ns at the slow corner and never
# lags. The lead shortens the read, which binds, and pays part of the macro inputs' hold out of their setup, which
# has over 5 ns to spare. A tap behind a clock gate is never taken, since the macro would stop with the gate.
set tap_advance 0.55
# The shallower tree of the large cells has fewer early taps, and within 400 um payload piece 0 found none earlier
# than 0.19 ns before its registers, which it then lagged by 10 ps once routed.
set tap_reach 600.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ungated {net} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    if {![is_buffer [$driver getInst]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [driver_of_inst $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![ungated [$output getNet]]} {
    continue
  }
  set tap_pin [sta::db_to_sta_pin $output]
  lappend taps [list [$output getNet] [get_property $tap_pin arrival_max_rise] {*}[centre [$inst getBBox]] \
    [get_full_name [get_property $tap_pin clocks]]]
}
puts "macro clock: [llength $taps] taps outside the clock gates"

foreach {iterm clock_net} $macro_clock_pins {
  set macro [$iterm getInst]
  set earliest 1e9
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set earliest [expr {min($earliest, [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise])}]
      }
    }
  }
  if {$earliest == 1e9} {
    error "macro clock: [$macro getName] drives no register"
  }

  lassign [centre [$iterm getBBox]] pin_x pin_y
  set aim [expr {$earliest - $tap_advance}]
  set chosen "NULL"
  # Only the macro's own clock may serve it. A payload strip by the ring node once took a ring_clk leaf, whose
  # arrival lay nearer the aim.
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y tap_clocks
    if {$tap_clocks ne [$clock_net getName]} {
      continue
    }
    if {abs($tap_x - $pin_x) + abs($tap_y - $pin_y) > $tap_reach || [load_count $net] >= $fanout_limit} {
      continue
    }
    set miss [expr {abs($arrival - $aim)}]
    if {$chosen eq "NULL" || $miss < $chosen_miss} {
      set chosen $net
      set chosen_miss $miss
      set chosen_arrival $arrival
      set chosen_place [list $tap_x $tap_y]
    }
  }
  if {$chosen eq "NULL"} {
    error "macro clock: [$macro getName] found no tap with a free slot within $tap_reach um"
  }
  $iterm connect $chosen

  # The macro's own buffer stands beside the tap's driver and drives the long wire to the pin. Hung beside the pin,
  # its wire loaded the tap and made every register below it late.
  insert_buffer -load_pins [sta::db_to_sta_pin $iterm] -buffer_cell $macro_clock_cell \
    -location $chosen_place -buffer_name clk_macro -net_name clk_macro
  puts [format "macro clock: %s on %s, tap at %.3f ns, registers from %.3f ns" [$macro getName] [$chosen getName] \
    $chosen_arrival $earliest]
}

source flow/scan_order.tcl

# SMALL GATED CLOCKS
# The builder may leave a gate with a few registers driving them directly. Every such net gets a buffer of its own,
# so that each register is clocked through a tree.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}

proc untreed_nets {net} {
  global register_pins
  set found {}
  set driver [driver_of $net]
  set gated [expr {$driver ne "NULL" && ![is_buffer [$driver getInst]]}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    if {[dict exists $register_pins $load]} {
      if {$gated && [lsearch -exact $found $net] < 0} {
        lappend found $net
      }
      continue
    }
    set output [driver_of_inst [$load getInst]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[untreed_nets [$output getNet]]
    }
  }
  return $found
}

foreach clock {clk ring_clk} {
  foreach net [untreed_nets [$block findNet $clock]] {
    if {[load_count $net] > $fanout_limit} {
      error "small clock: [$net getName] drives [load_count $net] pins, more than one buffer may"
    }
    insert_buffer -net [$net getName] -buffer_cell $leaf_cell -buffer_name clk_leaf -net_name clk_leaf
    puts "small clock: [$net getName] gets a buffer"
  }
}

# TREE BUFFERS IN THE RING REGIONS
# The builder's buffers join no placement group, and the legalizer keeps every other cell out of a group's region,
# so the ring tree's buffers were pushed out of the ring boxes, up to 190 um from their registers. A buffer whose
# loads all lie in one group joins that group, from the leaves upwards.
set joined 0
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clk* [$inst getName]] || [$inst getGroup] ne "NULL" || ![is_buffer $inst] ||
        [set output [driver_of_inst $inst]] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set groups {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set group [[$load getInst] getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
      [$block findGroup [lindex $groups 0]] addInst $inst
      incr joined
    }
  }
}
puts "ring clock: $joined tree buffers joined the groups of their loads"
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again once it stands. The macro clock pins get 0.07 ns
# more hold uncertainty than the rest, so that with the general hold margin of 0.03 ns every macro input keeps 0.1 ns
# at both corners. The extra uncertainty lives in this session only.
set ::clock_tree_built 1
read_sdc constraints/frydek_bhs_func.sdc
set hold_margin 0.03
set macro_hold_extra 0.07
set_clock_uncertainty -hold [expr {0.040 + $macro_hold_extra}] \
  [get_pins -of_objects [get_cells -filter is_memory *] -filter is_register_clock]

# The mode holds the scan enable at 0, and the timer then sees no edge on its tree, whose slew sign-off judges in
# both modes. Freed here, it is repaired like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# RING BOXES DROPPED
# The ring boxes have served the placement and the tree, and are taken out before routing. OpenROAD's placement check
# read 625 of their 695 members as outside their regions on the routed DEF, although each lies inside its box there,
# and later legalization needs no box (record ring_region).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPORTS
set report $::env(RESULT_DIR)/cts
estimate_parasitics -placement
report_clock_skew > $report.clock.txt
report_clock_latency >> $report.clock.txt
foreach corner {slow fast} {
  puts [format "%s: setup %.3f ns (%.2f), hold %.3f ns (%.2f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} >> $report.paths.txt
report_wns > $report.slack.txt
report_tns >> $report.slack.txt
report_wns -min >> $report.slack.txt
report_tns -min >> $report.slack.txt
report_design_area >> $report.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt

# SAVE
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
