# ============================================================================
# lsw_top.toml : sign-off configuration of the top level, release 1.0
# ============================================================================

include  = ["signoff/lsw_top.limits.toml", "signoff/lsw_top.common.toml"]
design   = "designs/lsw_top.json"
patience = 3

[files]
synth = "build/top/synth/synth.v"
def   = "build/top/final/lsw_top.def"
gds   = "build/top/final/lsw_top.gds"

# ---------------------------------------------------------------- bank
[[macro]]
name = "lsw_bank"
lef  = "build/bank/layout/views/lsw_bank.lef"
gds  = "build/bank/final/lsw_bank.gds"
lib  = { slow = "build/bank/layout/views/lsw_bank_slow.lib", typical = "build/bank/layout/views/lsw_bank_typical.lib", fast = "build/bank/layout/views/lsw_bank_fast.lib" }

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lsw_top.sdc"]

[[mode]]
name = "win_off"
sdc  = ["constraints/lsw_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsw_top.sdc"]

# ---------------------------------------------------------------- CTRL value
[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_q"]
reason = "the CTRL value is held from the request toggle until the acknowledge returns, and clk takes it only when the synchronized request differs from the acknowledge"
