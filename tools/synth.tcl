# ============================================================================
# synth.tcl : gatesyn script for one level of the design
# ============================================================================

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set arg($key) $value
}
foreach key {parameters blackboxes libs cells} {
  if {![info exists arg($key)]} { set arg($key) {} }
}
if {![info exists arg(threads)]} { set arg(threads) 4 }
foreach key {top out sdc files} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is required" }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set out $arg(out)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in three Vt flavours. The first file sets the units (ps, fF).
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz \
                     INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $cell_libs

# Macros last
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib \
                     $platform/lib/NLDM/fakeregfile_128x64.lib]
read_liberty [concat $macro_libs $arg(libs)]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeregfile_64x64.lef \
               $platform/lef/fakeregfile_128x64.lef]
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Only flip-flops with a scan twin (DFFHQNx1..x3 to SDFHx1..x3) may be used,
# so that every register can be swapped for a scan flop after the floorplan.
# DFFHQx4 has Q where SDFHx4 has QN, and the falling-edge, set/reset and
# latch cells have no twin at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
              SDF* ICG*}

# The clock gate that the RTL wrapper instantiates is also the one inferred
unset_dont_use ICGx1_ASAP7_75t_R

# A list of cells maps the design onto those alone, as the spare cells of a
# metal-only ECO
if {$arg(cells) ne ""} {
  set_dont_use *
  unset_dont_use $arg(cells)
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $arg(threads)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names, count and polarity, so that sign-off can pair
# them with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of fewer than 16 bits keep their multiplexers. Left to cost, the
# bank got over a thousand gates of four flops each, and layout may leave
# such small branches without a tree, which sign-off refuses.
if {$arg(cells) eq ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options [list -top $arg(top)]
foreach parameter $arg(parameters) { lappend options -parameter $parameter }
foreach box $arg(blackboxes) { lappend options -blackbox $box }
read_rtl {*}$options $arg(files)

# The constraints source sign-off's SDC procedures for their port budgets
read_sdc -read_dir /opt/signoff $arg(sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out/stages $out/hints
synthesize -stages $out/stages

write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt

set cells 0
set buffers 0
set inverters 0
set flops 0
set gates 0
set macros 0
set boxes 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {$area eq ""} {
    incr boxes
    continue
  }
  incr cells
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[get_property $cell is_inverter]} { incr inverters }
  switch -glob [get_property $cell ref_name] {
    DFF* { incr flops }
    ICG* { incr gates }
  }
}

# The estimate counts the buffers that layout will put on wide nets, which
# the plain timing report leaves out.
set slack [worst_slack -max]
set estimate none
set stream [open $out/estimate.txt]
foreach {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $stream]] {
  if {$estimate eq "none" || $value < $estimate} { set estimate $value }
}
close $stream

set summary [open $out/summary.txt w]
puts $summary [format "%-28s %s" design $arg(top)]
puts $summary [format "%-28s %s" parameters [expr {$arg(parameters) eq "" ? "default" : $arg(parameters)}]]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %d" cells_without_buffers [expr {$cells - $buffers}]]
puts $summary [format "%-28s %d" buffers $buffers]
puts $summary [format "%-28s %d" inverters $inverters]
puts $summary [format "%-28s %d" flip_flops $flops]
puts $summary [format "%-28s %d" clock_gates $gates]
puts $summary [format "%-28s %d" macros $macros]
puts $summary [format "%-28s %d" black_boxes $boxes]
puts $summary [format "%-28s %.2f" cell_area_um2 $cell_area]
puts $summary [format "%-28s %.2f" macro_area_um2 $macro_area]
puts $summary [format "%-28s %s" worst_slack_estimate_ps $estimate]
puts $summary [format "%-28s %.1f" worst_slack_unbuffered_ps $slack]
close $summary
