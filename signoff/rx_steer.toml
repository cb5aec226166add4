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

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wstrb[1]", "axi_wstrb[2]"]
reason = "write data and strobe bits that no register field takes (the interface specification's register map)"

# ================================================================ port budgets
# The specification budgets scan ports in shift mode and the functional
# ports in func mode. The constraints give every port a delay in both modes,
# so the other mode's entries below state those, no easier than the
# specification's: scan ports in func mode, where scan_en is held low, take
# a nominal 10 ps outside and keep the rest of the period, and functional
# ports in shift mode keep their func budgets. Their drivers are the default
# entry's.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.010]
output_ns = [0.0, 0.010]
load_ff   = 4.0

[[timing.port]]
name      = "flit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
load_ff   = 3.0

[[timing.port]]
name      = "credit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
load_ff   = 3.0

[[timing.port]]
name      = "io_*"
modes     = ["shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
load_ff   = 3.0

[[timing.port]]
name      = "ch*"
modes     = ["shift"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]
load_ff   = 4.0

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.815]
output_ns = [0.0, 0.815]
load_ff   = 8.0

# ================================================================ crossings
# clk_link is unrelated to clk_core and clk_axi (a generated clock of
# clk_core). Each crossing is a Gray-coded pointer or count, a one-bit
# level, or CTRL.INTERLEAVE (taken when two samples agree), into a two-stage
# synchronizer; a reset into its synchronizer; words held behind a
# synchronized pointer or request; or a pin of a bank, which takes the
# signal in through its own synchronizer (the bank's sign-off configuration
# lists those).
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ctl.quiet", "u_dispatch.io_dispatched_gray", "u_io_path.u_read.read_gray", "u_io_path.u_read.running", "u_io_path.u_write.write_gray"]
reason = "Gray-coded pointers and counts and one-bit levels, each into a two-stage synchronizer; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.inj_accepted", "u_regs.inj_request"]
reason = "the injection request and its acknowledgement, one-bit levels of a four-phase handshake, each into a two-stage synchronizer; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_interleave"]
reason = "CTRL.INTERLEAVE into a two-stage synchronizer on clk_link; the link side takes a value only when the synchronizer's output equals the sample before it, and writes to CTRL are at least three clk_axi cycles apart, so it takes the old value or the new one; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.malformed_events_gray", "u_regs.malformed_gray"]
reason = "Gray-coded ERR_MALFORMED count and event count into a two-stage synchronizer on clk_axi; a link reset clears them in all bits at once, and the register side uses a sample only when the link reset, synchronized to clk_axi, was released at that edge and the next, so a read returns the count or zero; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "other"
from   = ["u_bank*.ret_out_ready"]
to     = ["u_ready_sync.stage1"]
reason = "each bank's ready is a register in the bank on clk_core; the west bank of a row passes the east bank's bit through a mux that its constant bank_id strap sets, so each first stage on clk_link takes one register, which the timing views cannot show"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_link_n", "rst_core_n", "rst_axi_n"]
reason = "in shift each reset synchronizer passes its reset port through, so the tester drives every asynchronous reset directly and holds it released while the chains shift; since the bypass goes through a gate of its own, the link synchronizer's output is held off in shift and starts no crossing there"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_link_n"]
to     = ["u_link_core_reset.stage1", "u_link_port_reset.stage1", "u_link_port_reset.stage2", "u_link_reset.stage1"]
reason = "the link reset is asserted and released through a synchronizer in each domain it reaches, whose first stage alone takes the port, and released through the synchronizer of flit_ready and the credit ports, which it clears at once; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_hold_reset.stage1", "u_core_link_reset.stage1", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset is asserted and released through a synchronizer in each domain it reaches, whose first stage alone takes the port, and released through the synchronizer of the port valids, which it clears at once; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_axi_n"]
to     = ["u_axi_reset.stage1", "u_axi_reset.stage2"]
reason = "the AXI reset is released through its synchronizer; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_link_reset.stage2"]
to     = ["u_regs.u_link_axi_reset.stage1", "u_regs.u_link_axi_reset.stage2"]
reason = "the link domain's reset reaches the register block through a synchronizer on clk_axi, which marks the ERR_MALFORMED samples taken during a link reset; a scan multiplexer ahead of a stage is static in func, where the constraints hold scan_en and test_mode at 0 by case analysis"

[[crossing]]
scheme = "qualified"
from   = ["u_io_path.u_write.mark_memory"]
to     = ["u_io_path.u_read.inflight_mark"]
reason = "io buffer marks, written on clk_link and read on clk_core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_fields"]
to     = ["u_regs.inj_bank", "u_regs.inj_double", "u_regs.inj_target"]
reason = "the copy of an injection request's fields, loaded with the request and held until its handshake ends; the link side loads it when the request rises at the synchronizer's output and acts on it only if the request is still raised one link cycle later"

[[crossing]]
scheme = "other"
from   = ["rst_link_n", "rst_core_n"]
to     = ["u_bank*.rst_link_n", "u_bank*.rst_core_n"]
reason = "each bank releases the resets through its own synchronizers"
