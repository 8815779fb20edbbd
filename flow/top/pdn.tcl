# =============================================================================
# pdn.tcl : top power grid, bumps and window rail
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set banks {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    lappend banks $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

foreach {name type} [list $power_net POWER $window_net POWER $ground_net GROUND] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# The first rule that matches a pin wins, so the banks come first.
foreach inst $banks {
  add_global_connection -net $window_net -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

foreach inst $banks {
  set rail [[[$inst findITerm VDD] getNet] getName]
  if {$rail ne $window_net} {
    error "[$inst getName] VDD is on $rail, not on $window_net"
  }
}

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $window_net

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# Rows and columns run out from the middle of the spine and of the centre
# channel, so that no pair of straps falls on a bank's edge. Nets alternate
# along rows and columns, and a power bump over a bank is a window bump. The
# crossing of the middle row and column is a ground bump: the spine then
# holds four VDD bumps, one of them over the east memories and the L1 port,
# which draw 26 of the top's 63 mW. In the other phase that end lay 40 um
# from its nearest VDD bump and dropped 25%.
set die        [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

foreach inst $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [microns [$box yMax]]
  } else {
    set spine_y1 [microns [$box yMin]]
  }
  if {[microns [$box xMin]] < $die_width / 2.0} {
    set centre_x0 [microns [$box xMax]]
  } else {
    set centre_x1 [microns [$box xMin]]
  }
}

proc bump_lines {middle length} {
  global bump_pitch bump_pad
  set lines {}
  set first [expr {-int(floor(($middle - $bump_pad / 2.0) / $bump_pitch))}]
  for {set k $first} {1} {incr k} {
    set position [expr {$middle + $k * $bump_pitch}]
    if {$position > $length - $bump_pad / 2.0} {
      break
    }
    lappend lines $position
  }
  return $lines
}

set bump_x [bump_lines [expr {($centre_x0 + $centre_x1) / 2.0}] $die_width]
set bump_y [bump_lines [expr {($spine_y0 + $spine_y1) / 2.0}] $die_height]
set column_count [llength $bump_x]

proc over_bank {x y} {
  foreach inst $::banks {
    set box [$inst getBBox]
    if {$x > [microns [$box xMin]] && $x < [microns [$box xMax]] &&
        $y > [microns [$box yMin]] && $y < [microns [$box yMax]]} {
      return 1
    }
  }
  return 0
}

set bump_file [open $results_dir/bumps.csv w]
puts $bump_file "name,net,x_um,y_um,pad_um"
set counts [dict create $power_net 0 $window_net 0 $ground_net 0]
set middle_row    [lsearch -real $bump_y [expr {($spine_y0 + $spine_y1) / 2.0}]]
set middle_column [lsearch -real $bump_x [expr {($centre_x0 + $centre_x1) / 2.0}]]
for {set row 0} {$row < [llength $bump_y]} {incr row} {
  for {set column 0} {$column < $column_count} {incr column} {
    set x [lindex $bump_x $column]
    set y [lindex $bump_y $row]
    if {($row - $middle_row + $column - $middle_column) % 2 != 0} {
      set net [expr {[over_bank $x $y] ? $window_net : $power_net}]
    } else {
      set net $ground_net
    }
    dict incr counts $net
    puts $bump_file [format "bump_%d_%d,%s,%.3f,%.3f,%.1f" $row $column $net $x $y $bump_pad]
  }
}
close $bump_file
puts [format "bumps: %d columns at x %.2f + %.0f k, %d rows at y %.2f + %.0f k; %s" \
  $column_count [lindex $bump_x 0] $bump_pitch [llength $bump_y] [lindex $bump_y 0] \
  $bump_pitch $counts]

# Offset of the centre of a pair's first strap from an area's start, so that
# the pair straddles the bump line at position line
proc pair_offset {start line} {
  global top_strap_width top_strap_gap top_strap_pitch
  set first [expr {$line - ($top_strap_gap + $top_strap_width) / 2.0}]
  set offset [expr {fmod($first - $start, $top_strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $top_strap_pitch}]
  }
  return $offset
}

set top_pair [list -width $top_strap_width -spacing $top_strap_gap -pitch $top_strap_pitch]

# -----------------------------------------------------------------------------
# Core grid, VDD
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Straps name their nets, or the window rail would join the set
set core_nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap] -nets $core_nets
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap] -nets $core_nets
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap] -nets $core_nets
add_pdn_stripe -grid core -layer M8 {*}$top_pair -nets $core_nets \
  -offset [pair_offset $core_y0 [lindex $bump_y 0]]
add_pdn_stripe -grid core -layer M9 {*}$top_pair -nets $core_nets \
  -offset [pair_offset $core_x0 [lindex $bump_x 0]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------

# The memories' M4 rails run east-west. M5 straps across them meet M6 and M7
# straps of their own, which reach the M8 mesh above.
define_pdn_grid -name srams -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 {*}[dict_options $sram_m5_strap] -nets $core_nets
add_pdn_stripe -grid srams -layer M6 {*}[dict_options $sram_m6_strap] -nets $core_nets
add_pdn_stripe -grid srams -layer M7 {*}[dict_options $sram_m7_strap] -nets $core_nets
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid srams -layers {M7 M8}

# -----------------------------------------------------------------------------
# Bank grids, VDD_WIN
# -----------------------------------------------------------------------------

# One grid a bank, so that its M8 and M9 pairs meet the bump lines. M7 straps
# carry the window rail down to the bank's M6 supply pins.
foreach inst $banks {
  set name [$inst getName]
  set box  [$inst getBBox]
  define_pdn_grid -name bank_$name -macro -instances "^$name\$" -voltage_domains CORE \
    -starts_with POWER
  add_pdn_stripe -grid bank_$name -layer M7 {*}[dict_options $m7_strap] \
    -nets [list $window_net $ground_net]
  add_pdn_stripe -grid bank_$name -layer M8 {*}$top_pair -nets [list $window_net $ground_net] \
    -offset [pair_offset [microns [$box yMin]] [lindex $bump_y 0]]
  add_pdn_stripe -grid bank_$name -layer M9 {*}$top_pair -nets [list $window_net $ground_net] \
    -offset [pair_offset [microns [$box xMin]] [lindex $bump_x 0]]
  add_pdn_connect -grid bank_$name -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid bank_$name -layers {M7 M8}
  add_pdn_connect -grid bank_$name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}


# -----------------------------------------------------------------------------
# Bump pins
# -----------------------------------------------------------------------------

# Each bump becomes a pin of its net on M9, on the two straps of its net
# under the pad: the one of the pair that straddles the bump's column and the
# one of the next pair. A pin piece covers exactly the strap beneath it, so a
# VDD pin stops where a bank's window strap takes over the line, and a window
# pin at its bank's edge.
proc add_bump_pins {} {
  global results_dir block dbu top_strap_gap top_strap_width top_strap_pitch bump_pad \
    ground_net m9
  set offset [expr {($top_strap_gap + $top_strap_width) / 2.0}]
  set count  0
  set in [open $results_dir/bumps.csv]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name net_name x y
    if {$net_name eq $ground_net} {
      set centres [list [expr {$x + $offset}] [expr {$x + $offset - $top_strap_pitch}]]
    } else {
      set centres [list [expr {$x - $offset}] [expr {$x - $offset + $top_strap_pitch}]]
    }
    set low  [expr {round(($y - $bump_pad / 2.0) * $dbu)}]
    set high [expr {round(($y + $bump_pad / 2.0) * $dbu)}]
    set net  [$block findNet $net_name]
    set pieces {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        foreach centre $centres {
          set centre [expr {round($centre * $dbu)}]
          if {[$box xMin] < $centre && [$box xMax] > $centre &&
              [$box yMin] < $high && [$box yMax] > $low} {
            lappend pieces [list [$box xMin] [expr {max($low, [$box yMin])}] \
              [$box xMax] [expr {min($high, [$box yMax])}]]
          }
        }
      }
    }
    if {[llength $pieces] == 0} {
      error "bump $name of $net_name at $x $y meets no strap of its net"
    }
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create $net $net_name]
      $port setIoType INOUT
      $port setSigType [$net getSigType]
      $port setSpecial
    }
    set pin [odb::dbBPin_create $port]
    foreach piece $pieces {
      odb::dbBox_create $pin $m9 {*}$piece
    }
    $pin setPlacementStatus FIRM
    incr count
  }
  close $in
  puts "bump pins: $count on M9"
}

# -----------------------------------------------------------------------------
# Window lanes
# -----------------------------------------------------------------------------

# The core grid and the bank grids lay their M8 and M9 pairs on one pattern,
# so a power strap of a bank grid runs on in line with a VDD strap of the core
# grid. A few of those lanes carry the window rail instead, across the spine
# on M9 between the banks of a column and across the centre channel on M8
# between the banks of a row, so that the four window grids form one net.
# Obstructions keep the core grid out of the lanes, and the window straps are
# drawn there once the grid is built.
proc window_lane {line} {
  global bump_pitch top_strap_gap top_strap_width
  return [expr {$line + $bump_pitch / 2.0 - ($top_strap_gap + $top_strap_width) / 2.0}]
}

set lanes {}
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set lane_half [expr {round($top_strap_width / 4.0 * $dbu)}]

# Lanes cross the spine only in the inner half of each column of banks.
# A lane over the spine's east end took the VDD strap above the quad-store
# memories, where the drop on VDD peaks.
foreach line $bump_x {
  set x [window_lane $line]
  foreach inst $banks {
    set box    [$inst getBBox]
    set x0     [microns [$box xMin]]
    set x1     [microns [$box xMax]]
    set middle [expr {($x0 + $x1) / 2.0}]
    set inner  [expr {$x0 < $die_width / 2.0 ? $x > $middle : $x < $middle}]
    if {[$inst getOrient] ne "MX" && $inner && $x - $top_strap_width > $x0 &&
        $x + $top_strap_width < $x1} {
      lappend lanes [list M9 $x]
    }
  }
}
foreach line $bump_y {
  set y [window_lane $line]
  foreach inst $banks {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $die_width / 2.0 && $y - $top_strap_width > [microns [$box yMin]] &&
        $y + $top_strap_width < [microns [$box yMax]]} {
      lappend lanes [list M8 $y]
    }
  }
}
set lanes [lsort -unique $lanes]

set lane_stops {}
foreach lane $lanes {
  lassign $lane layer_name position
  set centre [expr {round($position * $dbu)}]
  if {$layer_name eq "M9"} {
    lappend lane_stops [odb::dbObstruction_create $block $m9 \
      [expr {$centre - $lane_half}] [expr {round($spine_y0 * $dbu)}] \
      [expr {$centre + $lane_half}] [expr {round($spine_y1 * $dbu)}]]
  } else {
    lappend lane_stops [odb::dbObstruction_create $block $m8 \
      [expr {round($centre_x0 * $dbu)}] [expr {$centre - $lane_half}] \
      [expr {round($centre_x1 * $dbu)}] [expr {$centre + $lane_half}]]
  }
}
puts "window lanes: [llength $lanes], at [join [lmap lane $lanes {format %s:%.3f {*}$lane}] {, }]"

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The core's M5 straps stop short of the banks' pin edges. A strap over a
# bank pin's track left the pin no way out but a via up to M6 inside the
# bank. Obstructions hold the straps off while the grid is built and go
# afterwards, so that signal wires may use the strip.
set m5 [[ord::get_db_tech] findLayer M5]
set strap_stops {}
foreach inst $banks {
  set box  [$inst getBBox]
  set band [expr {round($bank_pin_clearance * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [$box yMax]
    set y1 [expr {$y0 + $band}]
  } else {
    set y1 [$box yMin]
    set y0 [expr {$y1 - $band}]
  }
  lappend strap_stops [odb::dbObstruction_create $block $m5 [$box xMin] $y0 [$box xMax] $y1]
}

# No M7 strap runs into the narrow gap between a bank and the core's edge,
# where it would end unconnected.
set m7   [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
foreach inst $banks {
  set box [$inst getBBox]
  foreach {y0 y1} [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
    if {$y1 > $y0 && $y1 - $y0 < round(2.0 * $dbu)} {
      lappend strap_stops [odb::dbObstruction_create $block $m7 [$box xMin] $y0 [$box xMax] $y1]
    }
  }
}

# Untrimmed, the core straps run on through the spine and the channels to
# the banks' edges, under every bump.
pdngen -skip_trim -failed_via_report $report_dir/2_pdn.failed_vias.rpt

foreach obstruction [concat $strap_stops $lane_stops] {
  odb::dbObstruction_destroy $obstruction
}

# The grid's channel repair draws thin straps on M8 and M9 in the narrow
# channels between the banks and the core's edge, a VDD and a VSS one closer
# than the 1 um that the deck asks of long shapes there. They go, with their
# vias. The cells of those channels draw their supply through M7 and below.
proc remove_thin_straps {layer_names min_width min_length} {
  global block dbu
  set removed 0
  foreach net_name [list $::power_net $::window_net $::ground_net] {
    set thin {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layer_names} {
          continue
        }
        set width  [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {$width < $min_width * $dbu && $length > $min_length * $dbu} {
          lappend thin $box
        }
      }
    }
    foreach strap $thin {
      set layer [$strap getTechLayer]
      set x0 [$strap xMin]
      set y0 [$strap yMin]
      set x1 [$strap xMax]
      set y1 [$strap yMax]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box xMin] >= $x1 || [$box xMax] <= $x0 ||
              [$box yMin] >= $y1 || [$box yMax] <= $y0} {
            continue
          }
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
            odb::dbSBox_destroy $box
          }
        }
      }
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
  puts "thin straps removed: $removed on [join $layer_names {, }]"
}

remove_thin_straps {M8 M9} 1.0 $bump_pad

# -----------------------------------------------------------------------------
# Ground bridges
# -----------------------------------------------------------------------------

# The core grid stops a spacing short of each bank's grid, which leaves the
# shared ground in five pieces. Where a ground strap of one grid ends in line
# with one of the other, the gap is filled on the same layer.
# Whether a strap's centre lies within 0.1 um of one of the tracks
proc on_track {centre tracks} {
  foreach track $tracks {
    if {abs($centre - $track) <= 0.1 * $::dbu} {
      return 1
    }
  }
  return 0
}

proc bridge_gaps {net_name layers max_gap proud {tracks {}}} {
  global block dbu
  set net  [$block findNet $net_name]
  set gap   [expr {round($max_gap * $dbu)}]
  set proud [expr {round($proud * $dbu)}]
  set wire  [odb::dbSWire_create $net ROUTED]
  set bridges 0
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    # Straps by track, the centre to 10 nm, since the grids round their
    # pitch apart by a few nanometres
    set by_track [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          if {$vertical} {
            set item [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          } else {
            set item [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
          }
          set track [expr {round(([lindex $item 0] + [lindex $item 1]) / 20.0)}]
          dict lappend by_track $track $item
        }
      }
    }
    dict for {track boxes} $by_track {
      if {[llength $tracks] > 0 && ![on_track [expr {$track * 10}] $tracks]} {
        continue
      }
      set boxes [lsort -integer -index 2 $boxes]
      foreach this [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
        lassign $this low high start end
        lassign $next next_low next_high next_start
        if {$next_start <= $end || $next_start - $end > $gap} {
          continue
        }
        set low  [expr {min($low, $next_low) - $proud}]
        set high [expr {max($high, $next_high) + $proud}]
        if {$vertical} {
          odb::dbSBox_create $wire $layer $low $end $high $next_start STRIPE
        } else {
          odb::dbSBox_create $wire $layer $end $low $next_start $high STRIPE
        }
        incr bridges
      }
    }
  }
  puts "bridges of $net_name: $bridges on [join $layers {, }]"
  return $bridges
}

# A ground bridge stands 0.1 um proud of both straps, since the core's
# straps and a bank's lie a few nanometres apart, and so small a step breaks
# the minimum step rule.
bridge_gaps $ground_net {M8 M9} 1.5 0.1

# In a window lane, the gap between the window straps of two banks is as
# wide as the spine or the centre channel.
set window_gap  [expr {max($spine_y1 - $spine_y0, $centre_x1 - $centre_x0) + 2.0}]
set lane_tracks [lmap lane $lanes {expr {round([lindex $lane 1] * $dbu)}}]
# The window straps of two banks in a lane lie exactly in line, and the
# lane keeps to the 2 um width limit of M8 and M9.
set bridged     [bridge_gaps $window_net {M8 M9} $window_gap 0.0 $lane_tracks]
if {$bridged != [llength $lanes]} {
  error "window lanes: [llength $lanes] planned, $bridged bridged"
}

# The pins go in last. Made ahead of the grid, they kept the rebuild that
# follows the grid's first check from placing its straps.
add_bump_pins

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Crossings of M8 and M9 straps of one net that have no via between them
proc count_open_crossings {net_name} {
  global block
  set m8 [[ord::get_db_tech] findLayer M8]
  set m9 [[ord::get_db_tech] findLayer M9]
  set rows {}
  set columns {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via8_9* [$via getName]]} {
          lappend vias $corners
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend rows $corners
      } elseif {[$box getTechLayer] eq $m9} {
        lappend columns $corners
      }
    }
  }
  set open 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    foreach column $columns {
      lassign $column cx0 cy0 cx1 cy1
      if {$cx1 <= $rx0 || $cx0 >= $rx1 || $cy1 <= $ry0 || $cy0 >= $ry1} {
        continue
      }
      set x0 [expr {max($rx0, $cx0)}]
      set y0 [expr {max($ry0, $cy0)}]
      set x1 [expr {min($rx1, $cx1)}]
      set y1 [expr {min($ry1, $cy1)}]
      set covered 0
      foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  return $open
}

foreach net [list $power_net $window_net $ground_net] {
  puts [format "M8-M9 crossings of %-8s without a via: %d" $net [count_open_crossings $net]]
  check_power_grid -net $net
}

report_area 2_pdn
save_stage 2_pdn
