# ============================================================================
# gate_bank_supply.tcl : a macro ground pin taken off its net
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *set_way0.u_macro [$inst getName]]} {
    [$inst findITerm VSS] disconnect
  }
}
