set payload_master RM_IHPSG13_1P_512x64_c2_bm_bist
set link_master RM_IHPSG13_1P_512x16_c2_bm_bist
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist

set channel_rows 14     ;# bank-side registers stand below each strip's pins
set strips_per_column 8
set link_gap 40.32      ;# room for the clock trunk between the link macros
set halo_x 10.0
set halo_y 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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

proc place_at {inst x y} {
  global site_width
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

proc master_size {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# PAYLOAD COLUMNS
# Sixteen strips stand in two columns of eight, pieces 0 to 7 west and 8 to 15 east, in R0 so that every strip's
# pins face the channel below it. The three bands between and beside the columns share the rest of the width.
lassign [master_size $payload_master] strip_width strip_height
set strip_rows [expr {int(ceil($strip_height / $row_height))}]
set strip_pitch [expr {($strip_rows + $channel_rows) * $row_height}]
set band_width [expr {($core_right - $core_left - 2 * $strip_width) / 3}]
set column_bottom [expr {$core_bottom + $row_height * round(($core_top - $core_bottom - $strips_per_column * $strip_pitch) / 2 / $row_height)}]
set column_x [list [expr {$core_left + $band_width}] [expr {$core_left + 2 * $band_width + $strip_width}]]

foreach inst [macros_of $payload_master] {
  set piece [name_index $inst]
  set column [expr {$piece / $strips_per_column}]
  set level [expr {$piece % $strips_per_column}]
  place_at $inst [lindex $column_x $column] [expr {$column_bottom + $level * $strip_pitch + $channel_rows * $row_height}]
}

set west_band_right [lindex $column_x 0]
set centre_band_left [expr {[lindex $column_x 0] + $strip_width}]
set centre_band_right [lindex $column_x 1]
set east_band_left [expr {[lindex $column_x 1] + $strip_width}]

# LINK MACROS
# Both link macros stand at the top of the centre band with their pins facing down, apart so that the clock trunk
# can run between them.
lassign [master_size $link_master] link_width link_height
set top_y [expr {$core_top - $row_height * ceil($link_height / $row_height)}]
set centre [expr {($centre_band_left + $centre_band_right) / 2}]
foreach inst [macros_of $link_master] {
  set side [expr {[name_index $inst] == 0 ? -1 : 1}]
  set x [expr {$side < 0 ? $centre - $link_gap / 2 - $link_width : $centre + $link_gap / 2}]
  place_at $inst $x $top_y
}

# DESCRIPTOR AND PLAN MACROS
# The descriptor macro takes the north-west corner above the ingress. The two plan macros stack in the north-east
# corner above the carriers, the lower one below the channel that the upper one's pins face.
lassign [master_size $table_master] table_width table_height
set table_y [expr {$core_top - $row_height * ceil($table_height / $row_height)}]
set plan_level 0
foreach inst [macros_of $table_master] {
  if {[string match u_plan_store* [$inst getName]]} {
    set y [expr {$table_y - $plan_level * $strip_pitch}]
    place_at $inst [expr {$core_right - $table_width}] $y
    incr plan_level
  } else {
    place_at $inst $core_left $table_y
  }
}

# HALOS
# Rows are cut round every macro. The small vertical halo keeps one row free under the pins for their access.
set halo [lmap value [list $halo_x $halo_y $halo_x $halo_y] { expr {round($value * $dbu)} }]
foreach master [list $payload_master $link_master $table_master] {
  foreach inst [macros_of $master] {
    odb::dbBox_create $inst {*}$halo
  }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# OUTPUT REGISTERS
# The macros' clock-to-output leaves no time for wire, so each output register stands under its A_DOUT pin, in the
# two free rows below the halo, alternately, and stays there.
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
    set bottom [[$inst getBBox] yMin]
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set rows [list [row_at $middle [expr {$bottom - round(1.5 * $row_height * $dbu)}]] \
      [row_at $middle [expr {$bottom - round(2.5 * $row_height * $dbu)}]]]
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
