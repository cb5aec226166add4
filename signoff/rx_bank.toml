# ----------------------------------------------------------------------------
# rx_bank.toml : sign-off configuration of the bank partition
# ----------------------------------------------------------------------------
include = "signoff/rx_bank.limits.toml"
design  = "designs/rx_bank.json"
patience = 3

[files]
synth = "build/flow/rx_bank/synth/netlist.v"
def   = "build/flow/rx_bank/final.def"
gds   = "build/flow/rx_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rx_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rx_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ================================================================ port budgets
# The bank's own budgets, derived in the budget notes of the floorplan. Each
# entry is the floor that the constraints must meet at every placement.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.148]
output_ns = [0.0, 0.148]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "msg_in_*"
input_ns  = [0.04, 0.29]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "msg_out_io_*"
output_ns = [0.0, 0.26]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "msg_out_*"
output_ns = [0.0, 0.26]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "ret_in_*"
input_ns  = [0.04, 0.11]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "ret_out_*"
output_ns = [0.0, 0.26]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "ch_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# ================================================================ crossings
# Link and core are unrelated clocks. Each crossing is a Gray-coded pointer
# or count into a two-stage synchronizer, the injection controls with their
# toggle into one, a reset into its synchronizer, or a lane's side words,
# which the core side reads only behind the synchronized write pointer.
[[crossing]]
scheme = "synchroniser"
from   = ["cfg_inj_bank", "cfg_inj_double", "cfg_inj_target", "cfg_inj_toggle"]
to     = ["u_write.u_inject_sync.stage1"]
reason = "injection controls from the register block, whose fields change three link cycles before the toggle flips and then hold until the next request; the toggle and the fields pass a two-stage synchronizer on clk_link and the fields are taken one cycle after the toggle's edge; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["g_chunk_lane[*].u_lane.read_gray", "g_chunk_lane[*].u_lane.write_gray", "g_hdr_lane[*].u_lane.read_gray", "g_hdr_lane[*].u_lane.write_gray", "u_write.g_mark_count[*].count_gray", "u_write.quiet_delay[3]"]
reason = "Gray-coded lane pointers and mark counts, and the one-bit quiet signal, each into a two-stage synchronizer; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_link_n", "rst_core_n"]
reason = "in shift each reset synchronizer passes its reset port through, so the tester drives every asynchronous reset directly and holds it released while the chains shift"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_link_n"]
to     = ["u_link_core_reset.stage1", "u_link_reset.stage1"]
reason = "the link reset is asserted and released through a synchronizer in each domain it reaches, whose first stage alone takes the port; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_hold_reset.stage1", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted and released through the synchronizer of the core logic, whose first stage alone takes the port, and released through the synchronizer of the port valids, which it clears at once; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "qualified"
from   = ["g_hdr_lane[*].u_lane.g_side.side_memory"]
to     = ["g_hdr_lane[*].u_lane.g_side.side_group"]
reason = "a header lane's side words, written on clk_link and read on clk_core only up to the synchronized write pointer"

[[crossing]]
scheme = "static"
from   = ["bank_id"]
reason = "the bank number is a strap tied off at the top, constant in every mode"
