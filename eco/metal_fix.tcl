set report $::env(RESULT_DIR)/fix
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# BASE LAYOUT
# The scratch session starts from the base's routed DEF, since only its DEF is kept whole to the bit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

proc read_table {path} {
  set rows {}
  set file [open $path]
  set header [split [gets $file] "\t"]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

# USED SPARES
# Every spare of the list must be an unused spare of the base: all inputs on its cluster's ties, output open.
set spares {}
foreach row [read_table $::env(USED_SPARES)] {
  set name [dict get $row instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal fix: no spare $name in the base"
  }
  if {[[$inst getMaster] getName] ne [dict get $row master]} {
    error "metal fix: $name is a [[$inst getMaster] getName], not a [dict get $row master]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "spare_[dict get $row cluster]_low_*" [$net getName]]} {
        error "metal fix: input [$iterm getName] of $name is not on its cluster's tie"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "metal fix: output of $name is already connected"
    }
  }
  lappend spares $name
}

# CONNECTIONS
# Each row puts one pin on one net. A net that the base lacks is one of the fix's own and takes the idle_ prefix.
# The net that a pin leaves is touched too, and so is a spare's tie.
set touched {}
set rewired {}
set added {}
set branch_nets {}
foreach row [read_table $::env(EDITS)] {
  set inst [$block findInst [dict get $row instance]]
  if {$inst eq "NULL"} {
    error "metal fix: no instance [dict get $row instance]"
  }
  set iterm [$inst findITerm [dict get $row pin]]
  if {$iterm eq "NULL"} {
    error "metal fix: no pin [dict get $row pin] on [dict get $row instance]"
  }
  set net_name [dict get $row net]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match idle_* $net_name]} {
      error "metal fix: no net $net_name in the base"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
    dict set rewired [$old getName] 1
  }
  $iterm connect $net
  dict set touched $net_name 1
  dict lappend added $net_name [list $inst [dict get $row pin]]
  if {[$net getWire] eq "NULL"} {
    dict set rewired $net_name 1
  }
  puts "metal fix: [dict get $row instance]/[dict get $row pin] from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low_* [[$iterm getNet] getName]]} {
      puts "metal fix: $name/[[$iterm getMTerm] getName] stays on [[$iterm getNet] getName]"
    }
  }
}
set touched [lsort [dict keys $touched]]
set list [open $report.nets.txt w]
puts $list [join $touched "\n"]
close $list
puts "metal fix: [llength $touched] nets touched"

# BRANCHES
# A net below Metal5 is routed again whole. A net that only gains pins and has wiring on Metal5 keeps its wiring,
# since the router would route it again whole. Its new pins go on a branch net with the net's nearest old pin, which
# the router reaches without moving the held wiring, and the branch's wiring is added to the net's own in the splice.
set stubs [open $report.branches.txt w]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {![dict exists $rewired $name]} {
    set metal5 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
        set metal5 1
        break
      }
    }
    if {!$metal5} {
      dict set rewired $name 1
    }
  }
  if {[dict exists $rewired $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  set new_pins [dict get $added $name]
  set x 0
  set y 0
  foreach pin $new_pins {
    set box [[lindex $pin 0] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $new_pins]}]
  set y [expr {$y / [llength $new_pins]}]
  set junction ""
  set best 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact [lmap pin $new_pins {lindex $pin 0}] $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$junction eq "" || $distance < $best} {
      set junction $iterm
      set best $distance
    }
  }
  set branch [odb::dbNet_create $block branch_[llength $branch_nets]]
  $branch setSigType SIGNAL
  lappend branch_nets [$branch getName]
  $junction disconnect
  $junction connect $branch
  foreach pin $new_pins {
    set iterm [[lindex $pin 0] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $branch
  }
  puts $stubs "$name\t[$branch getName]\t[[$junction getInst] getName] [[$junction getMTerm] getName]\t[join [lmap pin $new_pins {list [[lindex $pin 0] getName] [lindex $pin 1]}] ,]"
  puts "metal fix: $name keeps its wiring and gains a branch from [[$junction getInst] getName]/[[$junction getMTerm] getName], [format %.1f [expr {$best / 1000.0}]] um from its new pins"
}
close $stubs

# HELD WIRING
# The router moves the wires of neighbours and clock trunks on a live database, so every other net is made special
# here, with its shapes as special wires wherever it comes near the fix, and the router sees only the fix's nets.
# The base's DEF keeps the real wiring; only the fix's nets are spliced back into it.
set window [odb::Rect]
set first 1
foreach name [concat [dict keys $rewired] $branch_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$first} {
      set window [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set first 0
    } else {
      $window merge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set margin [expr {int(60 * [$block getDbUnitsPerMicron])}]
set window [odb::Rect [expr {[$window xMin] - $margin}] [expr {[$window yMin] - $margin}] \
  [expr {[$window xMax] + $margin}] [expr {[$window yMax] + $margin}]]

set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rewired [$net getName]] || [lsearch -exact $branch_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[[$wire getBBox] intersects $window]} {
      set swire [odb::dbSWire_create $net ROUTED]
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set box [$shape getBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[$shape getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] {*}[$shape getViaXY] NONE
          }
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
      incr held
      lappend held_nets $net
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "metal fix: $held nets near the fix held as special wiring ($shapes shapes)"

# ROUTE
# Only the fix's nets are left to route, below Metal5, which stays as the base has it.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -verbose 1
set antennas [check_antennas -report_file $report.antenna.rpt]
puts "metal fix: antenna check found $antennas violations"

# SCRATCH DEF
# Only the fix's nets are read back from it, so the held copies are dropped first. Some of their patches have odd
# widths, which a DEF's special wiring can't hold.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(OUTPUT)
