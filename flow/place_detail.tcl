# ----------------------------------------------------------------------------
# place_detail.tcl : legal placement and its timing
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 3_2_place_global

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_place_detail

save_stage 3_3_place_detail
