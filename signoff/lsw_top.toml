# ============================================================================
# lsw_top.toml : sign-off configuration of the request window top level
# ============================================================================

include = "signoff/lsw_top.limits.toml"
design  = "designs/lsw_top.json"
patience = 3

[files]
synth = "build/top/synth/synth.v"
def   = "build/top/final/lsw_top.def"
gds   = "build/top/final/lsw_top.gds"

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

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lsw_bank"
lef  = "build/bank/layout/views/lsw_bank.lef"
gds  = "build/bank/final/lsw_bank.gds"
lib  = { slow = "build/bank/layout/views/lsw_bank_slow.lib", typical = "build/bank/layout/views/lsw_bank_typical.lib", fast = "build/bank/layout/views/lsw_bank_fast.lib" }

# ---------------------------------------------------------------- port budgets
# rst_n is taken by a register next to its pin.
[[timing.port]]
name     = "rst_n"
modes    = ["func", "win_off"]
input_ns = [0.0, 0.4]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

# The scan ports hold still in the functional modes and keep a short
# delay there, so that the chain ends stay constrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "win_off"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- crossings
# The raw power-good closes the clamps on every bank output at once, so
# it reaches the registers that capture bank outputs. A word captured as
# the clamps close is held two stages and discarded, and the staging
# FIFOs and insert credits are flushed, once the synchronized power-good
# falls (specification, sections 2.4 and 2.7).
[[crossing]]
scheme = "other"
from   = ["win_pgood"]
to     = ["u_gather.stage_valid_q", "u_gather.stage_word_q", "u_l1_port.stage_*", "u_xbar.credit_return_q"]
reason = "raw power-good clamp into the bank-output capture registers, whose words are discarded when the synchronized power-good falls"

[[crossing]]
scheme = "synchroniser"
from   = ["win_pgood", "win_rail_on"]
reason = "window power inputs from the board regulator, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_ctl.rail_lost_q", "u_power_ctl.win_off_ok", "u_power_ctl.window_q", "u_power_ctl.busy_q", "u_ring.acknowledge_q", "u_ring.reload_pending_q", "u_ring.request_q"]
reason = "STATUS bits and the CTRL handshake toggles, each one register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_q"]
reason = "the CTRL value is held from the request toggle until the acknowledge returns, and clk takes it only when the synchronized request differs from the acknowledge"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------- power
# Feed points at the bumps, written by flow/top/bump_sources.py
# from the bump pins of build/top/final/lsw_top.def, 6 points a pad.
[power.sources]
VDD = [
  ["M9", 145.744, 13.493],
  ["M9", 145.744, 15.060],
  ["M9", 145.744, 16.627],
  ["M9", 145.744, 24.793],
  ["M9", 145.744, 26.360],
  ["M9", 145.744, 27.927],
  ["M9", 65.744, 93.493],
  ["M9", 65.744, 95.060],
  ["M9", 65.744, 96.627],
  ["M9", 65.744, 104.793],
  ["M9", 65.744, 106.360],
  ["M9", 65.744, 107.927],
  ["M9", 145.744, 93.493],
  ["M9", 145.744, 95.060],
  ["M9", 145.744, 96.627],
  ["M9", 145.744, 104.793],
  ["M9", 145.744, 106.360],
  ["M9", 145.744, 107.927],
  ["M9", 225.744, 93.493],
  ["M9", 225.744, 95.060],
  ["M9", 225.744, 96.627],
  ["M9", 225.744, 104.793],
  ["M9", 225.744, 106.360],
  ["M9", 225.744, 107.927],
  ["M9", 145.744, 173.493],
  ["M9", 145.744, 175.060],
  ["M9", 145.744, 176.627],
  ["M9", 145.744, 184.793],
  ["M9", 145.744, 186.360],
  ["M9", 145.744, 187.927],
]
VDD_WIN = [
  ["M9", 65.744, 13.493],
  ["M9", 65.744, 15.060],
  ["M9", 65.744, 16.627],
  ["M9", 65.744, 24.793],
  ["M9", 65.744, 26.360],
  ["M9", 65.744, 27.927],
  ["M9", 225.744, 13.493],
  ["M9", 225.744, 15.060],
  ["M9", 225.744, 16.627],
  ["M9", 225.744, 24.793],
  ["M9", 225.744, 26.360],
  ["M9", 225.744, 27.927],
  ["M9", 25.744, 53.493],
  ["M9", 25.744, 55.060],
  ["M9", 25.744, 56.627],
  ["M9", 25.744, 64.592],
  ["M9", 25.744, 65.755],
  ["M9", 25.744, 66.918],
  ["M9", 105.744, 53.493],
  ["M9", 105.744, 55.060],
  ["M9", 105.744, 56.627],
  ["M9", 105.744, 64.592],
  ["M9", 105.744, 65.755],
  ["M9", 105.744, 66.918],
  ["M9", 185.744, 53.493],
  ["M9", 185.744, 55.060],
  ["M9", 185.744, 56.627],
  ["M9", 185.744, 64.592],
  ["M9", 185.744, 65.755],
  ["M9", 185.744, 66.918],
  ["M9", 265.744, 53.493],
  ["M9", 265.744, 55.060],
  ["M9", 265.744, 56.627],
  ["M9", 265.744, 64.592],
  ["M9", 265.744, 65.755],
  ["M9", 265.744, 66.918],
  ["M9", 25.744, 134.502],
  ["M9", 25.744, 135.665],
  ["M9", 25.744, 136.828],
  ["M9", 25.744, 144.793],
  ["M9", 25.744, 146.360],
  ["M9", 25.744, 147.927],
  ["M9", 105.744, 134.502],
  ["M9", 105.744, 135.665],
  ["M9", 105.744, 136.828],
  ["M9", 105.744, 144.793],
  ["M9", 105.744, 146.360],
  ["M9", 105.744, 147.927],
  ["M9", 185.744, 134.502],
  ["M9", 185.744, 135.665],
  ["M9", 185.744, 136.828],
  ["M9", 185.744, 144.793],
  ["M9", 185.744, 146.360],
  ["M9", 185.744, 147.927],
  ["M9", 265.744, 134.502],
  ["M9", 265.744, 135.665],
  ["M9", 265.744, 136.828],
  ["M9", 265.744, 144.793],
  ["M9", 265.744, 146.360],
  ["M9", 265.744, 147.927],
  ["M9", 65.744, 173.493],
  ["M9", 65.744, 175.060],
  ["M9", 65.744, 176.627],
  ["M9", 65.744, 184.793],
  ["M9", 65.744, 186.360],
  ["M9", 65.744, 187.927],
  ["M9", 225.744, 173.493],
  ["M9", 225.744, 175.060],
  ["M9", 225.744, 176.627],
  ["M9", 225.744, 184.793],
  ["M9", 225.744, 186.360],
  ["M9", 225.744, 187.927],
]
VSS = [
  ["M9", 29.744, 13.493],
  ["M9", 29.744, 15.060],
  ["M9", 29.744, 16.627],
  ["M9", 29.744, 24.793],
  ["M9", 29.744, 26.360],
  ["M9", 29.744, 27.927],
  ["M9", 109.744, 13.493],
  ["M9", 109.744, 15.060],
  ["M9", 109.744, 16.627],
  ["M9", 109.744, 24.793],
  ["M9", 109.744, 26.360],
  ["M9", 109.744, 27.927],
  ["M9", 189.744, 13.493],
  ["M9", 189.744, 15.060],
  ["M9", 189.744, 16.627],
  ["M9", 189.744, 24.793],
  ["M9", 189.744, 26.360],
  ["M9", 189.744, 27.927],
  ["M9", 269.744, 13.493],
  ["M9", 269.744, 15.060],
  ["M9", 269.744, 16.627],
  ["M9", 269.744, 24.793],
  ["M9", 269.744, 26.360],
  ["M9", 269.744, 27.927],
  ["M9", 69.744, 53.493],
  ["M9", 69.744, 55.060],
  ["M9", 69.744, 56.627],
  ["M9", 69.744, 64.793],
  ["M9", 69.744, 66.360],
  ["M9", 69.744, 67.927],
  ["M9", 149.744, 53.493],
  ["M9", 149.744, 55.060],
  ["M9", 149.744, 56.627],
  ["M9", 149.744, 64.793],
  ["M9", 149.744, 66.360],
  ["M9", 149.744, 67.927],
  ["M9", 229.744, 53.493],
  ["M9", 229.744, 55.060],
  ["M9", 229.744, 56.627],
  ["M9", 229.744, 64.793],
  ["M9", 229.744, 66.360],
  ["M9", 229.744, 67.927],
  ["M9", 29.744, 93.493],
  ["M9", 29.744, 95.060],
  ["M9", 29.744, 96.627],
  ["M9", 29.744, 104.793],
  ["M9", 29.744, 106.360],
  ["M9", 29.744, 107.927],
  ["M9", 109.744, 93.493],
  ["M9", 109.744, 95.060],
  ["M9", 109.744, 96.627],
  ["M9", 109.744, 104.793],
  ["M9", 109.744, 106.360],
  ["M9", 109.744, 107.927],
  ["M9", 189.744, 93.493],
  ["M9", 189.744, 95.060],
  ["M9", 189.744, 96.627],
  ["M9", 189.744, 104.793],
  ["M9", 189.744, 106.360],
  ["M9", 189.744, 107.927],
  ["M9", 269.744, 93.493],
  ["M9", 269.744, 95.060],
  ["M9", 269.744, 96.627],
  ["M9", 269.744, 104.793],
  ["M9", 269.744, 106.360],
  ["M9", 269.744, 107.927],
  ["M9", 69.744, 133.493],
  ["M9", 69.744, 135.060],
  ["M9", 69.744, 136.627],
  ["M9", 69.744, 144.793],
  ["M9", 69.744, 146.360],
  ["M9", 69.744, 147.927],
  ["M9", 149.744, 133.493],
  ["M9", 149.744, 135.060],
  ["M9", 149.744, 136.627],
  ["M9", 149.744, 144.793],
  ["M9", 149.744, 146.360],
  ["M9", 149.744, 147.927],
  ["M9", 229.744, 133.493],
  ["M9", 229.744, 135.060],
  ["M9", 229.744, 136.627],
  ["M9", 229.744, 144.793],
  ["M9", 229.744, 146.360],
  ["M9", 229.744, 147.927],
  ["M9", 29.744, 173.493],
  ["M9", 29.744, 175.060],
  ["M9", 29.744, 176.627],
  ["M9", 29.744, 184.793],
  ["M9", 29.744, 186.360],
  ["M9", 29.744, 187.927],
  ["M9", 109.744, 173.493],
  ["M9", 109.744, 175.060],
  ["M9", 109.744, 176.627],
  ["M9", 109.744, 184.793],
  ["M9", 109.744, 186.360],
  ["M9", 109.744, 187.927],
  ["M9", 189.744, 173.493],
  ["M9", 189.744, 175.060],
  ["M9", 189.744, 176.627],
  ["M9", 189.744, 184.793],
  ["M9", 189.744, 186.360],
  ["M9", 189.744, 187.927],
  ["M9", 269.744, 173.493],
  ["M9", 269.744, 175.060],
  ["M9", 269.744, 176.627],
  ["M9", 269.744, 184.793],
  ["M9", 269.744, 186.360],
  ["M9", 269.744, 187.927],
]
