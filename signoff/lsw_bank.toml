# ============================================================================
# lsw_bank.toml : sign-off configuration of the window bank
# ============================================================================

include = ["signoff/lsw_bank.limits.toml", "signoff/lsw_bank.common.toml"]
design  = "designs/lsw_bank.json"

[files]
synth = "build/bank/synth/synth.v"
def   = "build/bank/final/lsw_bank.def"
gds   = "build/bank/final/lsw_bank.gds"
