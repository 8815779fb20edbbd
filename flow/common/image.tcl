# =============================================================================
# image.tcl : picture of a layout from its DEF
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform_dir/lef/fakeregfile_*.lef] $::env(IMAGE_EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Placed pictures show cell outlines, macros, blockages and pins, with the
# routing and the grid hidden. Routed pictures add the signal wires. The
# controls take effect only in a session started with the GUI.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible true
  }
} else {
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M5" visible true
}

# Cells named by a pattern stand out in a highlight colour
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  select -type Inst -name $::env(IMAGE_MARK) -highlight 3
}

# Without an area the offscreen view has no size, and nothing is written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
