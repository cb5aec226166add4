# ----------------------------------------------------------------------------
# rx_steer.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/rx_steer.limits.toml"
design  = "designs/rx_steer.json"
patience = 4

[files]
synth = "build/flow/rx_steer/synth/netlist.v"
def   = "build/flow/rx_steer/final.def"
gds   = "build/flow/rx_steer/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rx_steer.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rx_steer.sdc"]
vars = { MODE = "shift" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rx_bank"
lef  = "build/flow/rx_bank/rx_bank.lef"
gds  = "build/flow/rx_bank/final.gds"
lib  = { slow = "build/flow/rx_bank/rx_bank_ss.lib", fast = "build/flow/rx_bank/rx_bank_ff.lib", typical = "build/flow/rx_bank/rx_bank_tt.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
