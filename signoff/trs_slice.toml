# ----------------------------------------------------------------------------
# trs_slice.toml : sign-off of the traversal slice partition
# ----------------------------------------------------------------------------

include = "signoff/trs_slice.limits.toml"
design  = "designs/trs_slice.json"
patience = 3

[files]
synth = "build/trs_slice/1_synth.v"
odb   = "build/trs_slice/6_final.odb"
gds   = "build/trs_slice/6_final.gds"

# Aged slow corner, written at build time by scripts/derive_grade.tcl
[[corner]]
name = "SS_aged"
lib  = ["build/kit/SS_aged/asap7sc7p5t_*_nldm_2*.lib*"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trs_slice.shift.sdc"]

# ============================================================================
# Port budgets of the partition
# ============================================================================

# Box-test dispatch and results: the top's 765 ps plus its buffers and wire
[[timing.port]]
name      = ["bt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.825]
output_ns = [0.0, 0.825]

# Scan ports: no function with scan_en low, and the lockup latch at each
# scan_out launches on the falling edge
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.353]
output_ns = [0.0, 0.353]

# Registered inputs: launched by a top flop, at least 25 ps after its clock
# at FF, in both modes
[[timing.port]]
name      = ["rin_*", "rout_*", "lret_*", "req_grant", "wake_*", "bank_space*", "spec_enable", "prefetch_flush", "phase*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.025, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name      = ["rin_*", "rout_*", "lret_*", "req_grant", "wake_*", "bank_space*", "spec_enable", "prefetch_flush", "phase*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.025, 4.0]
output_ns = [0.0, 4.0]

# Every other port is a register on both sides
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The tag macro stands only in the top, whose RTL the testbench builds around the partition
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"

# ============================================================================
# Allowed structures
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the chain ends, added by the scan stage so that each chain's last flop holds for half a cycle"

[[allow]]
what   = "constant_output"
names  = ["rout_data[78]", "rout_data[79]"]
reason = "bit 79 of the ray-out record is reserved and bit 78 is the upper status bit, while the status takes only the values 0 (done) and 1 (stack overflow)"
