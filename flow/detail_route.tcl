# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and its rule check
# ----------------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
source flow/knots.tcl
open_layout 5_1_grt

# The nets that a knot opens are routed globally again between calls, with
# the capacities of the global route stage. Without them that reroute used
# every layer's full capacity and the bank gaps: on the top of the bank fixes
# (run record 16) the 947 nets of the first call's 870 violations came back
# with 4,950 tracks over, and the second call ended at 1,799.
set_routing_adjustments

# With many violations left, opening every net they name did more harm
# than good on the top: with the capacities above, the 506 nets of the first
# call's 802 violations came back with 2,314 tracks over and the second
# call stood at 13,000 shorts on M7 after five rounds; going on from the
# wires instead rose from 869 to 1,800 (run record 16). Above knot_limit
# violations only the nets named in knot_heavy violations or more are
# opened: there, seven channel routes stacked along whole M7 tracks made
# 1,574 of 1,747. The level's settings name the limit; the bank, which
# has none, opens every net named.
if {![info exists knot_limit]} {
    set knot_limit 1000000000
}
set knot_heavy 10

file mkdir $build/reports
# Without a time limit the router stops after its first round, with the
# bank's last violations at the register files' pins; with one it makes new
# starts while they gain. The limit is kept far above a call's run time:
# at 900 s the top's calls ended on the clock, so their result followed the
# machine's load, and one run stopped at 43 violations after five calls where
# another had closed. At 3600 s the release layout's route ended by its own
# rule after 950 s (832 violations) and closed in the second call after 795
# s (run record 18). A knot that stays through a call is opened by
# routing every net around it again (run record 10). On the top of
# f2c75aa three calls left 2,464, 1,871 and 1,106 violations, each call
# taking 25 to 40% of them away, so up to five calls are made (run record
# 15).
set report $build/reports/5_2_route.drc.rpt
set route_calls 5
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $report -verbose 1 -droute_time_limit 3600
    set violations [detailed_route_num_drvs]
    puts "router violations after call $call: $violations"
    if {$violations == 0 || $call == $route_calls} {
        break
    }
    if {$violations <= $knot_limit} {
        puts "nets routed again: [open_knots $report]"
    } else {
        puts "nets routed again: [open_knots $report $knot_heavy]"
    }
}

# The database and DEF are written before extraction, which drops the
# router's patches. A route with violations is kept for inspection under
# another name, and the stage fails.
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
