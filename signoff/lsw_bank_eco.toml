# ============================================================================
# lsw_bank_eco.toml : sign-off configuration of the window bank, release 1.1
# ============================================================================

include = ["signoff/lsw_bank.limits.toml", "signoff/lsw_bank.common.toml"]
design  = "build/eco/lsw_bank.json"

[files]
synth = "build/bank/eco/synth/synth.v"
def   = "build/bank/eco/lsw_bank.def"
gds   = "build/bank/eco/lsw_bank.gds"

# ---------------------------------------------------------------- ECO
# The functional ECO keeps the routed bank of release 1.0 and changes
# only the logic of the set words' slot field.
[frozen]
start  = "build/bank/final/lsw_bank.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 writes the set words' slot field as zero on the routed bank of release 1.0"

[[goal]]
figure = "cells_moved"
max    = 0
