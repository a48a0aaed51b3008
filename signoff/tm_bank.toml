# ============================================================================
# tm_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/tm_bank.limits.toml"
name    = "tm_bank"
design  = "designs/tm_bank.json"

[files]
synth = "build/tm_bank/synth.v"
def   = "build/tm_bank/final.def"
gds   = "build/tm_bank/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_bank_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The bank's share of each boundary path (specification, partitions and budgets).
[[timing.port]]
name      = "lk_data*"
modes     = ["func"]
output_ns = [0.0, 0.81]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.05, 0.70]
output_ns = [0.0, 0.75]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.05, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch joins the scan chain where it changes clock-gate branch"
