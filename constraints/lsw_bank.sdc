# ============================================================================
# lsw_bank.sdc : timing constraints of the window bank
# ============================================================================

# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE, and the
# flow reads the file without it, as func with the scan controls left free.
set flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode [expr {$flow ? "func" : $::env(SIGNOFF_MODE)}]
if {$mode ni {func shift}} {
  error "lsw_bank.sdc: no mode '$mode' at this level"
}

# ============================================================================
# Clock
# ============================================================================

set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Modes
# ============================================================================

# The flow leaves scan_en free, so that shift paths get their hold repaired
# along with the functional ones.
if {!$flow} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# Timing views are written without drivers, because the model would count
# the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
# Liberty limits no port, so the outputs get a slew limit of their own
set_max_transition 100 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every bank port is registered on both sides. The top's share of a crossing
# is at most 270 ps, from its register, the wire to the farthest bank pin,
# the clamp gate and two repeaters. A budget of 600 ps outside the bank
# covers that with 330 ps to spare, and leaves the bank 400 ps less the
# uncertainty to reach or leave its port registers.
set budget 600

# Reset, from a top register
set_input_delay  {*}$outside -min 0       [get_ports rst_n]
set_input_delay  {*}$outside -max $budget [get_ports rst_n]

# Insert port
set_input_delay  {*}$outside -min 0       [get_ports {ins_valid ins_line* ins_tag* ins_mask* ins_offset*}]
set_input_delay  {*}$outside -max $budget [get_ports {ins_valid ins_line* ins_tag* ins_mask* ins_offset*}]
set_output_delay {*}$outside -min 0       [get_ports ins_credit]
set_output_delay {*}$outside -max $budget [get_ports ins_credit]

# Issue port
set_output_delay {*}$outside -min 0       [get_ports {iss_valid iss_line* iss_slot* iss_count*}]
set_output_delay {*}$outside -max $budget [get_ports {iss_valid iss_line* iss_slot* iss_count*}]
set_input_delay  {*}$outside -min 0       [get_ports iss_credit]
set_input_delay  {*}$outside -max $budget [get_ports iss_credit]

# Line return
set_input_delay  {*}$outside -min 0       [get_ports {line_valid line_slot* line_data*}]
set_input_delay  {*}$outside -max $budget [get_ports {line_valid line_slot* line_data*}]

# Extracted texels
set_output_delay {*}$outside -min 0       [get_ports {tex_valid tex_tag* tex_mask* tex_data*}]
set_output_delay {*}$outside -max $budget [get_ports {tex_valid tex_tag* tex_mask* tex_data*}]

# Scan, 40% of the period. The scan ports are timed in func too, so that
# the chain ends are never left unconstrained and the flow repairs their hold.
set scan_budget [expr {0.4 * $period}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]

# The flow times func and shift in one pass, with scan_en free. The scan
# ports switch only in shift, so there their paths get the shift period for
# setup, counted in clk cycles, and hold stays at the launch edge.
if {$flow} {
  set_multicycle_path -setup -start 10 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -hold  -start 9  -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup -end 10   -to   [get_ports scan_out*]
  set_multicycle_path -hold  -end 9    -to   [get_ports scan_out*]
}
