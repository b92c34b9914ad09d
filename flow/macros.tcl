set payload_master RM_IHPSG13_1P_512x64_c2_bm_bist
set link_master RM_IHPSG13_1P_512x16_c2_bm_bist
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist

set array_columns 4
set channel_rows 14     ;# bank-side registers stand beside each strip's pins
set edge_gap 20.0       ;# the halo and 10 um of wires at the core's west and east edges
set halo_x 10.0
set halo_y 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {$site_width * round(($core_left + $core_right) / 2 / $site_width)}]

proc macros_of {master_name} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}
  }
}

# The first index in an instance name, such as the piece in g_payload[12].
proc name_index {inst} {
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

proc place_at {inst x y {orient R0}} {
  global site_width
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# STRIP COLUMNS
# The data of the strips reaches the logic through the gaps between the columns, which hold no rows. The edge gaps
# carry little, so they keep only their halo and 10 um, and the three inner gaps share the rest of the width. The
# middle gap lies on the centre line, where the clock trunk runs.
lassign [master_size $payload_master] strip_width strip_height
set strip_rows [expr {int(ceil($strip_height / $row_height))}]
set strip_pitch [expr {($strip_rows + $channel_rows) * $row_height}]
set inner_gap [expr {($core_right - $core_left - $array_columns * $strip_width - 2 * $edge_gap) / ($array_columns - 1)}]

proc column_left {column} {
  global core_left edge_gap inner_gap strip_width
  expr {$core_left + $edge_gap + $column * ($strip_width + $inner_gap)}
}

proc column_right {column} {
  global strip_width
  expr {[column_left $column] + $strip_width}
}

# PAYLOAD ARRAY
# Piece p stands in column p % 4 counted from the west. Pieces 0 to 7 fill two rows under the core's top edge in R0,
# pins facing south, and pieces 8 to 15 two rows on the core's foot in MX, pins facing north. Every strip's pins face
# the channel beside it, and each gap row carries the data of one row of strips only.
foreach inst [macros_of $payload_master] {
  set piece [name_index $inst]
  set column [expr {$piece % $array_columns}]
  set level [expr {$piece / $array_columns}]
  if {$level < 2} {
    place_at $inst [column_left $column] [expr {$core_top - $strip_rows * $row_height - $level * $strip_pitch}]
  } else {
    place_at $inst [column_left $column] [expr {$core_bottom + (3 - $level) * $strip_pitch}] MX
  }
}
set north_bottom [expr {$core_top - 2 * $strip_pitch}]
set south_top [expr {$core_bottom + 2 * $strip_pitch}]

# LINK, DESCRIPTOR AND PLAN MACROS
# One row under the northern strips, pins facing the logic below, each macro under a strip column so that every gap
# stays open: the descriptor macro under the west column beside the ingress, the link macros either side of the
# middle gap, and the plan macros under the two east columns beside the carriers.
# A macro that ends at a column's east edge starts one site further west than the rounded edge allows, since the
# strip above it may have been rounded west by up to half a site.
proc flush_east {column width} {
  global site_width
  expr {$site_width * (floor(([column_right $column] - $width) / $site_width) - 1)}
}

lassign [master_size $table_master] table_width table_height
lassign [master_size $link_master] link_width link_height
set macro_row_y [expr {$north_bottom - $row_height * ceil($table_height / $row_height)}]

foreach inst [macros_of $link_master] {
  if {[name_index $inst] == 0} {
    place_at $inst [flush_east 1 $link_width] $macro_row_y
  } else {
    place_at $inst [column_left 2] $macro_row_y
  }
}

foreach inst [macros_of $table_master] {
  if {[string match u_plan_store* [$inst getName]]} {
    set column [expr {3 - [name_index $inst]}]
    place_at $inst [flush_east $column $table_width] $macro_row_y
  } else {
    place_at $inst [column_left 0] $macro_row_y
  }
}

# HALOS
# Rows are cut round every macro. The small vertical halo keeps one row free along the pins for their access.
# Row pieces narrower than a TopMetal1 strap pair are dropped, since their rails could miss a strap of one net. This
# empties the gaps between the strips, which then carry only wires across the array.
set halo [lmap value [list $halo_x $halo_y $halo_x $halo_y] { expr {round($value * $dbu)} }]
foreach master [list $payload_master $link_master $table_master] {
  foreach inst [macros_of $master] {
    odb::dbBox_create $inst {*}$halo
  }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 80.0

# OUTPUT REGISTERS
# The macros' clock-to-output leaves no time for wire, so each output register stands at its A_DOUT pin, in the two
# free rows beyond the halo on the pin side, alternately, and stays there.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

foreach master [list $payload_master $link_master $table_master] {
  foreach inst [macros_of $master] {
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if {[$inst getOrient] eq "MX"} {
      set edge [[$inst getBBox] yMax]
      set side 1
    } else {
      set edge [[$inst getBBox] yMin]
      set side -1
    }
    set rows [list [row_at $middle [expr {$edge + $side * round(1.5 * $row_height * $dbu)}]] \
      [row_at $middle [expr {$edge + $side * round(2.5 * $row_height * $dbu)}]]]
    set row_end {}
    set placed 0
    set pins [lmap iterm [$inst getITerms] {
      expr {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set pins [lsort -integer -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $pins]
    foreach iterm $pins {
      set register "NULL"
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
          set register [$load getInst]
        }
      }
      if {$register eq "NULL"} {
        continue
      }
      set row [lindex $rows [expr {$placed % 2}]]
      set origin [$row getOrigin]
      set site [[$row getSite] getWidth]
      set width [[$register getMaster] getWidth]
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      set x [expr {[lindex $origin 0] + $site * round(($pin_x - $width / 2 - [lindex $origin 0]) / double($site))}]
      if {[dict exists $row_end $row] && $x < [dict get $row_end $row]} {
        set x [dict get $row_end $row]
      }
      dict set row_end $row [expr {$x + $width}]
      $register setOrient [$row getOrient]
      $register setLocation $x [lindex $origin 1]
      $register setPlacementStatus FIRM
      incr placed
    }
    puts "macros: [$inst getName] has $placed output registers under its pins"
  }
}
