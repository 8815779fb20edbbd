# ============================================================================
# lsw_bank.common.toml : sign-off settings of the window bank for every layout
# ============================================================================

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lsw_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsw_bank.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- port budgets
# The bank's ports face top registers across the spine, so the top takes
# 600 ps of each period (derived in the specification, section 6.1).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
