# =============================================================================
# layout_hooks.tcl : layout tool settings beyond OpenROAD's commands
# =============================================================================

# Top, after each read of the constraints
# The repair after global routing buffered about 14,500 nets into and over
# the banks to sharpen their edges against crosstalk (RSZ-9972), which no
# limit of the specification asks for. The buffers drew 12.4 mW.
proc layout_hook_top_constraints {} {
  set_signoff_parts -noise_cures 0
}
