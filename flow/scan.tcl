# SCAN TWINS
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# First stages of bhs_sync and bhs_reset_sync. A chain must not end on one, since its output would then reach a port
# straight from a register that may be metastable.
set first_stage_pattern {\.stage\[0\]|\.stage1(\$|$)}

set core_chains 15
set ring_chain 15

# Replaces every flop by its scan twin under the same name, with the scan enable on SCE and SCD left open until
# the chains are stitched.
proc scan_swap {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
}

# Orders the flops of one chain by place: north along the western half of its slice and back south along the
# eastern half, in bands so that neighbours in the chain stand close together.
proc scan_order {flops band} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend north [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      lappend south [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
    }
  }
  set ordered {}
  foreach half [list $north $south] {
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $half]] {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

# A chain's last flop takes the place of the latest one before it that is neither a synchronizer's first stage nor
# the driver of an output port.
proc scan_safe_end {chain} {
  global first_stage_pattern
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getBTerms]] > 0} {
      continue
    }
    if {![regexp $first_stage_pattern [string map {\\ ""} [$inst getName]]]} {
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "scan: no flop of the chain may end it"
}

proc scan_connect {chain index} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  # The RTL holds each scan output low with its own tie cell, which gives way to the chain's last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
}

# Stitches the chains by place after the first global placement: 15 on clk in slices from west to east, and one on
# ring_clk.
proc scan_stitch {} {
  global core_chains ring_chain
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band 40.0

  foreach clock {clk ring_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SCD] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }

  set core_flops [lsort -real -index 1 $flops(clk)]
  set count [llength $core_flops]
  for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $count / $core_chains}]
    set last [expr {($index + 1) * $count / $core_chains - 1}]
    set chain [scan_safe_end [scan_order [lrange $core_flops $first $last] $band]]
    scan_connect $chain $index
    puts "scan: chain $index on clk holds [llength $chain] flops"
  }

  set chain [scan_safe_end [scan_order $flops(ring_clk) $band]]
  scan_connect $chain $ring_chain
  puts "scan: chain $ring_chain on ring_clk holds [llength $chain] flops"
}
