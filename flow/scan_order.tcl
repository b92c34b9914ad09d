source flow/scan.tcl

set order_block [ord::get_db_block]
set order_dbu [$order_block getDbUnitsPerMicron]
set scan_chain_count 16
set rise_allowance 0.02 ;# ns
set rise_charge 10000.0 ;# um of walk per ns

proc hop_cell {inst} {
  regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} [[$inst getMaster] getName]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Steps from a net along buffers and inverters to the next SCD pin, or to the port when the chain ends there. Each
# stop is {kind object via}, where via lists the cells passed on the way.
proc scan_stops {net port via} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend found [list port $bterm $via]
    }
  }
  if {[llength $via] > 20} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $iterm $via]
    } elseif {[hop_cell $inst]} {
      set output [cell_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_stops [$output getNet] $port [concat $via [list $inst]]]
      }
    }
  }
  return $found
}

# Whether a net reaches an output port other than a scan output through a few buffers.
proc drives_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth > 3} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [hop_cell $inst]} {
      set output [cell_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [drives_port [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc flop_place {inst} {
  global order_dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $order_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $order_dbu}]
}

proc leaf_hop_cost {from to} {
  global leaf_x leaf_y leaf_early leaf_late rise_allowance rise_charge
  set rise [expr {$leaf_late($to) - $leaf_early($from) - $rise_allowance}]
  set distance [expr {abs($leaf_x($to) - $leaf_x($from)) + abs($leaf_y($to) - $leaf_y($from))}]
  expr {$distance + ($rise > 0 ? $rise_charge * $rise : 0.0)}
}

proc walk_cost {walk} {
  set cost 0.0
  for {set i 1} {$i < [llength $walk]} {incr i} {
    set cost [expr {$cost + [leaf_hop_cost [lindex $walk [expr {$i - 1}]] [lindex $walk $i]]}]
  }
  return $cost
}

proc hop_figures {chain} {
  global flop_leaf flop_arrival rise_allowance
  set shared 0
  set rising 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set launch [lindex $chain [expr {$i - 1}]]
    set capture [lindex $chain $i]
    if {$flop_leaf($launch) eq $flop_leaf($capture)} {
      incr shared
    }
    if {$flop_arrival($capture) - $flop_arrival($launch) > $rise_allowance} {
      incr rising
    }
  }
  list $shared $rising
}

# TRACE THE CHAINS
# The chains are read from the netlist as stitched after the first placement. The port buffers stay where they are,
# and each chain keeps its own flops.
set chains {}
set heads {}
set tails {}
set hop_buffers {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$order_block findBTerm "scan_in\[$index\]"] getNet]
  set port "scan_out\[$index\]"
  set chain {}
  set head "NULL"
  set inverted 0
  while {1} {
    set stops [scan_stops $net $port {}]
    if {[llength $stops] != 1} {
      error "scan order: chain $index leads to [llength $stops] stops after [llength $chain] flops"
    }
    lassign [lindex $stops 0] kind object via
    foreach inst $via {
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
    }
    # The link to the port may share its first buffers with the last flop's own loads, so a new last flop is joined
    # where the link serves the port alone and no inversion is left behind it.
    if {$kind eq "port"} {
      set tail $object
      set flips 0
      for {set i [expr {[llength $via] - 1}]} {$i >= 0} {incr i -1} {
        set cell [lindex $via $i]
        set output_net [[cell_output $cell] getNet]
        if {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] != 2} {
          break
        }
        if {[string match *inv* [[$cell getMaster] getName]]} {
          set flips [expr {!$flips}]
        }
        if {!$flips} {
          set tail [$cell findITerm A]
        }
      }
      break
    }
    if {$head eq "NULL"} {
      set head [$object getNet]
    } else {
      lappend hop_buffers {*}$via
    }
    lappend chain [$object getInst]
    set net [[[$object getInst] findITerm Q] getNet]
  }
  if {$inverted} {
    error "scan order: chain $index inverts, which the new links would undo"
  }
  lappend chains $chain
  lappend heads $head
  lappend tails $tail
}

# LEAVES AND ARRIVALS
# A flop's leaf is the cell that drives its clock pin. Arrivals are the propagated ones of the tree just built.
foreach chain $chains {
  foreach flop $chain {
    set clock_pin [$flop findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    set flop_leaf($flop) [expr {$driver eq "NULL" ? [$clock_pin getNet] : [$driver getInst]}]
    set flop_arrival($flop) [get_property [sta::db_to_sta_pin $clock_pin] arrival_max_rise]
  }
}

# ORDER EACH CHAIN
# The leaves of a chain are walked north along the western half of its slice and south along the eastern half,
# then leaves are moved within a short window of the walk where that shortens it or keeps the clock from rising
# from one leaf to the next. A capture clock that comes more than 20 ps after the launch clock is charged 10 um of
# walk for each further ps, since such a hop needs hold buffers. Inside a leaf the latest flop goes first, so every
# hop within a leaf captures on an earlier or equal clock.
set window 6
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $chains $index]
  lassign [hop_figures $chain] shared_before rising_before

  array unset members
  array unset leaf_x
  array unset leaf_y
  array unset leaf_early
  array unset leaf_late
  foreach flop $chain {
    lappend members($flop_leaf($flop)) $flop
  }
  set items {}
  foreach leaf [array names members] {
    set xs 0.0
    set ys 0.0
    set arrivals {}
    foreach flop $members($leaf) {
      lassign [flop_place $flop] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      lappend arrivals $flop_arrival($flop)
    }
    set size [llength $members($leaf)]
    set leaf_x($leaf) [expr {$xs / $size}]
    set leaf_y($leaf) [expr {$ys / $size}]
    set leaf_early($leaf) [tcl::mathfunc::min {*}$arrivals]
    set leaf_late($leaf) [tcl::mathfunc::max {*}$arrivals]
    lappend items [list $leaf $leaf_x($leaf) $leaf_y($leaf)]
  }
  set walk [scan_order $items 40.0]
  set start_cost [walk_cost $walk]

  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    for {set i 0} {$i < [llength $walk]} {incr i} {
      set leaf [lindex $walk $i]
      set rest [lreplace $walk $i $i]
      set best_cost [walk_cost [lrange $walk [expr {max(0, $i - $window - 1)}] [expr {$i + $window + 1}]]]
      set best_at $i
      for {set j [expr {max(0, $i - $window)}]} {$j <= min([llength $rest], $i + $window)} {incr j} {
        if {$j == $i} {
          continue
        }
        set trial [linsert $rest $j $leaf]
        set cost [walk_cost [lrange $trial [expr {max(0, $i - $window - 1)}] [expr {$i + $window + 1}]]]
        if {$cost < $best_cost - 1e-6} {
          set best_cost $cost
          set best_at $j
        }
      }
      if {$best_at != $i} {
        set walk [linsert $rest $best_at $leaf]
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }

  set ordered {}
  foreach leaf $walk {
    set byarrival [lmap flop $members($leaf) { list $flop $flop_arrival($flop) }]
    foreach item [lsort -real -decreasing -index 1 $byarrival] {
      lappend ordered [lindex $item 0]
    }
  }

  # A chain must not end on a synchronizer's first stage or on a flop that drives an output port. The latest flop
  # that may end it is moved to the end.
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $ordered $i]
    if {![regexp $first_stage_pattern [string map {\\ ""} [$flop getName]]] \
          && ![drives_port [[$flop findITerm Q] getNet] 0]} {
      break
    }
  }
  if {$i < 0} {
    error "scan order: no flop may end chain $index"
  }
  set ordered [concat [lreplace $ordered $i $i] [list $flop]]

  if {[lsort $ordered] ne [lsort $chain]} {
    error "scan order: chain $index lost or gained flops"
  }
  lset chains $index $ordered
  lassign [hop_figures $ordered] shared_after rising_after
  puts [format "scan order: chain %d, %d flops on %d leaves, walk %.0f to %.0f, shared-leaf hops %d to %d,\
    rising hops %d to %d" $index [llength $ordered] [llength $walk] $start_cost [walk_cost $walk] \
    $shared_before $shared_after $rising_before $rising_after]
}

# STITCH
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set previous [lindex $heads $index]
  foreach flop [lindex $chains $index] {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  set tail [lindex $tails $index]
  $tail disconnect
  $tail connect $previous
}

# Buffers of the old links that now drive nothing are removed with their nets.
set removed 0
set hop_buffers [lsort -unique $hop_buffers]
while {1} {
  set kept {}
  foreach inst $hop_buffers {
    set net [[cell_output $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  if {[llength $kept] == [llength $hop_buffers]} {
    break
  }
  set hop_buffers $kept
}
puts "scan order: $removed buffers of the old links removed"
