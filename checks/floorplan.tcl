# =============================================================================
# floorplan.tcl : floorplan, pin and scan targets of a placed level
# =============================================================================

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Macro rules name the edge that holds a macro's signal pins. "spine" is the
# edge of a bank that faces the middle of the die.
set targets {
  bank {
    design             lsw_bank
    utilisation_pct    48.0
    utilisation_margin 2.0
    pin_rules          {* south}
    pin_layer_rules    {* {M3 M5}}
    macro_rules        {*set_way* east *u_node* west}
    scan_chains        4
    scan_first         0
    scan_length        1300
    top_signal_layer   M6
    top_supply_layer   M6
    supply_layers      {}
    clock_ports        {clk}
    power_net          VDD
    ground_net         VSS
  }
  top {
    design             lsw_top
    pin_rules          {in_* west l1_req_* east l1_rsp_* east out_* south ring_* north win_* north}
    pin_layer_rules    {out_* {M3 M5 M7}}
    macro_rules        {fakeregfile_* east lsw_bank spine}
    scan_chains        8
    scan_first         16
    scan_length        1300
    top_signal_layer   M7
    top_supply_layer   M9
    supply_layers      {M8 M9}
    outline_ratio      {1.4 1.6}
    channel_max        12.0
    clock_ports        {clk ring_clk}
    power_net          VDD
    ground_net         VSS
  }
}

set scan_out_port  scan_out
set scan_in_port   scan_in
set scan_enable    scan_en
# Buffers that repair puts on a scan or enable net are walked through
set repeater_depth 16
set edge_tolerance 0.5

# Ties of every spare group, beside the kinds that the settings list
set spare_ties     {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
# Bins of the overlap search among placed cells, in um
set spare_bin      10.0

# -----------------------------------------------------------------------------
# Item lines
# -----------------------------------------------------------------------------

set failures 0
set items    0
set report   ""
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set report [open $::env(CHECK_REPORT) w]
}

# Item lines go to the log and, without the tools' own messages, to the report
proc say {text} {
  puts $text
  if {$::report ne ""} {
    puts $::report $text
  }
}

proc item {name passed measured limit} {
  incr ::items
  if {!$passed} {
    incr ::failures
  }
  say [format "%-4s  %-44s %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $measured $limit]
}

proc info_line {name measured} {
  say [format "%-4s  %-44s %-36s %s" "----" $name $measured "reported"]
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner tolerance} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + $tolerance && $oy0 <= $iy0 + $tolerance &&
                $ox1 >= $ix1 - $tolerance && $oy1 >= $iy1 - $tolerance}]
}

proc grow {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  return [list [expr {max($x0, $fx0)}] [expr {max($y0, $fy0)}] \
               [expr {min($x1, $fx1)}] [expr {min($y1, $fy1)}]]
}

# Area of a union of a few boxes, on the grid of their own edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Edge of frame nearest to box, and its distance
proc nearest_edge {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  set best {}
  foreach side {west east south north} distance [list \
      [expr {$x0 - $fx0}] [expr {$fx1 - $x1}] [expr {$y0 - $fy0}] [expr {$fy1 - $y1}]] {
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $side $distance]
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Settings of the flow
# -----------------------------------------------------------------------------

# The settings file is read in an interpreter of its own, with source made
# harmless, so that the flow's setup neither runs nor creates folders.
proc read_settings {file} {
  set reader [interp create]
  $reader eval {proc source {args} {}}
  $reader eval {
    if {![info exists ::env(BANK_VIEWS)]} {
      set ::env(BANK_VIEWS) .
    }
  }
  set in [open $file]
  set text [read $in]
  close $in
  $reader eval $text
  return $reader
}

proc setting {name} {
  if {![has_setting $name]} {
    error "$name is not set in $::settings_file"
  }
  return [$::settings eval [list set $name]]
}

# M2-M6 or {M3 M5} becomes a list of layer names
proc layer_names {value} {
  set names {}
  foreach word $value {
    if {[regexp {^M(\d+)-M(\d+)$} $word -> low high]} {
      for {set level $low} {$level <= $high} {incr level} {
        lappend names M$level
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "unknown routing layer $name"
  }
  return [$layer getRoutingLevel]
}

proc highest_layer {names} {
  set best ""
  foreach name $names {
    if {$best eq "" || [layer_level $name] > [layer_level $best]} {
      set best $name
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Wires in the DEF
# -----------------------------------------------------------------------------

# Layers of the routed and special wires, read from the DEF text, which keeps
# them apart by section
proc def_wire_layers {file} {
  set layers [dict create signal {} supply {}]
  set section ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*SPECIALNETS\s} $line]} {
      set section supply
      continue
    }
    if {[regexp {^\s*NETS\s} $line]} {
      set section signal
      continue
    }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    foreach {match name} [regexp -all -inline \
        {(?:ROUTED|FIXED|COVER|NEW|NOSHIELD|RECT|POLYGON)\s+([A-Za-z]\w*)} $line] {
      layer_level $name
      if {$name ni [dict get $layers $section]} {
        dict lappend layers $section $name
      }
    }
  }
  close $in
  return $layers
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# A two-input AND whose other input is the scan enable, as at a chain's end
proc is_enable_gate {inst through} {
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $through && [$iterm getNet] ne "NULL" &&
        [port_parity [$iterm getNet] $::scan_enable 0] == 0} {
      return 1
    }
  }
  return 0
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# Edge of a macro that holds its signal pins, with the count on each edge
proc macro_pin_edges {inst} {
  set frame [box_list [$inst getBBox]]
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [signal_iterms $inst] {
    set rect [$iterm getBBox]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    dict incr counts [lindex [nearest_edge $box $frame] 0]
  }
  return $counts
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Scan inputs and scan output ports reached from a net through repeaters
proc scan_targets {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {([is_repeater $master] || [is_enable_gate $inst $iterm]) && $depth < $::repeater_depth} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_targets [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc flop_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk of one chain: its flops in order, and an error text or ""
proc trace_chain {block index} {
  set in_port [$block findBTerm "$::scan_in_port\[$index\]"]
  if {$in_port eq "NULL"} {
    return [list {} "no port $::scan_in_port\[$index\]"]
  }
  set net [$in_port getNet]
  set order {}
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list $order "open after [llength $order] flops"]
    }
    set flops {}
    set ports {}
    foreach target [scan_targets $net 0] {
      lassign $target kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $flops] == 0 && $ports eq [list "$::scan_out_port\[$index\]"]} {
      return [list $order ""]
    }
    if {[llength $flops] == 0 && [llength $ports] == 0} {
      return [list $order "ends after [llength $order] flops short of $::scan_out_port\[$index\]"]
    }
    if {[llength $flops] != 1 || [llength $ports] != 0} {
      return [list $order "branches to [llength $flops] flops and ports {$ports} after [llength $order] flops"]
    }
    set inst [lindex $flops 0]
    if {[dict exists $seen $inst]} {
      return [list $order "loops at [$inst getName]"]
    }
    dict set seen $inst 1
    lappend order $inst
    set net [flop_output_net $inst]
  }
}

# Inversions between a port and a net through buffers and inverters, or -1
# where the net is not driven from the port
proc port_parity {net port_name depth} {
  global port_cache
  if {[info exists port_cache($net)]} {
    return $port_cache($net)
  }
  set result -1
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      set result 0
    }
  }
  if {$result < 0 && $depth < 4 * $::repeater_depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_repeater $master]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parity [port_parity [$input getNet] $port_name [expr {$depth + 1}]]
          if {$parity >= 0} {
            set result [expr {($parity + ![is_buffer $master]) % 2}]
          }
        }
      }
    }
  }
  set port_cache($net) $result
  return $result
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# Cells of a complete group: member name and master
proc spare_members {} {
  set members {}
  foreach {kind master count} [setting spare_group] {
    for {set index 0} {$index < $count} {incr index} {
      lappend members ${kind}_$index $master
    }
  }
  foreach {kind master} $::spare_ties {
    lappend members $kind $master
  }
  return $members
}

# Spare cells by group and member, and the names that fit no group
proc spare_cells {} {
  set pattern [setting spare_pattern]
  set groups [dict create]
  set strays {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[regexp {^spare_(c\d{2}r\d{2})_([a-z0-9]+(?:_\d+)?)$} $name -> group member]} {
      dict set groups $group $member $inst
    } else {
      lappend strays $name
    }
  }
  return [list $groups $strays]
}

proc spare_count {count} {
  return "$count spare[expr {$count == 1 ? "" : "s"}]"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock port that drives a net through repeaters and clock gates, or ""
proc clock_port_of {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in [dict get $::target clock_ports]} {
      return [$bterm getName]
    }
  }
  if {$depth >= 4 * $::repeater_depth} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst     [$iterm getInst]
    set repeater [is_repeater [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {$repeater || [$input getSigType] eq "CLOCK"} {
        set port [clock_port_of [$input getNet] [expr {$depth + 1}]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}

# Placed cells by bins of spare_bin um, for the overlap search
proc cell_bins {} {
  set size [dbu $::spare_bin]
  set bins [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $size}]} {$i <= ($x1 - 1) / $size} {incr i} {
      for {set j [expr {$y0 / $size}]} {$j <= ($y1 - 1) / $size} {incr j} {
        dict lappend bins $i,$j [list $inst $box]
      }
    }
  }
  return [list $size $bins]
}

# Whether any two movable cells overlap, as they do after global placement
# and before legalisation
proc movable_overlap {bins} {
  lassign $bins size cells
  dict for {key entries} $cells {
    set count [llength $entries]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $entries $first] inst box
      if {[$inst isFixed]} {
        continue
      }
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        lassign [lindex $entries $second] other other_box
        if {![$other isFixed] && [overlaps $box $other_box]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The first cell over a box, movable cells only where the placement is
# legal
proc overlapping_cell {inst box bins {movable 1}} {
  lassign $bins size cells
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $size}]} {$i <= ($x1 - 1) / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= ($y1 - 1) / $size} {incr j} {
      if {![dict exists $cells $i,$j]} {
        continue
      }
      foreach entry [dict get $cells $i,$j] {
        lassign $entry other other_box
        if {$other ne $inst && ($movable || [$other isFixed]) && [overlaps $box $other_box]} {
          return [$other getName]
        }
      }
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

proc check_area {} {
  global block target level
  set core [box_list [$block getCoreArea]]
  lassign $core cx0 cy0 cx1 cy1
  set core_area [expr {[microns [expr {$cx1 - $cx0}]] * [microns [expr {$cy1 - $cy0}]]}]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set measured [format "%.1f %% (%.0f+%.0f of %.0f um2)" $utilisation $cell_area $macro_area $core_area]
  if {[dict exists $target utilisation_pct]} {
    set goal   [dict get $target utilisation_pct]
    set margin [dict get $target utilisation_margin]
    item utilisation [expr {abs($utilisation - $goal) <= $margin}] $measured \
      [format "%.1f +- %.1f %%" $goal $margin]
    set setting [expr {100.0 * [setting target_utilisation]}]
    item utilisation_setting [expr {abs($setting - $goal) < 0.05}] [format "%.1f %%" $setting] \
      [format "%.1f %%" $goal]
  } else {
    info_line utilisation $measured
  }

  # Cells over the core less the macros and their halos
  set halos {}
  foreach inst $::macros {
    lassign [macro_halo $inst] halo_x halo_y
    lappend halos [clip [grow [box_list [$inst getBBox]] [dbu $halo_x] [dbu $halo_y]] $core]
  }
  set open_area [expr {$core_area - [union_area $halos] / $::dbu / $::dbu}]
  info_line cell_utilisation [format "%.1f %% (%.0f of %.0f um2)" \
    [expr {100.0 * $cell_area / $open_area}] $cell_area $open_area]
}

proc macro_is_bank {inst} {
  return [expr {[[$inst getMaster] getName] eq "lsw_bank"}]
}

proc has_setting {name} {
  return [$::settings eval [list info exists $name]]
}

# One halo for all macros, or one a direction
proc macro_halo {inst} {
  if {[has_setting macro_halo_x]} {
    return [list [setting macro_halo_x] [setting macro_halo_y]]
  }
  set halo [setting macro_halo]
  return [list $halo $halo]
}

proc expected_macro_edge {inst} {
  global target block
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern edge} [dict get $target macro_rules] {
    if {[string match $pattern $name] || [string match $pattern $master]} {
      if {$edge eq "spine"} {
        lassign [box_list [$inst getBBox]] x0 y0 x1 y1
        lassign [box_list [$block getDieArea]] dx0 dy0 dx1 dy1
        set edge [expr {$y0 + $y1 > $dy0 + $dy1 ? "south" : "north"}]
      }
      return $edge
    }
  }
  return ""
}

proc check_macros {} {
  global block level
  if {[llength $::macros] == 0} {
    item macros 0 "none placed" "macros present"
    return
  }

  # Orientation
  foreach inst $::macros {
    set name     [$inst getName]
    set expected [expected_macro_edge $inst]
    set counts   [macro_pin_edges $inst]
    set total 0
    dict for {edge count} $counts {
      incr total $count
    }
    if {$expected eq ""} {
      item orientation/$name 0 "[$inst getOrient], no rule" "a rule for every macro"
      continue
    }
    set facing [dict get $counts $expected]
    item orientation/$name [expr {$total > 0 && $facing == $total}] \
      "[$inst getOrient], $facing of $total pins $expected" "all pins $expected"
  }

  # Halos
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
  }
  foreach inst $::macros {
    set name  [$inst getName]
    lassign [macro_halo $inst] halo_x halo_y
    set outline [box_list [$inst getBBox]]
    set halo    [grow $outline [dbu $halo_x] [dbu $halo_y]]
    set row_count 0
    foreach row $rows {
      if {[overlaps $row $halo]} {
        incr row_count
      }
    }
    set cell_count 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
        continue
      }
      if {[overlaps [box_list [$other getBBox]] $halo]} {
        incr cell_count
      }
    }
    item halo/$name [expr {$row_count == 0 && $cell_count == 0}] \
      "$row_count rows, $cell_count cells within" [format "none within %.2f x %.2f um" $halo_x $halo_y]
  }

  # Keep-outs
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set kind soft
    } elseif {[$blockage getMaxDensity] > 0} {
      set kind [format "%.0f %% density" [$blockage getMaxDensity]]
    } else {
      set kind hard
    }
    lappend blockages [list [box_list [$blockage getBBox]] $kind]
  }
  foreach inst $::macros {
    set name    [$inst getName]
    set outline [box_list [$inst getBBox]]
    if {[macro_is_bank $inst]} {
      set covered 0
      foreach entry $blockages {
        lassign $entry box kind
        if {$kind eq "hard" && [contains $box $outline 1]} {
          set covered 1
        }
      }
      item keepout/$name $covered [expr {$covered ? "hard blockage over the bank" : "none"}] \
        "hard blockage over the bank"
      continue
    }
    set depth [setting [expr {$level eq "bank" ? "macro_pin_keepout" : "sram_pin_keepout"}]]
    set edge [expected_macro_edge $inst]
    if {$edge eq ""} {
      set edge west
    }
    set counts [macro_pin_edges $inst]
    dict for {side count} $counts {
      if {$count > [dict get $counts $edge]} {
        set edge $side
      }
    }
    lassign $outline x0 y0 x1 y1
    set reach [dbu $depth]
    set strip [dict get [dict create \
      west  [list [expr {$x0 - $reach}] $y0 $x0 $y1] \
      east  [list $x1 $y0 [expr {$x1 + $reach}] $y1] \
      south [list $x0 [expr {$y0 - $reach}] $x1 $y0] \
      north [list $x0 $y1 $x1 [expr {$y1 + $reach}]]] $edge]
    set found ""
    foreach entry $blockages {
      lassign $entry box kind
      if {[contains $box $strip 10]} {
        set found "$edge edge, $kind"
      }
    }
    item keepout/$name [expr {$found ne ""}] [expr {$found eq "" ? "none on the $edge edge" : $found}] \
      [format "blockage %.1f um deep at the pin edge" $depth]
  }
}

proc check_pins {} {
  global block target
  set die [box_list [$block getDieArea]]
  set tolerance [dbu $::edge_tolerance]
  set rules [dict get $target pin_rules]
  set layer_rules [dict get $target pin_layer_rules]
  set side_counts  [dict create]
  set side_wrong   [dict create]
  set layer_counts [dict create]
  set layer_wrong  [dict create]
  set loose {}
  foreach {pattern edge} $rules {
    dict set side_counts $pattern 0
    dict set side_wrong  $pattern {}
  }
  foreach {pattern layers} $layer_rules {
    dict set layer_counts $pattern 0
    dict set layer_wrong  $pattern {}
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$bterm getName]
    set edges {}
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [nearest_edge [box_list $box] $die] edge distance
        lappend edges [expr {$distance <= $tolerance ? $edge : "inside"}]
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[llength $edges] == 0} {
      set edges unplaced
    }
    set ruled 0
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        dict incr side_counts $pattern
        if {[lsort -unique $edges] ne [list $edge]} {
          dict lappend side_wrong $pattern "$name [lsort -unique $edges]"
        }
        set ruled 1
        break
      }
    }
    if {!$ruled && ("inside" in $edges || "unplaced" in $edges)} {
      lappend loose $name
    }
    foreach {pattern allowed} $layer_rules {
      if {[string match $pattern $name]} {
        dict incr layer_counts $pattern
        foreach layer $layers {
          if {$layer ni $allowed} {
            dict lappend layer_wrong $pattern "$name $layer"
            break
          }
        }
        break
      }
    }
  }

  foreach {pattern edge} $rules {
    set total [dict get $side_counts $pattern]
    set wrong [dict get $side_wrong $pattern]
    set group [string trimright $pattern *]
    set measured "[expr {$total - [llength $wrong]}] of $total on $edge"
    if {[llength $wrong] > 0} {
      append measured " ([lindex $wrong 0])"
    }
    item pin_side/[expr {$group eq "" ? "all" : $group}] \
      [expr {$total > 0 && [llength $wrong] == 0}] $measured "all on $edge"
  }
  if {[llength $rules] > 2 || [lindex $rules 0] ne "*"} {
    item pin_side/other [expr {[llength $loose] == 0}] \
      "[llength $loose] off the edges [lrange $loose 0 0]" "on an edge"
  }
  foreach {pattern allowed} $layer_rules {
    set total [dict get $layer_counts $pattern]
    set wrong [dict get $layer_wrong $pattern]
    set group [string trimright $pattern *]
    set measured "[expr {$total - [llength $wrong]}] of $total"
    if {[llength $wrong] > 0} {
      append measured " ([lindex $wrong 0])"
    }
    item pin_layer/[expr {$group eq "" ? "all" : $group}] \
      [expr {$total > 0 && [llength $wrong] == 0}] $measured "on $allowed"
  }

  # Layers that the flow offers the placer
  if {$::level eq "bank"} {
    set offered [concat [setting pin_layers] [setting pin_layers_spare]]
    set allowed [lindex $layer_rules 1]
  } else {
    set offered [setting ver_pin_layers]
    set allowed [dict get $layer_rules out_*]
  }
  set extra {}
  foreach layer $offered {
    if {$layer ni $allowed} {
      lappend extra $layer
    }
  }
  item pin_layer_setting [expr {[llength $extra] == 0}] "$offered" "within $allowed"
}

proc check_scan {} {
  global block target
  set count  [dict get $target scan_chains]
  set first  [dict get $target scan_first]
  set limit  [dict get $target scan_length]
  set exclude [setting scan_exclude]
  set spare_pattern [setting spare_pattern]
  set setting_count [setting scan_chain_count]
  set setting_first [expr {$::level eq "bank" ? 0 : [setting scan_chain_first]}]

  set chained [dict create]
  set lengths {}
  set broken {}
  set ends_excluded {}
  set excluded_in {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lassign [trace_chain $block $index] order problem
    if {$problem ne ""} {
      lappend broken "$index: $problem"
      continue
    }
    lappend lengths [llength $order]
    foreach inst $order {
      dict set chained $inst 1
      if {[matches_any $exclude [$inst getName]]} {
        lappend excluded_in [$inst getName]
      }
    }
    if {[llength $order] > 0 && [string match *stage1* [[lindex $order end] getName]]} {
      lappend ends_excluded "$index [[lindex $order end] getName]"
    }
  }

  set complete [llength $lengths]
  set measured "$complete complete"
  if {[llength $broken] > 0} {
    append measured ", [lindex $broken 0]"
  }
  item scan_chains [expr {$complete == $count && [llength $broken] == 0}] $measured \
    "$count, from $::scan_in_port\[$first\]"
  item scan_chain_setting [expr {$setting_count == $count && $setting_first == $first}] \
    "$setting_count from $setting_first" "$count from $first"
  set longest [expr {$complete > 0 ? [tcl::mathfunc::max {*}$lengths] : 0}]
  item scan_length [expr {$complete > 0 && $longest <= $limit}] \
    "$longest (chains [join $lengths { }])" "at most $limit"

  set scan_flops 0
  set unchained {}
  set unscanned {}
  set kept_out 0
  set spares 0
  set no_enable {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_flop $master]} {
      continue
    }
    if {[string match $spare_pattern [$inst getName]]} {
      incr spares
      continue
    }
    if {![is_scan_flop $master]} {
      if {[matches_any $exclude [$inst getName]]} {
        incr kept_out
      } else {
        lappend unscanned [$inst getName]
      }
      continue
    }
    incr scan_flops
    if {![dict exists $chained $inst]} {
      lappend unchained [$inst getName]
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [port_parity $enable $::scan_enable 0] != 0} {
      lappend no_enable [$inst getName]
    }
  }
  item scan_unchained [expr {$scan_flops > 0 && [llength $unchained] == 0}] \
    "[llength $unchained] of $scan_flops, [spare_count $spares] out [lrange $unchained 0 0]" \
    "every scan flop on a chain"
  item scan_unscanned [expr {[llength $unscanned] == 0}] \
    "[llength $unscanned], $kept_out kept out [lrange $unscanned 0 0]" "only $exclude kept out"
  item scan_excluded [expr {[llength $excluded_in] == 0}] \
    "[llength $excluded_in] on chains [lrange $excluded_in 0 0]" "no $exclude on a chain"
  item scan_end [expr {[llength $ends_excluded] == 0}] \
    "[llength $ends_excluded] end on *stage1* [lrange $ends_excluded 0 0]" "none"
  item scan_enable [expr {$scan_flops > 0 && [llength $no_enable] == 0}] \
    "[expr {$scan_flops - [llength $no_enable]}] of $scan_flops, [spare_count $spares] out [lrange $no_enable 0 0]" \
    "every SE from $::scan_enable"
}

proc check_spares {} {
  global block target
  set members [spare_members]
  lassign [spare_cells] groups strays
  set names [dict keys $groups]

  # Groups
  set complete 0
  set faults $strays
  foreach group $names {
    set cells [dict get $groups $group]
    set problems {}
    foreach {member master} $members {
      if {![dict exists $cells $member]} {
        lappend problems "$group lacks $member"
      } elseif {[[[dict get $cells $member] getMaster] getName] ne $master} {
        lappend problems "$group $member not $master"
      }
    }
    foreach member [dict keys $cells] {
      if {![dict exists $members $member]} {
        lappend problems "$group has $member"
      }
    }
    if {[llength $problems] == 0} {
      incr complete
    }
    lappend faults {*}$problems
  }
  set measured "$complete of [llength $names] complete"
  if {[llength $faults] > 0} {
    append measured ", [lindex $faults 0]"
  }
  item spare_groups [expr {$complete > 0 && $complete == [llength $names] && [llength $faults] == 0}] \
    $measured "[expr {[llength $members] / 2}] cells a group, at least one"

  # Ties: every input but a flop's clock on the group's tie-low net, which
  # its own tielo drives and which reaches no other cell
  set inputs 0
  set tied   0
  set faults {}
  dict for {group cells} $groups {
    set tie_name spare_${group}_lo
    set tie [$block findNet $tie_name]
    if {$tie eq "NULL"} {
      lappend faults "no net $tie_name"
    } else {
      set drivers {}
      foreach iterm [$tie getITerms] {
        set owner [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
          lappend drivers [pin_name $iterm]
        } elseif {![string match spare_${group}_* $owner]} {
          lappend faults "$tie_name reaches [pin_name $iterm]"
        }
      }
      if {[dict exists $cells tielo]} {
        set own [list [pin_name [lindex [signal_iterms [dict get $cells tielo]] 0]]]
      } else {
        set own {}
      }
      if {[llength $own] == 0 || $drivers ne $own} {
        lappend faults "$tie_name driven by {$drivers}"
      }
      if {[llength [$tie getBTerms]] > 0} {
        lappend faults "$tie_name reaches a port"
      }
    }
    dict for {member inst} $cells {
      set flop [is_flop [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($flop && [$iterm getSigType] eq "CLOCK")} {
          continue
        }
        incr inputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $tie_name} {
          incr tied
        } else {
          lappend faults "[pin_name $iterm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
  }
  set measured "$tied of $inputs inputs"
  if {[llength $faults] > 0} {
    append measured ", [lindex $faults 0]"
  }
  item spare_tied [expr {$inputs > 0 && [llength $faults] == 0}] $measured "on the group's tie-low net"

  # Clocks
  set flops 0
  set clocked 0
  set faults {}
  dict for {group cells} $groups {
    dict for {member inst} $cells {
      if {![is_flop [[$inst getMaster] getName]]} {
        continue
      }
      incr flops
      set clock ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
          set clock $iterm
        }
      }
      set net [expr {$clock eq "" ? "NULL" : [$clock getNet]}]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName] clock open"
      } elseif {[$net getName] eq "spare_${group}_lo"} {
        lappend faults "[$inst getName] clock on its tie net"
      } elseif {[clock_port_of $net 0] eq ""} {
        lappend faults "[$inst getName] clock [$net getName] from no clock port"
      } else {
        incr clocked
      }
    }
  }
  set measured "$clocked of $flops flops"
  if {[llength $faults] > 0} {
    append measured ", [lindex $faults 0]"
  }
  item spare_clock [expr {$flops > 0 && [llength $faults] == 0}] $measured \
    "clock from [join [dict get $target clock_ports] { or }]"

  # Supply
  set power  [dict get $target power_net]
  set ground [dict get $target ground_net]
  set cells_seen 0
  set powered 0
  set faults {}
  dict for {group cells} $groups {
    dict for {member inst} $cells {
      incr cells_seen
      set found [dict create POWER 0 GROUND 0]
      set wrong {}
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        dict incr found $type
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? $power : $ground}]
        if {$net eq "NULL" || [$net getName] ne $want} {
          lappend wrong "[pin_name $iterm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
      if {[dict get $found POWER] == 0 || [dict get $found GROUND] == 0} {
        lappend wrong "[$inst getName] without supply pins"
      }
      if {[llength $wrong] == 0} {
        incr powered
      }
      lappend faults {*}$wrong
    }
  }
  set measured "$powered of $cells_seen cells"
  if {[llength $faults] > 0} {
    append measured ", [lindex $faults 0]"
  }
  item spare_powered [expr {$cells_seen > 0 && [llength $faults] == 0}] $measured "on $power and $ground"

  # Grid: every cell of a group lies within spare_search plus the group's
  # width of its grid point in x and in y, which allows a group that the
  # flow slid along its row or moved to the next free row.
  lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  lassign [setting spare_pitch] pitch_x pitch_y
  set search [setting spare_search]
  set columns   [expr {int(($core_x1 - $core_x0) / double([dbu $pitch_x]))}]
  set grid_rows [expr {int(($core_y1 - $core_y0) / double([dbu $pitch_y]))}]
  set width 0
  foreach {member master_name} $members {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name not in the libraries"
    }
    incr width [$master getWidth]
  }
  set reach [expr {[dbu $search] + $width}]
  set near 0
  set farthest 0
  set farthest_group ""
  set faults {}
  dict for {group cells} $groups {
    scan $group c%dr%d column row
    if {$column >= $columns || $row >= $grid_rows} {
      lappend faults "$group beyond the grid of $columns by $grid_rows"
      continue
    }
    set grid_x [expr {$core_x0 + round(($column + 0.5) * [dbu $pitch_x])}]
    set grid_y [expr {$core_y0 + round(($row + 0.5) * [dbu $pitch_y])}]
    set distance 0
    dict for {member inst} $cells {
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      set distance [expr {max($distance, $grid_x - $x0, $x1 - $grid_x, $grid_y - $y0, $y1 - $grid_y)}]
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_group $group
    }
    if {$distance <= $reach} {
      incr near
    } else {
      lappend faults [format "%s %.2f um off" $group [microns $distance]]
    }
  }
  set measured [format "%d of %d, farthest %.2f um %s" $near [llength $names] [microns $farthest] $farthest_group]
  if {[llength $faults] > 0} {
    set measured "$near of [llength $names], [lindex $faults 0]"
  }
  item spare_grid [expr {$near > 0 && [llength $faults] == 0}] $measured \
    [format "within %.2f um (%.1f + group %.2f)" [microns $reach] $search [microns $width]]

  # Placement
  set keepouts {}
  foreach inst $::macros {
    lassign [macro_halo $inst] halo_x halo_y
    set outline [box_list [$inst getBBox]]
    lappend keepouts [list $outline "under [$inst getName]"]
    lappend keepouts [list [grow $outline [dbu $halo_x] [dbu $halo_y]] "in the halo of [$inst getName]"]
  }
  foreach blockage [$block getBlockages] {
    lappend keepouts [list [box_list [$blockage getBBox]] "in a blockage"]
  }
  set bins [cell_bins]
  set legal [expr {![movable_overlap $bins]}]
  set clear 0
  set faults {}
  dict for {group cells} $groups {
    dict for {member inst} $cells {
      # The database reads a DEF's FIXED as FIRM, and writes FIRM and
      # LOCKED as FIXED
      set name [$inst getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend faults "$name [string tolower [$inst getPlacementStatus]]"
        continue
      }
      set box [box_list [$inst getBBox]]
      set fault ""
      foreach entry $keepouts {
        lassign $entry keepout where
        if {[overlaps $box $keepout]} {
          set fault "$name $where"
          break
        }
      }
      if {$fault eq ""} {
        set other [overlapping_cell $inst $box $bins $legal]
        if {$other ne ""} {
          set fault "$name over $other"
        }
      }
      if {$fault eq ""} {
        incr clear
      } else {
        lappend faults $fault
      }
    }
  }
  set measured "$clear of $cells_seen cells"
  if {!$legal} {
    append measured " (not legalised: movable cells not judged)"
  }
  if {[llength $faults] > 0} {
    append measured ", [lindex $faults 0]"
  }
  item spare_placement [expr {$cells_seen > 0 && [llength $faults] == 0}] $measured \
    "fixed, clear of macros, halos, blockages, cells"

  # Outputs
  set outputs 0
  set open 0
  set faults {}
  dict for {group cells} $groups {
    dict for {member inst} $cells {
      if {$member eq "tielo"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        if {[$iterm getNet] eq "NULL"} {
          incr open
        } else {
          lappend faults "[pin_name $iterm] on [[$iterm getNet] getName]"
        }
      }
    }
  }
  set measured "$open of $outputs open"
  if {[llength $faults] > 0} {
    append measured ", [lindex $faults 0]"
  }
  item spare_open [expr {$outputs > 0 && [llength $faults] == 0}] $measured "every output but the tielo's open"
}

proc check_layers {} {
  global block target
  set wires [def_wire_layers $::def_file]

  # Signals: the flow's layers, the pins and any wires
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set flow_layers [layer_names [concat [setting signal_layers] [setting clock_layers]]]
  if {$::level eq "bank"} {
    lappend flow_layers {*}[layer_names [setting routing_layers]]
  }
  set limit [dict get $target top_signal_layer]
  set highest_flow [highest_layer $flow_layers]
  set highest_pin  [highest_layer [lsort -unique $pin_layers]]
  set highest_wire [highest_layer [dict get $wires signal]]
  set highest [highest_layer [list $highest_flow $highest_pin {*}$highest_wire]]
  item signal_layers [expr {[layer_level $highest] <= [layer_level $limit]}] \
    "$highest (flow $highest_flow, pins $highest_pin, wires [expr {$highest_wire eq "" ? "none" : $highest_wire}])" \
    "at most $limit"

  set supply [dict get $wires supply]
  set limit  [dict get $target top_supply_layer]
  set highest [highest_layer $supply]
  item supply_layers [expr {$highest ne "" && [layer_level $highest] <= [layer_level $limit]}] \
    "[expr {$highest eq "" ? "no supply wires" : $highest}]" "at most $limit"
  set needed [dict get $target supply_layers]
  if {[llength $needed] > 0} {
    set missing {}
    foreach layer $needed {
      if {$layer ni $supply} {
        lappend missing $layer
      }
    }
    item supply_mesh [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] ? "missing $missing" : "straps on $needed"}] "straps on $needed"
  }
}

proc check_outline {} {
  global block target
  lassign [box_list [$block getDieArea]] x0 y0 x1 y1
  set width  [microns [expr {$x1 - $x0}]]
  set height [microns [expr {$y1 - $y0}]]
  lassign [dict get $target outline_ratio] low high
  set ratio [expr {$width / $height}]
  item outline_ratio [expr {$ratio >= $low && $ratio <= $high}] \
    [format "%.3f (%.3f x %.3f um)" $ratio $width $height] "$low to $high"

  # Channels: every bank edge but the one on the spine, to the next bank
  # across it or to the die edge
  set banks {}
  foreach inst $::macros {
    if {[macro_is_bank $inst]} {
      lappend banks $inst
    }
  }
  set limit [dict get $target channel_max]
  if {[llength $banks] != 4} {
    item channels 0 "[llength $banks] banks" "four banks"
    return
  }
  foreach inst $banks {
    lassign [box_list [$inst getBBox]] bx0 by0 bx1 by1
    set spine [expr {$by0 + $by1 > $y0 + $y1 ? "south" : "north"}]
    foreach edge {west east south north} {
      if {$edge eq $spine} {
        continue
      }
      set gap [dict get [dict create west [expr {$bx0 - $x0}] east [expr {$x1 - $bx1}] \
        south [expr {$by0 - $y0}] north [expr {$y1 - $by1}]] $edge]
      set across "die"
      foreach other $banks {
        if {$other eq $inst} {
          continue
        }
        lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
        set facing_x [expr {$oy0 < $by1 && $by0 < $oy1}]
        set facing_y [expr {$ox0 < $bx1 && $bx0 < $ox1}]
        set distance ""
        if {$edge eq "west" && $facing_x && $ox1 <= $bx0} {
          set distance [expr {$bx0 - $ox1}]
        } elseif {$edge eq "east" && $facing_x && $ox0 >= $bx1} {
          set distance [expr {$ox0 - $bx1}]
        } elseif {$edge eq "south" && $facing_y && $oy1 <= $by0} {
          set distance [expr {$by0 - $oy1}]
        } elseif {$edge eq "north" && $facing_y && $oy0 >= $by1} {
          set distance [expr {$oy0 - $by1}]
        }
        if {$distance ne "" && $distance < $gap} {
          set gap $distance
          set across [$other getName]
        }
      }
      set gap [microns $gap]
      item channel/[$inst getName].$edge [expr {$gap <= $limit + 1e-6}] \
        [format "%.3f um to %s" $gap $across] [format "at most %.1f um" $limit]
    }
  }
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

proc run_checks {} {
  global level target settings settings_file def_file block dbu tech macros

  set level         $::env(CHECK_LEVEL)
  set def_file      $::env(CHECK_DEF)
  set settings_file $::env(CHECK_SETTINGS)
  if {![dict exists $::targets $level]} {
    error "no level $level"
  }
  set target [dict get $::targets $level]
  foreach file [list $def_file $settings_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set settings [read_settings $settings_file]

  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
  }
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  read_def $def_file

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  if {[$block getName] ne [dict get $target design]} {
    error "$def_file holds [$block getName], not [dict get $target design]"
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  say "[$block getName] floorplan check of $def_file"
  say "settings $settings_file"
  say [format "%-4s  %-44s %-36s %s" "" item measured limit]
  check_area
  check_macros
  check_pins
  check_scan
  check_spares
  check_layers
  if {$level eq "top"} {
    check_outline
  }
}

suppress_message ODB 127
suppress_message ODB 128
suppress_message ODB 130
suppress_message ODB 131
suppress_message ODB 132
suppress_message ODB 133
suppress_message ODB 134
suppress_message ODB 227

if {[catch run_checks message]} {
  item run 0 [lindex [split $message \n] 0] "runs to the end"
}
set design [expr {[info exists ::target] ? [dict get $::target design] : "floorplan"}]
if {$failures == 0 && $items > 0} {
  say "$design floorplan: PASS ($items items)"
  set status 0
} else {
  say "$design floorplan: FAIL ($failures of $items items)"
  set status 1
}
if {$report ne ""} {
  close $report
}
exit $status
