# =============================================================================
# top_settings.tcl : top layout settings for the check's self-test
# =============================================================================

set macro_halo         1.08
set sram_pin_keepout   4.0

set hor_pin_layers     {M4 M6}
set ver_pin_layers     {M3 M5 M7}
set signal_layers      M2-M7
set clock_layers       M4-M7

set scan_chain_count   8
set scan_chain_first   16
set scan_exclude       {*.stage1*}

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
set spare_pitch        {22.0 22.0}
set spare_search       3.0
