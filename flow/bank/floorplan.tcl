# =============================================================================
# floorplan.tcl : bank outline, macros, taps, pins and scan cells
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/taps.tcl
source $flow_dir/common/scan_swap.tcl

load_netlist $::env(NETLIST) $design_top
read_constraints

# -----------------------------------------------------------------------------
# Scan cells
# -----------------------------------------------------------------------------

# The swap adds 13% to the cell area and the port buffers another 3%, so
# both come ahead of the outline. Every port but the clock gets a buffer.
# The outputs drive the top's long wires over the spine, where the glitch
# estimate held scan_out, iss_ and tex_ nets at up to 0.32 of the supply
# behind a BUFx2 and at up to 0.33 behind a BUFx4, so they take a BUFx8.
swap_scan_flops
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer

# Repairs took the output buffers down to BUFx4 and BUFx2 again, so they
# are kept as placed.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $output_port_buffer} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# -----------------------------------------------------------------------------
# Register file ties
# -----------------------------------------------------------------------------

# The write masks and the unused data bits of the register files are
# constant. Placement would give each of those 248 pins a tie cell of its
# own, so each register file gets one held tie cell for each value.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set tie_output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie_output $iterm
    }
  }
  if {$tie_output eq ""} {
    continue
  }

  set by_macro [dict create]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
  }

  set tie        [$tie_output getInst]
  set tie_master [$tie getMaster]
  dict for {macro_name iterms} $by_macro {
    set name      [string map {. _} $macro_name]_[string tolower [$tie_master getName]]
    set macro_tie [odb::dbInst_create $block $tie_master $name]
    set macro_net [odb::dbNet_create $block ${name}_net]
    [$macro_tie findITerm [[$tie_output getMTerm] getName]] connect $macro_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $macro_net
    }
    $macro_tie setDoNotTouch 1
    $macro_net setDoNotTouch 1
    puts [format "register file tie %-50s %3d pins" $name [llength $iterms]]
  }

  # A tie left without loads goes
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set core_area   [expr {($cell_area + $macro_area) / $target_utilisation}]
set core_height [expr {sqrt($core_area * $outline_aspect)}]
set core_width  [expr {$core_area / $core_height}]
set die_width   [snap_up [expr {$core_width + 2 * $core_margin}] $outline_x_grid]
set die_height  [snap_up [expr {$core_height + 2 * $core_margin}] $outline_y_grid]

puts "outline derivation"
puts [format "  %-28s %9.1f um2" "standard cells (scan, ports)" $cell_area]
puts [format "  %-28s %9.1f um2 (%d macros)" "macros" $macro_area [llength $macros]]
puts [format "  %-28s %9.2f" "target utilisation" $target_utilisation]
puts [format "  %-28s %9.1f um2" "core area" $core_area]
puts [format "  %-28s %9.1f x %.1f um" "core, aspect $outline_aspect" $core_width $core_height]
puts [format "  %-28s %9.3f x %.3f um" "die, margin $core_margin, snapped" $die_width $die_height]

lassign $frozen_die die_width die_height
set frozen_core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "  %-28s %9.3f x %.3f um, utilisation %.3f" "die, frozen" $die_width $die_height \
  [expr {($cell_area + $macro_area) / $frozen_core}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The set ways sit at the west edge under the insert loop, pins east. The node
# store sits at the east edge beside the extractors, pins west.
proc find_macro {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

# Macro pins sit on M4 every 0.096 um from the macro's origin, so a y on the
# 0.048 um grid puts them on M4 tracks.
proc snap_macro_y {y} {
  return [expr {floor($y / 0.048 + 1e-9) * 0.048}]
}

set core     [$block getCoreArea]
set core_x0  [expr {double([$core xMin]) / $dbu}]
set core_x1  [expr {double([$core xMax]) / $dbu}]
set core_y1  [expr {double([$core yMax]) / $dbu}]

set way0 [find_macro *set_way0*]
set way1 [find_macro *set_way1*]
set node [find_macro *u_node*]

lassign [macro_size $way0] way_width way_height
set way0_y [snap_macro_y [expr {$core_y1 - $way_height}]]
# Abutted, the two ways' M4 obstructions break the spacing rule, so they
# stand a halo apart.
set way1_y [snap_macro_y [expr {$way0_y - $way_height - $macro_halo_y}]]
place_macro -macro_name [$way0 getName] -location [list $core_x0 $way0_y] -orientation MY -exact
place_macro -macro_name [$way1 getName] -location [list $core_x0 $way1_y] -orientation MY -exact

lassign [macro_size $node] node_width node_height
set node_x [expr {$core_x1 - $node_width}]
set node_y [snap_macro_y [expr {$core_y1 - $node_height}]]
place_macro -macro_name [$node getName] -location [list $node_x $node_y] -orientation R0 -exact

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows, keep-outs and taps
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Soft blockage in front of each macro's pin edge, kept for hold buffers
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $x1 $y0 [expr {$x1 + $macro_pin_keepout}] $y1]
  } else {
    set region [list [expr {$x0 - $macro_pin_keepout}] $y0 $x0 $y1]
  }
  create_blockage -soft -region $region
}

place_row_taps $tap_master $tap_pitch

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins stand where release 1.1 placed them from the pin plan, so that
# chip integration keeps its floorplan.
source [file join [file dirname [info script]] .. pins pins.tcl]
place_frozen_pins $pin_file

report_area 1_floorplan
save_stage 1_floorplan
