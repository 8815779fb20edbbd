# =============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# =============================================================================

# Geometry in database units
proc spare_box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_db_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The clock port behind a register's clock pin, through clock gates
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# -----------------------------------------------------------------------------
# Placement of the groups
# -----------------------------------------------------------------------------

# Boxes that reach into a window
proc spare_near {boxes window_box} {
  set near {}
  foreach box $boxes {
    if {[spare_box_overlaps $box $window_box]} {
      lappend near $box
    }
  }
  return $near
}

# Area of boxes inside a window
proc spare_area_in {boxes window_box} {
  lassign $window_box wx0 wy0 wx1 wy1
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {min($x1, $wx1) - max($x0, $wx0)}]
    set dy [expr {min($y1, $wy1) - max($y0, $wy0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# Each group goes on the row span nearest its grid point that is clear of
# macros, their halos, blockages, regions, fixed cells and other groups, and
# whose neighbourhood still has free sites once the group is in. Spare
# flops are clocked from the root clock port of the nearest register, so an
# ECO register in one needs no new clock wire.
proc place_spare_groups {} {
  global spare_group spare_pitch spare_search spare_density spare_window spare_halo

  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [spare_db_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  lassign $spare_pitch pitch_x pitch_y
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set search  [expr {round($spare_search * $dbu)}]
  set window  [expr {round($spare_window * $dbu)}]
  lassign $spare_halo halo_x halo_y
  set halo_x  [expr {round($halo_x * $dbu)}]
  set halo_y  [expr {round($halo_y * $dbu)}]

  # Group masters in two rows, left to right, the first row taking kinds
  # until it holds half the width. Two short rows fit between the taps in
  # the middle of a 10 um channel.
  set members {}
  set total_width 0
  foreach {kind master_name count} [concat $spare_group {tielo TIELOx1_ASAP7_75t_R 1 tiehi TIEHIx1_ASAP7_75t_R 1}] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set cell_name [expr {$kind in {tielo tiehi} ? $kind : "${kind}_$index"}]
      lappend members $kind $cell_name $master
      incr total_width [$master getWidth]
    }
  }
  set line_width {0 0}
  set line_of {}
  set line 0
  foreach {kind cell_name master} $members {
    lappend line_of $line
    lset line_width $line [expr {[lindex $line_width $line] + [$master getWidth]}]
    if {$line == 0 && 2 * [lindex $line_width 0] >= $total_width} {
      set line 1
    }
  }
  set group_width [tcl::mathfunc::max {*}$line_width]

  # Keep-outs, fixed cells and placed cells
  set keepouts {}
  set fixed {}
  set cells {}
  foreach inst [$block getInsts] {
    set box [spare_db_box [$inst getBBox]]
    if {[[$inst getMaster] isBlock]} {
      lassign $box x0 y0 x1 y1
      lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    } elseif {[$inst isFixed]} {
      lappend fixed $box
    } elseif {[$inst isPlaced]} {
      lappend cells $box
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keepouts [spare_db_box [$blockage getBBox]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [spare_db_box $box]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list {*}[spare_db_box [$row getBBox]] [[$row getSite] getWidth] [$row getOrient]]
  }

  set columns   [expr {($core_x1 - $core_x0) / $pitch_x}]
  set grid_rows [expr {($core_y1 - $core_y0) / $pitch_y}]
  set placed {}
  set skipped {}
  for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {$core_x0 + round(($column + 0.5) * $pitch_x)}]
      set grid_y [expr {$core_y0 + round(($row_index + 0.5) * $pitch_y)}]
      set reach  [expr {$search + $group_width + $window}]
      set local_box [list [expr {$grid_x - $reach}] [expr {$grid_y - $reach}] \
                          [expr {$grid_x + $reach}] [expr {$grid_y + $reach}]]
      set local_blocks [spare_near [concat $keepouts $fixed $placed] $local_box]
      set local_cells  [spare_near [concat $cells $fixed] $local_box]
      set local_rows   [spare_near $rows $local_box]

      # Candidate spans over two abutting rows, nearest first
      set candidates {}
      foreach row $local_rows {
        lassign $row rx0 ry0 rx1 ry1 site_width orient
        if {abs($ry1 - $grid_y) > $search} {
          continue
        }
        set first [expr {$rx0 + (($grid_x - $group_width / 2 - $rx0) / $site_width) * $site_width}]
        set steps [expr {$search / $site_width}]
        for {set step -$steps} {$step <= $steps} {incr step} {
          set x0 [expr {$first + $step * $site_width}]
          set x1 [expr {$x0 + $group_width}]
          if {$x0 < $rx0 || $x1 > $rx1} {
            continue
          }
          set upper ""
          foreach other $local_rows {
            lassign $other ox0 oy0 ox1 oy1 other_site other_orient
            if {$oy0 == $ry1 && $ox0 <= $x0 && $ox1 >= $x1} {
              set upper [list $oy1 $other_orient]
            }
          }
          if {$upper eq ""} {
            continue
          }
          set distance [expr {hypot(($x0 + $x1) / 2.0 - $grid_x, $ry1 - $grid_y)}]
          if {$distance <= $search} {
            lappend candidates [list $distance $x0 $ry0 $x1 [lindex $upper 0] [list $orient [lindex $upper 1]] $ry1]
          }
        }
      }

      set best ""
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x0 y0 x1 y1 orients middle
        set span [list $x0 $y0 $x1 $y1]
        if {[llength [spare_near $local_blocks $span]] > 0} {
          continue
        }
        set window_box [list [expr {$x0 - $window}] [expr {$y0 - $window}] \
                             [expr {$x1 + $window}] [expr {$y1 + $window}]]
        set row_area [spare_area_in $local_rows $window_box]
        set used [expr {[spare_area_in $local_cells $window_box] + double($x1 - $x0) * ($y1 - $y0)}]
        if {$row_area > 0 && $used / $row_area <= $spare_density} {
          set best $candidate
          break
        }
      }

      set name [format "c%02dr%02d" $column $row_index]
      if {$best eq ""} {
        lappend skipped $name
        continue
      }
      lassign $best distance x0 y0 x1 y1 orients middle
      lappend placed [list $x0 $y0 $x1 $y1]

      # Cells, tie net and clock
      set tie_net [odb::dbNet_create $block spare_${name}_lo]
      set line_x [list $x0 $x0]
      set line_y [list $y0 $middle]
      foreach {kind cell_name master} $members line $line_of {
        set inst [odb::dbInst_create $block $master spare_${name}_$cell_name]
        $inst setOrient [lindex $orients $line]
        $inst setLocation [lindex $line_x $line] [lindex $line_y $line]
        $inst setPlacementStatus FIRM
        lset line_x $line [expr {[lindex $line_x $line] + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set type  [$mterm getSigType]
          if {$type in {POWER GROUND}} {
            continue
          }
          if {$kind eq "tielo" && [$iterm isOutputSignal]} {
            $iterm connect $tie_net
          } elseif {$type eq "CLOCK"} {
            $iterm connect [spare_nearest_clock $block $inst]
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "dff"} {
          $inst setDoNotTouch 1
        }
      }
      $tie_net setDoNotTouch 1
    }
  }
  if {[llength $skipped] > 0} {
    puts "spares: no free span near grid points $skipped"
  }
}

# Root clock port net of the register nearest a spare flop
proc spare_nearest_clock {block inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach other [$block getInsts] {
    if {[string match spare_* [$other getName]]} {
      continue
    }
    set clock_pin ""
    foreach iterm [$other getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq "" || ![regexp {^SDF|^DFF} [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {hypot($ox - $x, $oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set net [$clock_pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set port_net [spare_clock_port $net]
      if {$port_net ne ""} {
        set best $port_net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spares: no clocked register found for [$inst getName]"
  }
  return $best
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Groups found by name, their grid points and offsets, and the largest
# distance from a standard cell to the nearest group centre
proc report_spare_groups {stage} {
  global report_dir spare_pattern spare_pitch
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [spare_db_box [$block getCoreArea]] core_x0 core_y0
  lassign $spare_pitch pitch_x pitch_y

  set boxes [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} {
      continue
    }
    set group [lindex [split [$inst getName] _] 1]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [spare_db_box [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] bx0 by0 bx1 by1
      set x0 [expr {min($x0, $bx0)}]
      set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]
      set y1 [expr {max($y1, $by1)}]
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
  }

  set groups {}
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    regexp {c(\d+)r(\d+)} $group -> column row
    set grid_x [expr {double($core_x0) / $dbu + ([scan $column %d] + 0.5) * $pitch_x}]
    set grid_y [expr {double($core_y0) / $dbu + ([scan $row %d] + 0.5) * $pitch_y}]
    set centre_x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set centre_y [expr {($y0 + $y1) / 2.0 / $dbu}]
    lappend groups [list $group $grid_x $grid_y $centre_x $centre_y \
      [expr {hypot($centre_x - $grid_x, $centre_y - $grid_y)}]]
  }

  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match $spare_pattern [$inst getName]]} {
      continue
    }
    lassign [spare_db_box [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set nearest ""
    foreach entry $groups {
      lassign $entry group grid_x grid_y centre_x centre_y
      set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [format "%s at %.1f %.1f" [$inst getName] $x $y]
    }
  }

  set out [open $report_dir/$stage.spares.rpt w]
  puts $out [format "%-10s %6d" groups [llength $groups]]
  puts $out [format "%-10s %6.1f um2" area $area]
  puts $out [format "%-10s %6.1f um (%s)" farthest $farthest $farthest_cell]
  puts $out [format "%-8s %8s %8s %8s %8s %7s" group grid_x grid_y centre_x centre_y offset]
  foreach entry [lsort -index 0 $groups] {
    puts $out [format "%-8s %8.2f %8.2f %8.2f %8.2f %7.2f" {*}$entry]
  }
  close $out
  set in [open $report_dir/$stage.spares.rpt]
  puts [read $in]
  close $in
}

# Spare flops join the tree as free sinks, and are held once it stands
proc hold_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
