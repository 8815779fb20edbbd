run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_place_synth_outline,c13f6c7,bank,4_place,0,0,-10.8,,,3335,outline from synthesis area; utilisation 54.3% against 48% (bank_outline)
bank_place_scan_outline,c13f6c7,bank,4_place,0,0,-10.8,,,3441,outline from scan netlist with port buffers; utilisation 49.2% (bank_outline)
bank_route_first,c13f6c7,bank,7_detail_route,0,0,6.9,0,1,3776,M4 spacing between abutting set ways; fill stopped on LVT rows (bank_route)
bank_route_ways_apart,c13f6c7,bank,8_eco,0,0,10.1,0,0,3776,ways 0.54 apart and fill of all flavours; flow timing without wires (bank_route)
bank_try2,c13f6c7,bank,signoff,0,0,-8.1,0,0,,sign-off hold miss at scan_in[3]; reference register 16 ps off the flow's (bank_port_hold)
bank_try4,c13f6c7,bank,signoff,0,0,18.9,0,0,3912,SPEF read per corner and hold margin 20 ps; slack passes; clock slew 105.5 ps at TT on 67 pins (bank_clock_slew)
top_gr_flat_adjust,c13f6c7,top,6_global_route,-89.1,-1115.6,10.0,931,,7147,adjustment 0.25 on every layer; overflow on M2 M4 M6 (top_route)
top_gr_layer_adjust,c13f6c7,top,6_global_route,11.0,0,10.1,33,,7148,adjustment by layer 0.1 on M4 and M6 (top_route)
top_route_grid_5p4,c13f6c7,top,7_detail_route,11.0,0,10.1,33,3590,7148,M5 and M6 straps at 5.4 in the spine; markers at bank pin edges (top_route)
top_route_grid_10p8,c13f6c7,top,7_detail_route,2.4,0,10.0,30,2225,,M5 and M6 straps at 10.8; M6 shorts at bank edges and M4 at memory pins remain (top_route)
bank_try5,c13f6c7,bank,signoff,89.9,0,19.3,0,0,3849,own clock buffer for each register file and 45 ps clock path slew; pins on M3 and M5; slack electrical clocks placement routing pass (bank_clock_slew)
top_route_pins_m3_m5,c13f6c7,top,7_detail_route,14.6,0,10.2,25,1205,6869,bank pins on M3 and M5; markers now mostly at the memories' pin edges (top_route)
top_eco_placement_estimates,c13f6c7,top,8_eco,9.3,0,8.8,25,1398,5884,extraction refused shorts; repair on placement estimates removed 11690 buffers; discarded (top_route)
top_grid,c13f6c7,top,signoff,,,,,,,window grids joined by 9 bridges; grid check 9 of 9 (top_grid)
top_try,c13f6c7,top,signoff,24.8,0,7.6,25,1193,6869,routed top with markers at memory and bank pin edges; slack electrical clocks placement pass; routing fails (top_route)
top_route_via_pin,d2ed1d6,top,7_detail_route,,,,,1205,,rule LEF via with M4 landing north of the pin; the router kept its own via; no change (top_memories)
top_route_m4_stubs,d2ed1d6,top,7_detail_route,,,,,1653,,M4 stubs from the R270 pins by script break RightWayOnGridOnly and RectOnly on 484 pins (top_memories)
bank_ir_base,d2ed1d6,bank,signoff,,,,,,,drop VDD 1.18% VSS 1.11% at u_set_way0 against 0.6 (bank_ir)
bank_macro_grid,d2ed1d6,bank,8_eco,76.2,0,20.0,1,0,3912,M5 straps at 1.08 over the register files (bank_ir)
bank_ir,d2ed1d6,bank,signoff,,,,,,,drop VDD 0.39% VSS 0.40% at u_set_way1; power and ir pass (bank_ir)
bank_lvs_merge_unit,d2ed1d6,bank,signoff,,,,,,,lvs: GDS at a quarter scale from the DEF reader's unit; 1533324 wires and 316716 cells off (bank_ir)
bank_lvs,d2ed1d6,bank,signoff,,,,,,,lvs 7 of 7 pass after the merge's unit fix (bank_ir)
top_route_upright_west,d2ed1d6,top,8_eco,,,,,1074,,memories upright with pins west and M5 strap gap at bank edges; 796 markers at the quad store pins (top_memories)
top_route_upright_east,d2ed1d6,top,7_detail_route,-40.5,-262.9,10.2,2362,114,7002,all memories MY; 105 markers at u_quad_lo pins; first call stopped at 114 (top_memories)
top_route_off_track_trial,03026fc,top,7_detail_route,,,,2362,30,,trial of 300 s with wires off the tracks; u_quad_lo pins clear (top_memories)
top_ir_bumps,03026fc,top,signoff,,,,,,,power and ir stopped: limits give macro_mw for fakeregfile_64x64 which the top does not hold (top_ir)
top_route_off_track,03026fc,top,7_detail_route,-40.5,-262.9,10.2,2362,9,7002,flow with wires off the tracks and 600 s a call; 5 shorts left (top_memories)
top_eco_off_track,03026fc,top,8_eco,,,,2362,114,,second call restarted from 9 markers and was stopped at 114 after 600 s; last stage not run (top_memories)
bank_signoff_pass,157b929,bank,signoff,82.4,0,19.5,0,0,3850,SIGNOFF PASS with --record; drc lvs ir pass (bank_signoff_pass)
top_signoff_first,51119a9,top,signoff,-109.6,-158.1,9.0,,9,,SIGNOFF FAIL: crossings slack lvs routing drc (108 markers) fail; power and ir stop on a locked limit (top_signoff_first)
top_gr_line_pins,d0a4c04,top,6_global_route,-7.9,-7.9,10.2,107,,,trial floorplan on d0a4c04: memories under the line pins at the span's thirds and middle; payload pins under an M5 strap pair (top_spine_slots)
top_gr_off_straps,d0a4c04,top,6_global_route,-2.6,-2.6,10.1,305,,,trial floorplan on d0a4c04: pin edges midway between M5 straps; payload nets wrap round it (top_spine_slots)
top_route_slots,945408e,top,7_detail_route,6.9,0,10.1,179,0,7159,sram_slots 0.2 1/3 2/3; on tracks; 0 markers after 50 s (top_spine_slots)
top_eco_slots,945408e,top,8_eco,2.0,0,11.1,179,0,,repair on extracted wires and reroute; 0 markers (top_spine_slots)
top_rest,581ba95,top,signoff,,,,,124,,--only decks and timing checks: lvs clocks sdc constrained exceptions pass; drc 124 M4.S.2 at the register files' pins (top_gds_merge)
bank_decks,7b2a341,bank,signoff,,,,,0,,--only drc,lvs with the register files as black boxes: both pass (top_gds_merge)
top_decks,7b2a341,top,signoff,,,,,0,,--only drc,lvs with the register files as black boxes: both pass (top_gds_merge)
bank_signoff_clean,dcc8a37,bank,signoff,82.4,0,19.5,0,0,3850,make signoff from a clean checkout: SIGNOFF PASS with --record (top_signoff_clean)
top_signoff_clean,dcc8a37,top,signoff,7.3,0,10.6,,0,7220,make signoff from a clean checkout: SIGNOFF OPEN; 26 pass; power and ir open on the locked macro_mw (top_signoff_clean)
bank_drc_seed7,754b5d6,bank,signoff,,,,,0,,--only drc --seed 7 on the layout of dcc8a37: another draw of 36 windows passes (top_signoff_clean)
top_drc_seed7,754b5d6,top,signoff,,,,,1,,--only drc --seed 7 on the layout of dcc8a37: 1 V0.M1.AUX.3 at (88.13 79.52) where stacked via1 landings meet an OR2x2 M1 pin (top_signoff_clean)
top_route_no_m1,bbf467a,top,8_eco,0.9,0,10.3,179,0,7159,detailed route on M2 to M7; 0 markers at both calls; flow's extracted timing (top_route_no_m1)
top_signoff_m2,bbf467a,top,signoff,6.0,0,10.5,,0,7223,whole run with --record: every check but power and ir (locked limit) and levels (read a partial bank run) passes (top_route_no_m1)
top_drc_seed7b,bbf467a,top,signoff,,,,,0,,--only drc --seed 7: passes on the top without M1 wires (top_route_no_m1)
bank_signoff_m2,1197cde,bank,signoff,82.4,0,19.5,0,0,3850,whole run in the working tree on the bank of dcc8a37: SIGNOFF PASS with lock and record (top_route_no_m1)
top_levels_m2,1197cde,top,signoff,,,,,,,--only levels after the bank's whole run: passes (top_route_no_m1)
top_ir_first,bbf467a,top,signoff,,,,,,,--only power and ir with the corrected lock: power 196 mW passes; drop VDD 25.67% VDD_WIN 5.01% VSS 29.99% of 1.8% (top_grid_drop)
top_grid_dense,working tree after 9005b55,top,signoff,,,,,209,,dense M8/M9 and bump phase: --only power and ir VDD 1.85% VSS 2.44% VDD_WIN passes; router left 209 grid markers (top_grid_drop)
top_grid_pins,cb2b3e6,top,signoff,,,,,48,,pins on straps and bank-edge ground bridges: VDD 1.74% VSS 2.35%; 48 minimum-step markers at the bridges fixed before the commit (top_grid_drop)
clean_cb2b3e6_bank,cb2b3e6,bank,signoff,103.7,0,19.4,0,0,3829,make signoff from a clean clone with --record: SIGNOFF PASS (top_grid_drop)
clean_cb2b3e6_top,cb2b3e6,top,signoff,12.6,0,10.2,,0,7293,make signoff from a clean clone: SIGNOFF OPEN on VSS drop 2.35% only; make scan failed on the new scan-out gate (fixed in 21b7a1c); flat setup +9.3 ps hold +10.2 ps (top_grid_drop)
top_grid_m7,working tree after 21b7a1c,top,8_eco,19.7,0,10.8,,0,,flow slack at 8_eco; M7 straps 0.544 at 5.4 with --only power and ir: VDD 2.10% VSS 2.12% (top_grid_drop)
top_grid_keepout,06d339f,top,8_eco,20.0,0,10.4,,0,,flow slack at 8_eco; M5 straps over the memory keep-outs with --only power and ir: VDD 1.52% (banks at Liberty power in that run) (top_grid_drop)
drc_seed7_bank,06d339f,bank,signoff,,,,,0,,--only drc --seed 7 on the working-tree layout of the flow of 06d339f: passes on 36 of 98 windows (top_grid_drop)
drc_seed7_top,06d339f,top,signoff,,,,,0,,--only drc --seed 7 on the working-tree layout of the flow of 06d339f: passes on 131 of 651 windows (top_grid_drop)
clean_06d339f_bank,06d339f,bank,signoff,103.7,0,19.4,0,0,3829,make signoff from a clean clone with --record: SIGNOFF PASS; drop VDD 0.39% VSS 0.40% (top_grid_drop)
clean_06d339f_top,06d339f,top,signoff,23.1,0,10.2,116,0,7266,make signoff from a clean clone with --record: every check passes; drop VDD 1.52% VDD_WIN 1.23% VSS 1.63%; failed only on the pending VSS row that nothing failed under (top_grid_drop)
release_4814204_bank,4814204,bank,signoff,103.7,0,19.4,0,0,3829,make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS with the record compared (top_grid_drop)
release_4814204_top,4814204,top,signoff,23.1,0,10.2,116,0,7266,make signoff SIGNOFF_ARGS=--release from a clean clone: SIGNOFF PASS; drop VDD 1.52% VDD_WIN 1.23% VSS 1.63% (top_grid_drop)
drc_seed7_release_bank,4814204,bank,signoff,,,,,0,,--only drc --seed 7 on the release build: passes on 36 of 98 windows
drc_seed7_release_top,4814204,top,signoff,,,,,0,,--only drc --seed 7 on the release build: passes on 131 of 651 windows
handoff_4814204,4814204,both,handoff,20.0,,,,,,make handoff on the release build: 26 views written and read back in 78 s; top timed from the bank's slow Liberty view +20.0 ps against sign-off's +23.1 ps
drc_seed21_release_bank,4814204,bank,signoff,,,,,0,,--only drc --seed 21 on the release 1.0 layout: passes on 36 of 98 windows (drc_draws)
drc_seed22_release_bank,4814204,bank,signoff,,,,,0,,--only drc --seed 22 on the release 1.0 layout: passes on 36 of 98 windows (drc_draws)
drc_seed23_release_bank,4814204,bank,signoff,,,,,0,,--only drc --seed 23 on the release 1.0 layout: passes on 36 of 98 windows (drc_draws)
drc_seed24_release_bank,4814204,bank,signoff,,,,,0,,--only drc --seed 24 on the release 1.0 layout: passes on 36 of 98 windows (drc_draws)
drc_seed21_release_top,4814204,top,signoff,,,,,0,,--only drc --seed 21 on the release 1.0 layout: passes on 131 of 651 windows (drc_draws)
drc_seed22_release_top,4814204,top,signoff,,,,,0,,--only drc --seed 22 on the release 1.0 layout: passes on 131 of 651 windows (drc_draws)
drc_seed23_release_top,4814204,top,signoff,,,,,0,,--only drc --seed 23 on the release 1.0 layout: passes on 131 of 651 windows (drc_draws)
drc_seed24_release_top,4814204,top,signoff,,,,,0,,--only drc --seed 24 on the release 1.0 layout: passes on 131 of 651 windows (drc_draws)
eco_bank_stage,fb980f3,bank,function_eco,96.1,0,19.7,,0,3821,flow timing on extracted wires after the bank's functional ECO: 14 tie cells added and 68 cells removed (7 registers); router clean (function_eco_1_1)
eco_top_first,working tree before fb980f3,top,function_eco,,,,,,,stopped: the live-cell walk missed functional loads behind scan-path buffers and removed 1280 cells (function_eco_1_1)
eco_top_hold,working tree before fb980f3,top,function_eco,19.2,0,-63.1,,0,,9 cells removed and 23 added; hold miss from the new ring_clk register into clk that the constraints did not name (function_eco_1_1)
eco_top_stage,fb980f3,top,function_eco,19.2,0,10.4,,0,,flow timing after the top's functional ECO with the constraint patch: 9 cells removed and 23 added; router clean (function_eco_1_1)
eco_bank_trial,working tree after fb980f3,bank,signoff,103.9,0,19.4,0,0,3821,whole sign-off of the ECO configuration: every check passed but gatesim (its build took the RTL copy before the ring fix was patched in) and record (no row yet) (function_eco_1_1)
eco_top_trial,8aabdae,top,signoff,,,,,,,sign-off without drc and levels: every check passed but gatesim final test=ring (ring_rst_n changed at the rising edge raced the routed clock tree; the bench changes it at falling edges since d59c32b) (bench_resets_and_rules)
eco_top_gatesim,d59c32b,top,signoff,,,,,,,--only gatesim on the ECO top: 24 of 24
ci_fb34e79,fb34e79,both,ci,,,,,,,CI on a clean clone with an empty HOME: 11 of 11 steps passed in 911 s on a loaded machine
record_d59c32b_bank,d59c32b,bank,signoff,103.9,0,19.4,0,0,3821,make signoff SIGNOFF_ARGS=--record from a clean clone: lsw_bank_eco SIGNOFF PASS; drop VDD_WIN 0.39% VSS 0.40%; mutants 29 of 30 and 19 of 20 (function_eco_1_1)
record_d59c32b_top,d59c32b,top,signoff,23.1,0,10.2,,0,7267,make signoff SIGNOFF_ARGS=--record from a clean clone: lsw_top_eco SIGNOFF PASS; drop VDD 1.52% VDD_WIN 1.23% VSS 1.63%; every project script passed; 89 min (function_eco_1_1)
handoff_3385cf9,3385cf9,both,handoff,19.2,,,,,,make handoff on the release 1.1 databases of the working build: 26 views written and read back in 73 s; top timed from the bank's slow Liberty view +19.2 ps against sign-off's +23.1 ps
ci_3385cf9,3385cf9,both,ci,,,,,,,CI on a clean clone with an empty HOME: 11 of 11 steps passed in 604 s
release_171c2bd_bank,171c2bd,bank,signoff,103.9,0,19.4,0,0,3821,make signoff SIGNOFF_ARGS=--release from a clean clone: lsw_bank_eco SIGNOFF PASS with the record compared (function_eco_1_1)
release_171c2bd_top,171c2bd,top,signoff,23.1,0,10.2,,0,7267,make signoff SIGNOFF_ARGS=--release from a clean clone: lsw_top_eco SIGNOFF PASS; every project script passed; 76 min (function_eco_1_1)
ci_da2fac6,da2fac6,both,ci,,,,,,,CI on a clean clone with an empty HOME: 11 of 11 steps passed in 503 s
p11_bank,171c2bd,bank,power,,,,,,,sign-off --only power on release 1.1's routed bank: 33.10 mW; register files 23.57 (power_1_2)
p11_top,171c2bd,top,power,,,,,,,sign-off --only power on release 1.1's routed top: 196.60 mW; banks 132.40; line broadcast 17.86 (power_1_2)
a1_top,f5baad4,top,signoff,12.3,0,10.2,,,,port clock gates; top 153.24 mW; drop VDD 1.52 VDD_WIN 0.83 VSS 1.71% (power_1_2)
a2_bank,19161fe,bank,signoff,72.7,0,19.3,0,0,,release 1.1's pins; bank 22.28 mW; drop 0.25%; frozen check against release 1.1 passed (power_1_2)
a2_top,19161fe,top,signoff,17.0,0,10.4,,,,release 1.1's pins; drop as a1 (power_1_2)
a3_top,19161fe,top,signoff,28.0,0,9.7,,0,,M5 straps 0.216 um and routed threshold swaps (working tree); 152.74 mW; drop VDD 1.55 VDD_WIN 0.83 VSS 1.49%; frozen passed (power_1_2)
a4_top_flow,2d26532,top,8_eco,22.3,0,11.5,,0,,window lanes over the inner half of each bank column; flow's own timing; 0 routing violations (power_1_2)
drc_1_2_bank_31,2d26532,bank,drc,,,,,0,,signoff --only drc --seed 31: 36 of 98 windows; 15116 stock markers in 11 rules; 706 s (drc_draws_1_2)
record_1_2_bank,1d5ef36,bank,signoff,72.7,0,19.3,0,0,3847,make signoff THREADS=8 SIGNOFF_ARGS=--record from a clean clone: lsw_bank SIGNOFF PASS; 22.28 mW; drop 0.25% (power_1_2)
record_1_2_top,1d5ef36,top,signoff,25.1,0,11.4,,0,,make signoff THREADS=8 SIGNOFF_ARGS=--record from a clean clone: lsw_top SIGNOFF PASS; 152.75 mW; drop VDD 1.53 VDD_WIN 0.83 VSS 1.50%; every project script passed; IR sum 1.78% (power_1_2)
drc_1_2_bank_32,2d26532,bank,drc,,,,,0,,signoff --only drc --seed 32 on the layout of the record run (same final DEF): 36 of 98 windows (drc_draws_1_2)
drc_1_2_top_31,2d26532,top,drc,,,,,0,,signoff --only drc --seed 31 on the layout of the record run (same final DEF): 212086 stock markers; 1647 s (drc_draws_1_2)
drc_1_2_bank_33,2d26532,bank,drc,,,,,0,,signoff --only drc --seed 33 on the layout of the record run (same final DEF) (drc_draws_1_2)
drc_1_2_bank_34,2d26532,bank,drc,,,,,0,,signoff --only drc --seed 34 on the layout of the record run (same final DEF) (drc_draws_1_2)
handoff_1d5ef36,1d5ef36,both,handoff,21.6,,,,,,make handoff on the record run's databases: 26 views written and read back in 218 s; top timed from the bank's slow Liberty view +21.6 ps against sign-off's +25.1 ps
ci_8881b00,8881b00,both,ci,,,,,,,CI on a clean clone with an empty HOME: 11 of 12 steps passed in 997 s; the flow gate self-test's supply case also cut the new port gates' supply (fixed in b2b86da)
ci_b2b86da,b2b86da,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 557 s
release_1_2_bank,8a724ca,bank,signoff,72.7,0,19.3,0,0,3847,make signoff THREADS=8 SIGNOFF_ARGS=--release from a clean clone: lsw_bank SIGNOFF PASS with the record compared; 22.28 mW; drop 0.25% (power_1_2)
release_1_2_top,8a724ca,top,signoff,25.1,0,11.4,,0,,make signoff THREADS=8 SIGNOFF_ARGS=--release from a clean clone: lsw_top SIGNOFF PASS with the record compared; every project script passed; 41 min in all (power_1_2)
pins_1_1_bank,8a724ca,bank,frozen,,,,,,,frozen check (ports pins pin_order outline) of the release run's bank against release 1.1 rebuilt at 171c2bd: 0 changes (power_1_2)
pins_1_1_top,8a724ca,top,frozen,,,,,,,frozen check (ports pins pin_order outline) of the release run's top against release 1.1 rebuilt at 171c2bd: 0 changes (power_1_2)
handoff_8a724ca,8a724ca,both,handoff,21.6,,,,,,make handoff on the release run's databases: 26 views written and read back in 39 s; top timed from the bank's slow Liberty view +21.6 ps against sign-off's +25.1 ps
drc_1_2_top_32,8a724ca,top,drc,,,,,0,,signoff --only drc --seed 32 on the release run's layout: 131 of 651 windows; 217003 stock markers in 16 rules; 1320 s (drc_draws_1_2)
drc_1_2_top_33,8a724ca,top,drc,,,,,0,,signoff --only drc --seed 33 on the release run's layout: 131 of 651 windows; 213031 stock markers in 16 rules; 1345 s (drc_draws_1_2)
drc_1_2_top_34,8a724ca,top,drc,,,,,0,,signoff --only drc --seed 34 -j 8 on the release run's layout: 131 of 651 windows; 214251 stock markers in 16 rules; 778 s (drc_draws_1_2)
ci_32b7bf0,32b7bf0,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 302 s
lef_1_1_1_2,8a724ca,both,lef,,,,,,,runs/lef_compare.py on release 1.1's LEF views (ECO stage of 171c2bd) and the release run's hand-off LEF views: same size and pins at both levels (power_1_2)
ci_3cbb8d4,3cbb8d4,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 307 s
spares1_bank,9c983b8,bank,signoff,+86.5,0,+19.3,,,,first layout with 24 spare groups: sign-off structure equiv electrical slack crossings power ir clocks pass; 22.397 mW (spares_1_3)
spares1_top,9c983b8,top,signoff,+19.6,0,+11.0,,0,,first layout with 45 spare groups: sign-off slack and electrical pass; setup 2.5 ps under release 1.3's bound on l1_req_gnt to stage_used_q (spares_1_3)
a1_guide_top_24,e00ac17,top,signoff,+33.6,0,+11.9,,0,,A1: grant-reached registers in the east request guide, with the 24-group bank; record run of e00ac17 SIGNOFF PASS at both levels, top 153.72 mW; bank placed at 50.02% (spares_1_3)
bank20_top_base,c84a8fe,top,signoff,+9.7,0,+10.1,,0,,20-group bank, top without the guide: sign-off slack only (spares_1_3)
a1_guide_top_20,c84a8fe,top,signoff,+3.7,0,+9.8,,0,,A1 with the 20-group bank: hold buffers on the grant cone; sign-off slack and electrical only (spares_1_3)
a2_margin_top_20,594b919,top,signoff,+11.0,0,+10.1,,0,7334,A2: routed repair aimed at 25 ps; sign-off slack only; kept (spares_1_3)
a3_strip_top_20,,top,6_global_route,-836.7,,-161.9,,,,A3: grant-reached registers in a 40 um strip west of the request guide; line broadcast missed at global route; stopped (spares_1_3)
metal_eco_bank_walk_mask,45959d0,bank,metal_eco,87.9,0,20.3,,0,,metal-only ECO of bench_walk_mask_lost on 5 spares; sign-off setup +88.5 and hold +19.8 ps; frozen equiv routing lvs drc timing pass (metal_eco_1_3)
metal_eco_top_stale_request,0a99730,top,metal_eco,-53.5,-617.3,10.3,,0,,metal-only ECO of bench_stale_request on 9 spares; sign-off setup -24.4 ps on 6 endpoints and hold +10.1 ps; frozen equiv routing lvs drc pass (metal_eco_1_3)
metal_eco_bank_reset_late,45959d0,bank,metal_eco,,,,,,,bench_bank_reset_late stopped before any edit: 16 flops needed and 13 free within 40 um (metal_eco_1_3)
record_1_3,594b919,both,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--record on a clean clone: bank SIGNOFF PASS 28 checks (22.484 mW +89.0/+19.8 ps) top SIGNOFF PASS 29 checks (154.79 mW +11.0/+10.1 ps drop 1.44/0.83/1.51%); power-down and reset simulations stopped on the spares' open buffer outputs (spares_1_3)
release_1_3,ac2f5c4,both,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--release on a second clean clone: bank SIGNOFF PASS 29 checks and top 30 checks against the record; every project script passed; final DEFs equal the record's; 54 min (spares_1_3)
drc_1_3_bank_41,594b919,bank,drc,,,,,0,,signoff --only drc --seed 41: 36 of 98 windows; 15060 stock markers in 11 rules; 184 s (drc_draws_1_3)
drc_1_3_bank_42,594b919,bank,drc,,,,,0,,signoff --only drc --seed 42: 36 of 98 windows; 14554 stock markers in 11 rules; 203 s (drc_draws_1_3)
drc_1_3_bank_43,594b919,bank,drc,,,,,0,,signoff --only drc --seed 43: 36 of 98 windows; 14670 stock markers in 11 rules; 230 s (drc_draws_1_3)
drc_1_3_bank_44,594b919,bank,drc,,,,,0,,signoff --only drc --seed 44: 36 of 98 windows; 15238 stock markers in 11 rules; 283 s (drc_draws_1_3)
drc_1_3_top_41,594b919,top,drc,,,,,0,,signoff --only drc --seed 41: 131 of 651 windows; 222393 stock markers in 14 rules; 1068 s (drc_draws_1_3)
drc_1_3_top_42,594b919,top,drc,,,,,0,,signoff --only drc --seed 42: 131 of 651 windows; 217189 stock markers in 14 rules; 806 s (drc_draws_1_3)
drc_1_3_top_43,594b919,top,drc,,,,,0,,signoff --only drc --seed 43: 131 of 651 windows; 219755 stock markers in 14 rules; 869 s (drc_draws_1_3)
drc_1_3_top_44,594b919,top,drc,,,,,0,,signoff --only drc --seed 44: 131 of 651 windows; 214641 stock markers in 14 rules; 535 s (drc_draws_1_3)
handoff_1_3,594b919,both,handoff,,,,,,,make handoff on the build equal to the release layouts: 26 views in 32 s; top from the bank's slow view +10.8 ps against +11.0 at sign-off
ci_fa21d80,fa21d80,both,ci,,,,,,,CI on a clean clone with an empty HOME: 11 of 12 steps passed in 321 s; ci-floorplan failed spare_placement on the bank's global placement, where movable cells overlap the fixed spares before legalisation
ci_50a8789,50a8789,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 342 s, after spare_placement judged movable cells only on a legalised placement
pins_1_2_final,50a8789,both,frozen,,,,,,,make pins-1-2 on the release layouts (final DEFs equal to release_1_3's): frozen ports pins pin_order outline 0 changes at both levels against release 1.2 rebuilt from 8a724ca
lef_1_2_1_3,50a8789,both,lef,,,,,,,runs/lef_compare.py on release 1.2's LEF views and the hand-off LEF views of release 1.3: same size and pins at both levels
p1_recover_power_top,c75ea8d,top,8_eco,,,,,,,P1: repair_timing -recover_power 100 by threshold swaps after the routed setup swap; 47 nets left open and the extraction refused the layout (RCX-0577); stopped (spares_1_3)
ci_71b018c,71b018c,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 300 s
d1_sram_grid_top,67b0f93,top,signoff,+23.9,0,+10.3,,0,,D1: register-file grid M6 pitch 1.62 and M7 pitch 2.16; top placed afresh; sign-off slack power ir with the banks' power left out: top own 65.34 mW; VDD 1.44%; VSS 1.43% without the banks (spares_1_3)
n1_noise_cures_top,97038c9,top,signoff,+33.6,0,+12.5,,,,N1: top repair without the crosstalk cure from release 1.3's bank; load_slew buffers 15485 to 299; power 146.73 mW; VDD 1.395% VDD_WIN 0.833% VSS 1.497% (closure_1_3)
h1_hold_cells_both,3fed347,both,signoff,+28.1,0,+12.3,,,,H1: delay cells in hold repair at both levels; bank 21.20 mW +99.4/+20.9 ps full sign-off pass; top electrical fails port_buffers on win_pgood (closure_1_3)
h2_port_buffers_top,7c7ad5b,top,signoff,+31.6,0,+11.6,,,,H2: top keeps port buffers; hold repair resized the l1_rsp_data[879] input buffer to HB2xp67; slew 320.8 ps at hold23545/A against 320 (closure_1_3)
h3_top_buffers_only,ffe4265,top,signoff,+31.1,0,+11.1,,,,H3: top hold repair keeps to buffers; power 142.81 mW; VDD 1.461% VDD_WIN 0.786% VSS 1.512% (closure_1_3)
d2_sram_grid_half_pitch,344dc20,top,signoff,+21.2,0,+10.9,,,,D2: register-file M6 and M7 straps at 1.62 and 2.16 um on H3; power 144.34 mW; VDD 1.409% VDD_WIN 0.786% VSS 1.487% (closure_1_3)
d2_tree_options,344dc20,top,5_cts,,,,,,,the tree's options for late inputs and for useful skew on D2: the tree stage's DEF unchanged (closure_1_3)
d2_routed_tree_round,344dc20,top,8_eco,+17.7,0,+11.1,,,,a round of the routed tree with 30 ps of useful skew before the routed repair: taken back by the tool at hold -2.2 ps (closure_1_3)
d2_area_price,344dc20,top,8_eco,+17.8,0,+11.2,,,,a higher price of slack against area in the routed repair: flow slack unchanged (closure_1_3)
record_d2,c80d364,both,signoff,+21.2,0,+10.9,0,0,,record run of D2 on a clean clone: bank SIGNOFF PASS; top SIGNOFF FAIL on clocks port_skew 83 ps against 50 at u_l1_port.broadcast_q[954] (15 port registers over at SS); project scripts pass; grid change taken back in 00a955f (closure_1_3)
d2_tree_skew_bound,c80d364,top,5_cts,,,,,,,the tree's skew bounded to 60 ps on D2: same latencies and skew reported at the tree stage; stopped before sign-off (closure_1_3)
h3_clocks,ffe4265,top,signoff,,,,,,,H3 sign-off clocks check alone: 24 of 24 pass (closure_1_3)
record_1_3b,00a955f,both,signoff,+31.1,0,+11.1,0,0,5706,make signoff --record on a clean clone: SIGNOFF PASS at both levels; top 142.81 mW VDD 1.461% VDD_WIN 0.786% VSS 1.512%; bank 21.20 mW +99.4/+20.9 ps; every project script passes in 56 min; final DEFs equal H3's (closure_1_3)
drc_draws_1_3b,ffe4265,both,drc,,,,,0,,four more DRC draws a level (seeds 41 to 44) on layouts equal to record_1_3b: 0 violations at both levels (drc_draws_1_3)
metal_eco_bank_1_3b,ffe4265,bank,signoff,+99.4,0,+20.9,,0,,metal-only ECO of the closing bank on bench_walk_mask_lost: 5 spares; frozen 0 changes; equiv routing lvs drc timing pass; netlist simulation fails as the case expects (metal_eco_1_3)
metal_eco_top_1_3b,ffe4265,top,signoff,+16.1,0,+11.1,,,,metal-only ECO of the closing top on bench_stale_request: 12 spares; frozen 0 changes; equiv routing lvs and timing pass (metal_eco_1_3)
metal_eco_top_d2,344dc20,top,signoff,,,,,,,metal-only ECO of trial D2 on bench_stale_request: sign-off equiv fails at u_l1_port.req_valid_q; flow setup -22.8 ps (metal_eco_1_3)
handoff_1_3b,fe91ea4,both,handoff,,,,,,,make handoff in the build of record_1_3b: 26 views in 46 s; top from the bank's slow view +27.7 ps against +31.1 at sign-off
pins_1_2_1_3b,fe91ea4,both,frozen,,,,,,,make pins-1-2 on the layouts of record_1_3b against release 1.2 rebuilt from 8a724ca: ports pins pin_order outline 0 changes at both levels
lef_1_2_1_3b,fe91ea4,both,lef,,,,,,,runs/lef_compare.py on release 1.2's LEF views and the hand-off LEF views of record_1_3b: same size and pins at both levels
ci_18bc097,18bc097,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 337 s
release_1_3b,fe91ea4,both,signoff,+31.1,0,+11.1,0,0,5706,make signoff --release on a second clean clone: SIGNOFF PASS lsw_bank 29 checks and lsw_top 30 checks; every project script passes in 38 min; final DEFs equal record_1_3b's byte for byte
record_1_4,1b50f2d,both,signoff,+53.7,0,+12.1,0,0,6010,make signoff --record on a clean clone in 84 min: SIGNOFF PASS at both levels; top 146.03 mW VDD 1.59% VDD_WIN 0.79% VSS 1.57%; bank 21.30 mW +61.3/+20.1 ps; crosstalk stage passes; bank floorplan check fails on utilisation 50.1% (xtalk_1_4)
release_1_4,4a51a19,both,signoff,+53.7,0,+12.1,0,0,6010,make signoff --release on a clean clone in 62 min: SIGNOFF PASS at both levels; final DEFs equal record_1_4's; bank floorplan check fails on utilisation 50.1% (xtalk_1_4)
record_1_5,ccf43b8,both,signoff,+58.6,0,+12.0,0,0,5930,make signoff --record on a clean clone in 54 min: SIGNOFF PASS at both levels; top 145.58 mW VDD 1.55% VDD_WIN 0.79% VSS 1.67%; bank 21.30 mW +61.3/+20.1 ps as release 1.4; every project script passes but the bank floorplan check (utilisation 50.1%); flat +51.9/+12.0 ps; coupled top +12.6/+8.5 ps (release_1_5)
trial_8d87d52_top,8d87d52,top,signoff_slack,+34.6,0,+12.4,,,,sign-off --only slack electrical on the top laid out with the first mend: both pass; the mend was then reworked after its review (release_1_5)
pins_1_3_1_5,18943a4,both,frozen,,,,,,,make pins-1-3 in the build of record_1_5 against release 1.3 built from fe91ea4: ports pins pin_order outline 0 changes at both levels
handoff_1_5,18943a4,both,handoff,,,,,,,make handoff in the build of record_1_5: 26 views in 44 s; top from the bank's slow view +54.3 ps against +58.6 at sign-off
ci_dcaff6f,dcaff6f,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 501 s
release_1_5,18943a4,both,signoff,+58.6,0,+12.0,0,0,5930,make signoff --release on a clean clone in 57 min: SIGNOFF PASS lsw_bank 28 checks and lsw_top 29 checks; every project script passes but the bank floorplan check (utilisation 50.1%); final DEFs equal record_1_5 byte for byte (release_1_5)
drc_draws_1_5,18943a4,top,drc,,,,,0,,sign-off DRC draws seeds 51 to 54 on the build of record_1_5: clean; with the record run draw 242 of 651 top windows (release_1_5)
ci_b848f92,b848f92,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 471 s
bank_place_keep_resize,b848f92,bank,4_place,,,,,,3512,uncommitted trials of global placement without its timing-driven repair passes (-keep_resize_below_overflow 0.2 and 0) at 4 threads: cell area 3512 and 3513 um2 against 3513 in record_1_5; the repair after placement adds the buffers back (release_1_6)
bank_place_ties,1d75a6b,bank,4_place,+53.4,0,,,,3501,one held TIEHI and TIELO a register file in place of one tie a pin (248): 46 ties; utilisation 49.9% (3501+749 of 8516 um2) and floorplan check PASS (release_1_6)
trial_1d75a6b,1d75a6b,both,signoff_slack,+48.4,0,+12.1,,,,layouts of both levels at 8 threads in a worktree build (final DEFs equal record_1_6): sign-off --only slack electrical pass at both levels (bank +62.5/+19.2 ps); crosstalk stage top coupled +0.0/+8.7 ps on l1_req_gnt to holdoff_q (release_1_6)
record_1_6,1d75a6b,both,signoff,+48.4,0,+12.1,0,0,5912,make signoff --record on a clean clone in 48 min: SIGNOFF PASS at both levels and every project script passes (bank utilisation 49.9%); top 145.39 mW VDD 1.51% VDD_WIN 0.79% VSS 1.51%; bank 21.20 mW +62.5/+19.2 ps; flat +35.6/+12.1 ps; coupled top +0.0/+8.7 ps (release_1_6)
pins_1_3_1_6,a8619e4,both,frozen,,,,,,,make pins-1-3 in the build of record_1_6 against release 1.3 built from fe91ea4: ports pins pin_order outline 0 changes at both levels
handoff_1_6,a8619e4,both,handoff,,,,,,,make handoff in the build of record_1_6: 26 views in 56 s; top from the bank's slow view +41.8 ps against +48.4 at sign-off
release_1_6,a8619e4,both,signoff,+48.4,0,+12.1,0,0,5912,make signoff --release on a clean clone in 61 min: SIGNOFF PASS lsw_bank 28 checks and lsw_top 29 checks; every project script passes (bank utilisation 49.9%); final DEFs equal record_1_6 byte for byte (release_1_6)
drc_draws_1_6_bank,a8619e4,bank,drc,,,,,0,,sign-off DRC draws seeds 61 to 64 on the bank of record_1_6: clean; with the record run draw 77 of 98 bank windows (release_1_6)
ci_a0f64d4,a0f64d4,both,ci,,,,,,,CI on a clean clone with an empty HOME: 11 of 12 steps passed in 786 s; ci-floorplan failed halo items of all three register files on the bank's global placement (their tie cells on the pin edges; detailed placement moves them out); the check now judges the legalized placement (release_1_6)
drc_draws_1_6_top,a8619e4,top,drc,,,,,0,,sign-off DRC draws seeds 61 to 64 on the top of record_1_6: clean; with the record run draw 253 of 651 top windows (release_1_6)
ci_0a1b509,0a1b509,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 760 s (floorplan check on the bank's legalized placement) (release_1_6)
metal_eco_bank_1_6,bfaaca8,bank,metal_eco,+61.7,0,+19.2,,0,3735,make metal-eco-bank with bench_walk_mask_lost.patch on the bank of record_1_6: 5 spares; frozen equiv routing lvs drc slack electrical pass; bench and the checks that run it fail as the fault case must; metal-eco-sim-bank fails with the expected message (release_1_6)
metal_eco_top_1_6,2a37856,top,metal_eco,+22.7,0,+12.1,,0,,make metal-eco-top with bench_stale_request.patch on the top of record_1_6: 8 reuses proved and 10 spares; sign-off frozen equiv routing lvs drc slack and the timing group pass; electrical fails slew 0.3217 ns against 0.32 at spare_c09r05_ao21_0/A1 and spare_c09r05_dff_0/D; metal-eco-sim-top fails with the expected message (release_1_6)
ci_f703d7d,f703d7d,both,ci,,,,,,,CI on a clean clone with an empty HOME: 12 of 12 steps passed in 427 s
