name,figure,value
lsw_bank,bench_hotbank_line_reads_per_cycle,0.5
lsw_bank,bench_hotbank_open_to_request_cycles,10
lsw_bank,bench_line_reads_per_cycle,1
lsw_bank,bench_open_to_request_cycles,10
lsw_bank,bench_steady_end_ns,3415
lsw_bank,bench_steady_start_ns,1415
lsw_bank,bench_texels_per_cycle,4
lsw_bank,cell_area_um2,3735.03
lsw_bank,core_area_um2,8515.65
lsw_bank,die_area_um2,8947.92
lsw_bank,excepted_endpoints,0
lsw_bank,exceptions,1
lsw_bank,hold_slack_ns,0.019174
lsw_bank,period_ns,1
lsw_bank,power_mw,21.2039
lsw_bank,setup_slack_ns,0.062459
lsw_bank,synth_cells,18823
lsw_bank,timed_endpoints,21438
lsw_bank,wire_length_um,133980
lsw_bank_eco,bench_hotbank_line_reads_per_cycle,0.5
lsw_bank_eco,bench_hotbank_open_to_request_cycles,10
lsw_bank_eco,bench_line_reads_per_cycle,1
lsw_bank_eco,bench_open_to_request_cycles,10
lsw_bank_eco,bench_steady_end_ns,3415
lsw_bank_eco,bench_steady_start_ns,1415
lsw_bank_eco,bench_texels_per_cycle,4
lsw_bank_eco,cell_area_um2,3820.91
lsw_bank_eco,core_area_um2,8515.65
lsw_bank_eco,die_area_um2,8947.92
lsw_bank_eco,excepted_endpoints,0
lsw_bank_eco,exceptions,1
lsw_bank_eco,hold_slack_ns,0.019355
lsw_bank_eco,period_ns,1
lsw_bank_eco,power_mw,33.1007
lsw_bank_eco,setup_slack_ns,0.103912
lsw_bank_eco,synth_cells,18758
lsw_bank_eco,timed_endpoints,21426
lsw_bank_eco,wire_length_um,138685
lsw_top,bench_hotbank_line_reads_per_cycle,0.5
lsw_top,bench_hotbank_open_to_request_cycles,10
lsw_top,bench_line_reads_per_cycle,1
lsw_top,bench_open_to_request_cycles,10
lsw_top,bench_steady_end_ns,3415
lsw_top,bench_steady_start_ns,1415
lsw_top,bench_texels_per_cycle,4
lsw_top,cell_area_um2,5911.68
lsw_top,core_area_um2,59718.2
lsw_top,die_area_um2,60800.6
lsw_top,excepted_endpoints,1996
lsw_top,exceptions,14
lsw_top,hold_slack_ns,0.012108
lsw_top,max_delays_ns,1
lsw_top,period_ns,1
lsw_top,power_mw,145.39
lsw_top,setup_slack_ns,0.04844
lsw_top,synth_cells,25106
lsw_top,timed_endpoints,58877
lsw_top,wire_length_um,786470
lsw_top_eco,bench_hotbank_line_reads_per_cycle,0.5
lsw_top_eco,bench_hotbank_open_to_request_cycles,10
lsw_top_eco,bench_line_reads_per_cycle,1
lsw_top_eco,bench_open_to_request_cycles,10
lsw_top_eco,bench_steady_end_ns,3415
lsw_top_eco,bench_steady_start_ns,1415
lsw_top_eco,bench_texels_per_cycle,4
lsw_top_eco,cell_area_um2,7266.91
lsw_top_eco,core_area_um2,59718.2
lsw_top_eco,die_area_um2,60800.6
lsw_top_eco,excepted_endpoints,2002
lsw_top_eco,exceptions,14
lsw_top_eco,hold_slack_ns,0.010201
lsw_top_eco,max_delays_ns,1
lsw_top_eco,period_ns,1
lsw_top_eco,power_mw,196.601
lsw_top_eco,setup_slack_ns,0.023117
lsw_top_eco,synth_cells,25183
lsw_top_eco,timed_endpoints,58854
lsw_top_eco,wire_length_um,822408
