# ----------------------------------------------------------------------------
# reset_phase_fault.sdc : clock of the faulty channel stage
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 740.74 [get_ports clk_core]
