# ============================================================================
# lsw_top_pins_1_1.toml : request window top level against release 1.1's pins
# ============================================================================

include = "signoff/lsw_top.toml"
name    = "lsw_top_pins_1_1"

[vars]
release_1_1 = "build/release_1_1"

# ---------------------------------------------------------------- outline and pins
# Release 1.2 keeps the outline, ports and pins of release 1.1, so that
# chip integration keeps its floorplan. The start is release 1.1's final
# layout, rebuilt from its own commit by make pins-1-1.
[frozen]
start  = "$release_1_1/build/top/eco/lsw_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 changes the logic and layout inside the outline and pins of release 1.1"
