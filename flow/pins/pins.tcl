# =============================================================================
# pins.tcl : signal pins placed from a frozen pin file
# =============================================================================

# Each pin gets exactly the shape of the file, in microns on the layer that
# it names. place_pin would round the shapes of the narrowest pins up to
# its own grid.
proc frozen_pin {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "pins: the design has no port $name"
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $pin setPlacementStatus PLACED
}

proc place_frozen_pins {file} {
  source $file
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
      error "pins: [$port getName] is not in $file"
    }
  }
}
