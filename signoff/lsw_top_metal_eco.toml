# ============================================================================
# lsw_top_metal_eco.toml : top level after a metal-only ECO on spares
# ============================================================================

include = ["signoff/lsw_top.limits.toml", "signoff/lsw_top.common.toml"]
name    = "lsw_top_metal_eco"
design  = "build/metal_eco/top/lsw_top.json"

[files]
synth = "build/metal_eco/top/synth/synth.v"
def   = "build/metal_eco/top/lsw_top.def"
gds   = "build/metal_eco/top/lsw_top.gds"

# ---------------------------------------------------------------- metal-only change
# make metal-eco-top rewires spare cells of the release's routed
# top for a changed RTL and routes only the touched nets, so that
# every cell, fill and tap keeps its master and place.
[frozen]
start  = "build/top/final/lsw_top.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO changes wires and vias alone, on spare cells placed by the release"
