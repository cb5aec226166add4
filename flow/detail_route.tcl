# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and its rule check
# ----------------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
open_layout 5_1_grt

file mkdir $build/reports
detailed_route -output_drc $build/reports/5_2_route.drc.rpt -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches. A route with violations is kept for inspection under
# another name, and the stage fails.
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations > 0} {
    write_db $build/5_2_route.failed.odb
    write_def $build/5_2_route.def
    error "detailed route left $violations violations"
}
save_stage 5_2_route

load_parasitics extracted
read_constraints
report_stage 5_2_route
