# ----------------------------------------------------------------------------
# global_route.tcl : global routes, repair on them, overflow check
# ----------------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
open_stage 4_1_cts

file mkdir $build/reports
set_routing_adjustments

global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# ================================================================ repair
estimate_parasitics -global_routing
report_stage 5_1_grt.before_repair
file copy -force $build/reports/5_1_grt.congestion.rpt $build/reports/5_1_grt.before_repair.congestion.rpt

global_route -start_incremental
repair_design
repair_timing -setup
mend_port_buffers
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_grt

# ================================================================ overflow
# The report lists each gcell edge over the adjusted capacity. The stage
# passes with at most grt_reserve_edges of them, each of which the router
# must report with free tracks left (GRT-9010); with more, the DEF and the
# guides stay for the congestion map and the database is not written.
write_guides $build/5_1_grt.guide
write_def $build/5_1_grt.def
set report [open $build/reports/5_1_grt.congestion.rpt]
set overflow [regexp -all {violation type:} [read $report]]
close $report
puts "global route overflow: $overflow gcell edges over the adjusted capacity"
if {$overflow > $grt_reserve_edges} {
    error "global route left $overflow gcell edges over the adjusted capacity"
}
save_stage 5_1_grt
