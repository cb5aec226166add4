# ----------------------------------------------------------------------------
# rx_io_path.sdc : io path as a top of its own, for the reset phase sweep
# ----------------------------------------------------------------------------
# Times in ps. The netlist is only simulated, so the clocks are all it needs.

create_clock -name clk_link -period 1000.0 [get_ports clk_link]
create_clock -name clk_core -period 740.74 [get_ports clk_core]

set_clock_groups -asynchronous -group clk_link -group clk_core
