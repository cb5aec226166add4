# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a stage database
# ----------------------------------------------------------------------------

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
