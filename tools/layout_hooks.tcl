# =============================================================================
# layout_hooks.tcl : layout tool settings beyond OpenROAD's commands
# =============================================================================

# Top, after each read of the constraints
# The repair after global routing buffered about 14,500 nets into and over
# the banks to sharpen their edges against crosstalk (RSZ-9972), which no
# limit of the specification asks for. The buffers drew 12.4 mW.
# Timing-driven placement and repair may also take out the buffer of a
# port, which sign-off requires (one run lost that of win_pgood).
proc layout_hook_top_constraints {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}
