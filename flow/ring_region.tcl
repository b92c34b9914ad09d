# RING CLOCK REGIONS
# The ring_clk registers and their clock gates are held in one box at the head of the middle gap, where ring_clk
# comes up from the south edge. Left free, the placer spread them over 1.2 mm of the channel above the southern
# strips and of the band above it, and the ring tree took three levels below the command FIFO's gates and arrived
# after its limit. In one box alone each FIFO entry still spread over all of it, since the placer lays the entries
# out bit by bit, so each gate gets a box of its own with its registers, in two rows above a strip at the box's foot
# for the registers that no gate serves (record ring_region). Every box is sized for 40% of its area to be ring
# cells.
set block [ord::get_db_block]
set ring_net [$block findNet ring_clk]
set ring_gates {}
foreach iterm [$ring_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend ring_gates [$iterm getInst]
  }
}
set ring_gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $ring_gates]

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  return $area
}

set gated {}
set groups {}
foreach gate $ring_gates {
  set members [list $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [$iterm getInst]
      dict set gated [$iterm getInst] 1
    }
  }
  lappend groups $members
}
set free {}
foreach cell [all_registers -clock ring_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $gated $inst]} {
    lappend free $inst
  }
}

# The whole box stands on the top of the southern macros, centred on the pin, at 1.6:1.
set total_area [expr {2.5 * ([cell_area $free] + [tcl::mathfunc::max 0 {*}[lmap members $groups { cell_area $members }]] *
  [llength $groups])}]
set box_width [expr {int(sqrt($total_area * 1.6))}]
set box_height [expr {int($total_area / $box_width)}]
set pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set box_left [expr {([$pin xMin] + [$pin xMax]) / 2 - $box_width / 2}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set box_foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < $middle} {
    set box_foot [expr {max($box_foot, [[$inst getBBox] yMax])}]
  }
}

proc ring_group {name members left foot right top} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $foot $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

set strip_height [expr {int(2.5 * [cell_area $free] / $box_width)}]
ring_group ring_clock $free $box_left $box_foot [expr {$box_left + $box_width}] [expr {$box_foot + $strip_height}]
set columns [expr {([llength $groups] + 1) / 2}]
set cell_width [expr {$box_width / $columns}]
set cell_height [expr {($box_height - $strip_height) / 2}]
set index 0
foreach members $groups {
  set left [expr {$box_left + ($index % $columns) * $cell_width}]
  set foot [expr {$box_foot + $strip_height + ($index / $columns) * $cell_height}]
  ring_group ring_gate_$index $members $left $foot [expr {$left + $cell_width}] [expr {$foot + $cell_height}]
  incr index
}
puts [format "ring clock: %d registers without a gate and %d gates in a box of %.0f x %.0f um" [llength $free] \
  [llength $groups] [expr {double($box_width) / [$block getDbUnitsPerMicron]}] \
  [expr {double($box_height) / [$block getDbUnitsPerMicron]}]]
