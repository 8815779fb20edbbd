# ============================================================================
# lsw_bank_metal_eco.toml : window bank after a metal-only ECO on spares
# ============================================================================

include = ["signoff/lsw_bank.limits.toml", "signoff/lsw_bank.common.toml"]
name    = "lsw_bank_metal_eco"
design  = "build/metal_eco/bank/lsw_bank.json"

[files]
synth = "build/metal_eco/bank/synth/synth.v"
def   = "build/metal_eco/bank/lsw_bank.def"
gds   = "build/metal_eco/bank/lsw_bank.gds"

# ---------------------------------------------------------------- metal-only change
# make metal-eco-bank rewires spare cells of the release's routed
# bank for a changed RTL and routes only the touched nets, so that
# every cell, fill and tap keeps its master and place.
[frozen]
start  = "build/bank/final/lsw_bank.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO changes wires and vias alone, on spare cells placed by the release"
