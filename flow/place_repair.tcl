# ----------------------------------------------------------------------------
# place_repair.tcl : design and setup repair on the placement
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 3_3_place_detail

repair_design
if {![info exists setup_repair_placed] || $setup_repair_placed} {
    repair_timing -setup
}
mend_port_buffers

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_4_place_repair

save_stage 3_4_place_repair
