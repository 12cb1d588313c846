# ----------------------------------------------------------------------------
# trs_top.toml : sign-off of the scheduler top level
# ----------------------------------------------------------------------------

include = ["signoff/trs_top.limits.toml", "signoff/trs_top.power.toml"]
design  = "designs/trs_top.json"
patience = 4

[files]
synth = "build/trs_top/1_synth.v"
odb   = "build/trs_top/6_final.odb"
gds   = "build/trs_top/6_final.gds"

# Aged slow corner, written at build time by scripts/derive_grade.tcl
[[corner]]
name = "SS_aged"
lib  = ["build/kit/SS_aged/asap7sc7p5t_*_nldm_2*.lib*"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trs_top.shift.sdc"]

# Scan ports carry no function with scan_en low; chains 0 to 7 get 30% of
# the core cycle in func mode, chain 8 its csr_clk budget
[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.353]
output_ns = [0.0, 0.353]

# ============================================================================
# Macros and the hardened partition
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "trs_slice"
lef  = "build/trs_slice/trs_slice.lef"
gds  = "build/trs_slice/6_final.gds"
lib  = { SS_aged = "build/trs_slice/trs_slice_SS_aged.lib", TT = "build/trs_slice/trs_slice_TT.lib", FF = "build/trs_slice/trs_slice_FF.lib" }

# ============================================================================
# Crossings
# ============================================================================

# csr_req, csr_write, csr_addr and csr_wdata are timed on csr_clk (4 ns budget)
# and taken by csr_clk flops, so the crossings start at those flops.
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request_level", "u_csr_port.ack_level", "u_csr_port.restart_level", "u_csr_port.restart_sync"]
reason = "four-phase request and acknowledge levels and the core reset notice with its return, each taken by a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.addr_hold", "u_csr_port.write_hold", "u_csr_port.wdata_hold"]
reason = "held on csr_clk while the request is high, taken into the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.read_hold"]
reason = "held in the core domain while the acknowledge is high, taken into csr_rdata only as the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from   = ["u_slice*.rout_data[78]"]
reason = "the slice drives this status bit from a tie cell, since a ray ends only as done or overflowed, so its timing view has no arc"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through two flops in each domain"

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

# The lockup latches are inside the slices, which the top reads as blocks.
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register takes bits 31 to 16 of a write; the widest writable field, the prefetch window, is 16 bits (specification, registers)"
