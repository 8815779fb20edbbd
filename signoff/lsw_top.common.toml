# ============================================================================
# lsw_top.common.toml : sign-off settings of the top level for every layout
# ============================================================================

patience = 3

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
name   = "lsw_bank"
lef    = "build/bank/layout/views/lsw_bank.lef"
gds    = "build/bank/final/lsw_bank.gds"
lib    = { slow = "build/bank/layout/views/lsw_bank_slow.lib", typical = "build/bank/layout/views/lsw_bank_typical.lib", fast = "build/bank/layout/views/lsw_bank_fast.lib" }
report = "build/signoff/lsw_bank/report.json"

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
reason = "STATUS bits, the CTRL request and acknowledge and the reload request, each one register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_q"]
reason = "the CTRL value changes only as the four-phase request rises, at least one ring_clk period after it fell, and clk takes it only as the synchronized request rises; rst_n holds the synchronized request and the acknowledge high, so no value from before the reset is taken"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
