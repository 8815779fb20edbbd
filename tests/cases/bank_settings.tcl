# =============================================================================
# bank_settings.tcl : bank layout settings for the check's self-test
# =============================================================================

set target_utilisation 0.48
set macro_halo_x       1.08
set macro_halo_y       0.54
set macro_pin_keepout  5.0

set pin_layers         M5
set pin_layers_spare   M3
set routing_layers     M1-M6
set signal_layers      M2-M6
set clock_layers       M4-M6

set scan_chain_count   4
set scan_exclude       {*stage1*}

set spare_pattern      spare_*
set spare_group {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R  1
  ao32  AO32x1_ASAP7_75t_R  1
  oa332 OA332x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  dff   SDFHx1_ASAP7_75t_R  1
}
set spare_pitch        {8.64 8.64}
set spare_search       3.0
