# ----------------------------------------------------------------------------
# fill.tcl : filler cells, antenna check and final timing
# ----------------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
open_layout 5_2_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The platform's LEF has no antenna rules, so this finds nothing; it stays
# for a kit that has them.
file mkdir $build/reports
set antennas [check_antennas -report_file $build/reports/5_3_fill.antenna.rpt]
puts "antenna violations: $antennas"

save_stage 5_3_fill

load_parasitics extracted
read_constraints
report_stage 5_3_fill
