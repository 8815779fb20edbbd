# =============================================================================
# function_eco.tcl : functional ECO of the routed bank
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. eco function_eco.tcl]

load_stage $design_top $::env(BANK_FINAL)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tied inputs
# -----------------------------------------------------------------------------

# Macro inputs that the changed RTL drives with a constant, as instance, pin
# bus, first and last bit, and value. The slot field of each set word
# (bits 34 to 40) is written as zero.
set eco_ties {
  u_insert.u_set_way0.u_macro wdata_in 34 40 0
  u_insert.u_set_way1.u_macro wdata_in 34 40 0
}
set tie_masters [dict create 0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L]

remove_fillers

foreach {inst_name bus first last value} $eco_ties {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "function_eco: no instance $inst_name"
  }
  set master [[ord::get_db] findMaster [dict get $tie_masters $value]]
  for {set bit $first} {$bit <= $last} {incr bit} {
    set iterm [$inst findITerm "$bus\[$bit\]"]
    if {$iterm eq "NULL"} {
      error "function_eco: no pin $bus\[$bit\] on $inst_name"
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      $iterm disconnect
      lappend eco_touched_nets $old_net
    }

    # One tie cell a pin, beside the pin, as the flow places them
    set name    eco_tie_[string map {. _} $inst_name]_${bus}_$bit
    set tie     [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
    $iterm connect $tie_net
    lassign [$iterm getAvgXY] found x y
    $tie setLocation [expr {$x - 2 * [$master getWidth]}] $y
    $tie setPlacementStatus PLACED
    lappend eco_touched_nets $tie_net
    lappend eco_added_cells $name
  }
}
global_connect

# -----------------------------------------------------------------------------
# Logic that no output reaches, placement and route
# -----------------------------------------------------------------------------

eco_remove_unused $block
eco_place_and_route $block
eco_write lsw_bank_eco
