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
