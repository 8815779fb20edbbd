# ============================================================================
# lsw_top_eco.toml : sign-off configuration of the top level, release 1.1
# ============================================================================

include  = ["signoff/lsw_top.limits.toml", "signoff/lsw_top.common.toml"]
design   = "build/eco/lsw_top.json"
patience = 3

[files]
synth = "build/top/eco/synth/synth.v"
def   = "build/top/eco/lsw_top.def"
gds   = "build/top/eco/lsw_top.gds"

# ---------------------------------------------------------------- bank
[[macro]]
name   = "lsw_bank"
lef    = "build/bank/eco/views/lsw_bank.lef"
gds    = "build/bank/eco/lsw_bank.gds"
lib    = { slow = "build/bank/eco/views/lsw_bank_slow.lib", typical = "build/bank/eco/views/lsw_bank_typical.lib", fast = "build/bank/eco/views/lsw_bank_fast.lib" }
report = "build/signoff/lsw_bank_eco/report.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["build/eco/constraints/lsw_top.sdc"]

[[mode]]
name = "win_off"
sdc  = ["build/eco/constraints/lsw_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/constraints/lsw_top.sdc"]

# ---------------------------------------------------------------- CTRL value
[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_q", "u_ring.hold_reload_q"]
reason = "the CTRL value and its reload mark are held from the request toggle until the acknowledge returns, and clk takes them only when the synchronized request differs from the acknowledge"

# ---------------------------------------------------------------- ECO
# The functional ECO keeps the routed top of release 1.0 and changes only
# the CTRL handshake's reload logic. The banks inside its GDS take their
# own ECO.
[frozen]
start  = "build/top/final/lsw_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 rebuilds the reload logic of the CTRL handshake on the routed top of release 1.0"

[[goal]]
figure = "cells_moved"
max    = 0
