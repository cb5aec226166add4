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
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0
