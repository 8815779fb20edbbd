# ============================================================================
# lsw_top.sdc : timing constraints of the request window top level
# ============================================================================

# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE, and the
# flow reads the file without it, as func with the scan controls left free.
set flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode [expr {$flow ? "func" : $::env(SIGNOFF_MODE)}]
if {$mode ni {func win_off shift}} {
  error "lsw_top.sdc: no mode '$mode' at this level"
}

# ============================================================================
# Clocks
# ============================================================================

set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Modes
# ============================================================================

# The flow leaves scan_en and scan_mode free, so that shift paths get their
# hold repaired along with the functional ones.
if {!$flow} {
  set scan [expr {$mode eq "shift"}]
  set_case_analysis $scan [get_ports scan_en]
  set_case_analysis $scan [get_ports scan_mode]

  # Scan test runs with VDD_WIN up, so power-good is high in shift and the
  # raw clamp path is still. Its bound would otherwise meet the shift
  # budget of the bank chains' scan_out ports.
  if {$scan} {
    set_case_analysis 1 [get_ports win_pgood]
  }
}

# With the window off the clamp register holds 1 and every bank output is
# clamped. The register is found by name on the flat netlist, where it is
# the only register with clamp in its name, and its output is held at the
# value that it stores (0 on the inverting QN pin of the kit's flops).
if {$mode eq "win_off"} {
  set clamp_outputs {}
  foreach cell [all_registers -cells] {
    if {[string match *clamp* [get_full_name $cell]]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend clamp_outputs $pin
      }
    }
  }
  if {[llength $clamp_outputs] != 1} {
    error "lsw_top.sdc: expected one clamp register output, found [llength $clamp_outputs]"
  }
  set clamp_output [lindex $clamp_outputs 0]
  set clamp_value [expr {[string match *QN [get_full_name $clamp_output]] ? 0 : 1}]
  set_case_analysis $clamp_value $clamp_output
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
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc budget {direction reference delay ports} {
  set_${direction}_delay {*}$reference -min 0      $ports
  set_${direction}_delay {*}$reference -max $delay $ports
}

# In shift every port takes 40% of its clock's period. The core reset and
# the scan ports have no budget of their own and take the same share in
# every mode.
set share 0.4
if {$mode eq "shift"} {
  set ingress  [expr {$share * $core_period}]
  set request  [expr {$share * $core_period}]
  set return   [expr {$share * $core_period}]
  set egress   [expr {$share * $core_period}]
} else {
  set ingress  450
  set request  650
  set return   500
  set egress   400
}
set control     [expr {$share * $core_period}]
set ring_budget [expr {$share * $ring_period}]

# Core reset
budget input  $core $control [get_ports rst_n]

# Quad ingress, west
budget input  $core $ingress [get_ports {in_valid in_wave* in_addr* in_offset* in_payload*}]
budget output $core $ingress [get_ports in_ready]

# L1 request, east
budget output $core $request [get_ports {l1_req_valid l1_req_gather l1_req_addr* l1_req_offset* l1_req_tag*}]
budget input  $core $request [get_ports l1_req_gnt]

# L1 return, east
budget input  $core $return  [get_ports {l1_rsp_valid l1_rsp_tag* l1_rsp_data*}]

# Filter egress, south
budget output $core $egress  [get_ports {out_valid out_wave* out_texel* out_payload*}]
budget input  $core $egress  [get_ports out_ready]

# Configuration ring, north
budget input  $ring $ring_budget [get_ports {ring_rst_n ring_in_*}]
budget output $ring $ring_budget [get_ports ring_out_*]

# Scan. The ports switch only in shift. In the functional modes they hold
# still, and keep a short delay so that the chain ends stay constrained
# without taking a share of the 1 ns period that their long wires through
# the clamps cannot give.
set scan_budget [expr {$mode eq "shift" ? $control : 100}]
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[23\]"} { lappend core_scan_in $port }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[23\]"} { lappend core_scan_out $port }
}
budget input  $core $scan_budget [concat [get_ports {scan_en scan_mode}] $core_scan_in]
budget output $core $scan_budget $core_scan_out

# Chain 23 holds the ring_clk registers, so its ports are timed on that
# clock, at 40% of its period in every mode.
budget input  $ring $ring_budget [get_ports {scan_in[23]}]
budget output $ring $ring_budget [get_ports {scan_out[23]}]

# The flow times func and shift in one pass, with scan_en and scan_mode
# free. Those two are constant in the functional modes, where sign-off
# holds them by case analysis, so in the flow their paths get the shift
# period for setup, counted in clk cycles, and hold stays at the launch
# edge. The chain ends get no such allowance: a chain's last register
# switches in the functional modes too, and sign-off times its scan_out
# port there against the 100 ps budget above.
if {$flow} {
  set_multicycle_path -setup -start 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold  -start 9  -from [get_ports {scan_en scan_mode}]
}

# ============================================================================
# Window power, north
# ============================================================================

# win_pgood and win_rail_on are asynchronous and enter through synchronizers.
# The raw win_pgood also closes the clamps at once, so its paths through the
# clamp gates into the registers that capture bank outputs are bounded here
# as well. The bound is one clk period, and hold is meaningless on them. The
# zero input delay only gives the ports a clock, and the bound replaces it.
# It names no reference pin, whose clock latency the bound would count.
set window_inputs [get_ports {win_pgood win_rail_on}]
set_input_delay -clock clk 0 $window_inputs
set_max_delay 1000 -ignore_clock_latency -from $window_inputs
set_false_path -hold -from $window_inputs

# win_off_ok is read by the regulator without a clock, so it gets the same
# bound and no hold check.
set_output_delay -clock clk 0 [get_ports win_off_ok]
set_max_delay 1000 -ignore_clock_latency -to [get_ports win_off_ok]
set_false_path -hold -to [get_ports win_off_ok]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The first stage of every synchronizer, on each side
set core_first_stages {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[string match *stage1*/D [get_full_name $pin]]} { lappend core_first_stages $pin }
}
set ring_first_stages {}
foreach pin [all_registers -clock ring_clk -data_pins] {
  if {[string match *stage1*/D [get_full_name $pin]]} { lappend ring_first_stages $pin }
}

# The register that holds the CTRL value for the clk side
set ctrl_hold {}
foreach cell [all_registers -cells -clock ring_clk] {
  if {[string match *u_ring?hold_q* [get_full_name $cell]]} {
    lappend ctrl_hold $cell
  }
}

# A rename in the RTL must stop the run rather than drop a bound
if {![llength $core_first_stages] || ![llength $ring_first_stages] || [llength $ctrl_hold] != 1} {
  error "lsw_top.sdc: synchronizer stages or the CTRL hold register not found"
}

# The CTRL request enters clk through a synchronizer. The bound keeps
# its wire short, and hold between the two clocks has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages

# The held CTRL value is sampled in clk without a synchronizer, once the
# synchronized request shows that it is stable. It gets the same bound, so
# that it settles before the request can arrive.
set_max_delay 1000 -ignore_clock_latency -from $ctrl_hold -to [get_clocks clk]
set_false_path -hold -from $ctrl_hold -to [get_clocks clk]

# The CTRL acknowledge, the reload request and the STATUS bits enter ring_clk
# through synchronizers, bounded in the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_first_stages
set_false_path -hold -from [get_clocks clk] -to $ring_first_stages
