# ============================================================================
# tm_slice.toml : sign-off configuration of the slice top level
# ============================================================================

include  = ["signoff/tm_slice.limits.toml", "signoff/tm_slice_power.toml"]
name     = "tm_slice"
design   = "design.json"
patience = 4

[files]
synth = "build/tm_slice/synth.v"
def   = "build/tm_slice/final.def"
gds   = "build/tm_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_slice_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "tm_bank"
lef  = "build/tm_bank/views/tm_bank.lef"
gds  = "build/tm_bank/final.gds"
lib  = { slow = "build/tm_bank/views/tm_bank_ss.lib", typical = "build/tm_bank/views/tm_bank_tt.lib", fast = "build/tm_bank/views/tm_bank_ff.lib" }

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

# ---------------------------------------------------------------- AXI4-Lite ports
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each is always 0 (interface, AXI4-Lite ports)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are aligned 32-bit words and every write sets the whole register, so the byte offset and the strobes are not read (interface, AXI4-Lite ports)"
