# =============================================================================
# pdn.tcl : bank power grid, M1 rails to M6 straps
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# Close M5 straps over the register files, whose VDD and VSS come as M4
# rails across their width. With the core straps alone a rail met its
# net's strap only once or twice, and the drop there reached twice the limit.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 {*}[dict_options $macro_m5_strap]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

report_area 2_pdn
save_stage 2_pdn
