# SPARE CELL CLUSTERS
# Every cluster holds the same cells, in two rows, so that a metal-only fix finds the same choice everywhere. The
# inputs are tied low through the cluster's own tie cells, eight loads to a tie, and the outputs stay open.
set spare_rows {
  {sg13g2_sdfrbp_1 flop_0 sg13g2_mux2_1 mux_0 sg13g2_buf_8 buf_0 sg13g2_inv_2 inv_0 sg13g2_inv_2 inv_1
   sg13g2_tielo tie_0 sg13g2_tielo tie_1}
  {sg13g2_sdfrbp_1 flop_1 sg13g2_nand2_1 nand2_0 sg13g2_nor2_1 nor2_0 sg13g2_nand3_1 nand3_0 sg13g2_nor3_1 nor3_0
   sg13g2_a21oi_1 aoi21_0 sg13g2_o21ai_1 oai21_0 sg13g2_tielo tie_2 sg13g2_tielo tie_3}
}
set spare_tie_fanout 8
set spare_count 50
set spare_reach 300.0
set spare_bin 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc to_um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# LOGIC BY BIN
# The placed standard cells, as area in bins of 20 um, give where the logic lies after global placement.
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {int([to_um $x] / $spare_bin)}] [expr {int([to_um $y] / $spare_bin)}]]
  dict incr bins $key [expr {[$master getWidth] * [$master getHeight]}]
}
set points {}
dict for {key area} $bins {
  lassign $key column row
  lappend points [list [expr {($column + 0.5) * $spare_bin}] [expr {($row + 0.5) * $spare_bin}] $area]
}

# CLUSTER CENTRES
# A centre for each cluster, by weighted k-means over the bins, starts from a regular grid and so gives equal logic
# to each cluster: the dense logic band gets clusters closer together than the strip channels. A bin still farther
# than the reach from every centre then gets a centre of its own, so that the sparse channels are covered too.
proc nearest {x y centres} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  list $best $best_distance
}

set core_left [to_um [$core xMin]]
set core_foot [to_um [$core yMin]]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set grid_columns [expr {int(round(sqrt($spare_count * $core_width / $core_height)))}]
set grid_rows [expr {int(ceil(double($spare_count) / $grid_columns))}]
set centres {}
for {set index 0} {$index < $spare_count} {incr index} {
  set column [expr {$index % $grid_columns}]
  set row [expr {$index / $grid_columns}]
  lappend centres [list [expr {$core_left + ($column + 0.5) * $core_width / $grid_columns}] \
    [expr {$core_foot + ($row + 0.5) * $core_height / $grid_rows}]]
}

for {set iteration 0} {$iteration < 12} {incr iteration} {
  set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
  foreach point $points {
    lassign $point x y area
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $sums $index] sx sy sa
    lset sums $index [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
  }
  set moved {}
  foreach centre $centres sum $sums {
    lassign $sum sx sy sa
    if {$sa > 0} {
      lappend moved [list [expr {$sx / $sa}] [expr {$sy / $sa}]]
    }
  }
  set centres $moved
}

# The reach is held with 40 um to spare, because the later steps move the cells a little.
set distances [lmap point $points { lindex [nearest {*}[lrange $point 0 1] $centres] 1 }]
set first_count [llength $centres]
while {1} {
  set farthest -1
  set farthest_distance 0
  set index 0
  foreach distance $distances {
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest $index
    }
    incr index
  }
  if {$farthest_distance <= $spare_reach - 40.0} {
    break
  }
  set added [lrange [lindex $points $farthest] 0 1]
  lappend centres $added
  set distances [lmap point $points distance $distances {
    expr {min($distance, abs([lindex $point 0] - [lindex $added 0]) + abs([lindex $point 1] - [lindex $added 1]))}
  }]
}
puts "spare cells: [llength $centres] clusters, [expr {[llength $centres] - $first_count}] of them added for reach"

# SITES
# Each cluster takes two neighbouring rows at the site nearest its centre where both rows run on under it and no
# fixed cell, macro or other cluster stands. The search runs along the row and the column of the centre and along
# the diagonals, because a centre added for reach can sit at the core's edge beside a macro's halo. Rows are cut around the macros' halos, so a row piece holds only legal
# sites.
set spare_width 0
foreach row_cells $spare_rows {
  set width 0
  foreach {master_name name} $row_cells {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set spare_width [expr {max($spare_width, $width)}]
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend taken [$inst getBBox]
  }
}

proc row_piece_at {x y width} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return $row
    }
  }
  return "NULL"
}

proc free {x y width height} {
  global taken
  foreach box $taken {
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height &&
        [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}]
}
set sites {}
foreach centre $centres {
  lassign $centre cx cy
  set want_x [expr {int(round(($cx * $dbu - $spare_width / 2 - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
  set want_y [expr {int(round(($cy * $dbu - $row_height - $row_origin) / $row_height)) * $row_height + $row_origin}]
  set found ""
  for {set step 0} {$step < 400 && $found eq ""} {incr step} {
    set rows [expr {$step / 8}]
    foreach {dx dy} [list $step 0 [expr {-$step}] 0 0 $step 0 [expr {-$step}] \
        [expr {-$step}] $rows [expr {-$step}] [expr {-$rows}] $step $rows $step [expr {-$rows}]] {
      set x [expr {$want_x + $dx * $site_width}]
      set y [expr {$want_y + $dy * $row_height}]
      if {[row_piece_at $x $y $spare_width] ne "NULL" &&
          [row_piece_at $x [expr {$y + $row_height}] $spare_width] ne "NULL" &&
          [free $x $y $spare_width [expr {2 * $row_height}]]} {
        set found [list $x $y]
        break
      }
    }
  }
  if {$found eq ""} {
    error "spare cells: no site for the cluster at [format %.0f,%.0f $cx $cy] um"
  }
  lappend sites $found
  lassign $found x y
  set box [odb::Rect]
  $box init $x $y [expr {$x + $spare_width}] [expr {$y + 2 * $row_height}]
  lappend taken $box
}

# CELLS AND TIES
# Clusters are numbered from the south-west, row by row of 100 um, so that neighbours get close numbers.
set sites [lsort -command {apply {{a b} {
  set row_a [expr {[lindex $a 1] / 100000}]
  set row_b [expr {[lindex $b 1] / 100000}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  expr {[lindex $a 0] - [lindex $b 0]}
}}} $sites]

set cluster 0
set spare_area 0
foreach site $sites {
  lassign $site x0 y0
  set prefix [format "spare_%03d" $cluster]
  set inputs {}
  set ties {}
  set y $y0
  foreach row_cells $spare_rows {
    set x $x0
    set orient [[row_piece_at $x0 $y $spare_width] getOrient]
    foreach {master_name name} $row_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[string match *tielo $master_name]} {
        lappend ties $inst
      }
    }
    incr y $row_height
  }

  if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
    error "spare cells: [llength $inputs] inputs for [llength $ties] ties"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block [format "%s_low_%d" $prefix $index]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  incr cluster
}

global_connect

# Every spare is kept out of repair and sizing. The flops are left touchable, since the tree builder stops on a flop
# that may not be touched, and their clock is tied low, so that no tree reaches them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# The list of every spare, by cluster, is the reference that the floorplan check holds later layouts to.
set spare_list [open $::env(RESULT_DIR)/frydek_bhs.spares.tsv w]
puts $spare_list "cluster\tinstance\tmaster\tx_um\ty_um\torient"
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    lassign [$inst getLocation] x y
    puts $spare_list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $number [$inst getName] [[$inst getMaster] getName] \
      [to_um $x] [to_um $y] [$inst getOrient]]
  }
}
close $spare_list

set cells_per_cluster [expr {([llength [lindex $spare_rows 0]] + [llength [lindex $spare_rows 1]]) / 2}]
puts [format "spare cells: %d clusters, %d cells, %.0f um2" $cluster [expr {$cluster * $cells_per_cluster}] \
  [expr {$spare_area / double($dbu * $dbu)}]]
