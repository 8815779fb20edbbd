# ============================================================================
# lsw_top_pins_1_2.toml : request window top level against release 1.2's pins
# ============================================================================

include = "signoff/lsw_top.toml"
name    = "lsw_top_pins_1_2"

[vars]
release_1_2 = "build/release_1_2/build"

# ---------------------------------------------------------------- outline and pins
# Work after release 1.2 keeps its outline, ports and pins, so that chip
# integration keeps its floorplan. The start is release 1.2's final layout,
# rebuilt from its own commit by make pins-1-2.
[frozen]
start  = "$release_1_2/top/final/lsw_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "spare cell groups change the layout inside the outline and pins of release 1.2"
