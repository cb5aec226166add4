# ----------------------------------------------------------------------------
# views_idle_clock.sdc : a clock on a port that reaches no register
# ----------------------------------------------------------------------------

create_clock -name clk_idle -period 1000.0 [get_ports test_mode]
