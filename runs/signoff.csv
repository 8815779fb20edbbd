name,figure,value
lsw_bank,bench_hotbank_line_reads_per_cycle,0.5
lsw_bank,bench_hotbank_open_to_request_cycles,10
lsw_bank,bench_line_reads_per_cycle,1
lsw_bank,bench_open_to_request_cycles,10
lsw_bank,bench_steady_end_ns,3415
lsw_bank,bench_steady_start_ns,1415
lsw_bank,bench_texels_per_cycle,4
lsw_bank,cell_area_um2,3849.85
lsw_bank,core_area_um2,8515.65
lsw_bank,die_area_um2,8947.92
lsw_bank,excepted_endpoints,0
lsw_bank,exceptions,1
lsw_bank,hold_slack_ns,0.019478
lsw_bank,period_ns,1
lsw_bank,power_mw,33.2121
lsw_bank,setup_slack_ns,0.082391
lsw_bank,synth_cells,18602
lsw_bank,timed_endpoints,21486
lsw_bank,wire_length_um,140113
lsw_top,bench_hotbank_line_reads_per_cycle,0.5
lsw_top,bench_hotbank_open_to_request_cycles,10
lsw_top,bench_line_reads_per_cycle,1
lsw_top,bench_open_to_request_cycles,10
lsw_top,bench_steady_end_ns,3415
lsw_top,bench_steady_start_ns,1415
lsw_top,bench_texels_per_cycle,4
lsw_top,cell_area_um2,7223.47
lsw_top,core_area_um2,59718.2
lsw_top,die_area_um2,60800.6
lsw_top,excepted_endpoints,1996
lsw_top,exceptions,14
lsw_top,hold_slack_ns,0.010458
lsw_top,max_delays_ns,1
lsw_top,period_ns,1
lsw_top,setup_slack_ns,0.005966
lsw_top,synth_cells,25099
lsw_top,timed_endpoints,58864
lsw_top,wire_length_um,801099
