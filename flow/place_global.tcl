# ----------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement and design repair
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 3_1_scan_stitch

# The first placement ordered the chains, so this one starts from it.
global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design

save_stage 3_2_place_global
