# =============================================================================
# setup.tcl : level settings and common steps of hand-off sessions
# =============================================================================

source [file join [file dirname [info script]] .. flow $::env(HANDOFF_LEVEL) settings.tcl]

set handoff_dir     $::env(HANDOFF_DIR)
set handoff_corners $::env(HANDOFF_CORNERS)

# The top times its banks from their hand-off views, at each corner read
proc use_corners {corners} {
  set ::timing_corners $corners
  if {[info exists ::bank_master]} {
    set ::block_liberty [dict create]
    foreach corner $corners {
      dict set ::block_liberty $corner [list $::env(BANK_VIEWS)/${::bank_master}_$corner.lib]
    }
  }
}

# Hand-off netlist of the level, linked for the timer
proc read_handoff_netlist {} {
  read_kit_lefs
  read_kit_liberty $::timing_corners
  read_verilog $::handoff_dir/$::design_top.v
  link_design $::design_top
}

# Messages that a command prints, returned as text
proc captured {command} {
  utl::teeStringBegin
  uplevel 1 $command
  return [utl::teeStringEnd]
}
