# ----------------------------------------------------------------------------
# 20_channel_reroute_trial.tcl : the channel route trials of run record 20
# ----------------------------------------------------------------------------
# Not part of the build or CI. It ran on the routed top of 2a92569 (the
# head layout of run record 19, its 5_4_eco database), from a working tree
# of that commit, in the router's Tcl shell with the top's layout
# environment (pnr_env of the Makefile), at 8 threads:
#   EXCESS  routes more than this longer than their pins' box are taken out
#           (um; 30 in trial 1, 40 in trial 2)
#   OUT     a folder for the rule check report and the changed database
# Trial 1 was this script without the three lines that set the routing
# capacities (set_routing_adjustments and the M7 share) and with one router
# call. Trial 2 is this script; flow/channel_routes.tcl does its work in the
# ECO stage of later layouts, which therefore need no run of it.

source flow/common.tcl
open_layout 5_4_eco
set block [ord::get_db_block]
proc pin_points {net} {
    set pts {}
    foreach it [$net getITerms] { set b [$it getBBox]; lappend pts [list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]] }
    foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend pts [list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]] }
    return $pts
}
proc hpwl {net} {
    set xs {}; set ys {}
    foreach p [pin_points $net] { lappend xs [lindex $p 0]; lappend ys [lindex $p 1] }
    return [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])}]
}
set excess_limit [ord::microns_to_dbu $::env(EXCESS)]
set cand {}
set all 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![$net isDoNotTouch]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set b [$wire getBBox]
    if {[$b dy] < [ord::microns_to_dbu 100]} continue
    incr all
    set len [$wire getLength]
    set h [hpwl $net]
    if {$len - $h > $excess_limit} { lappend cand [list [expr {$len - $h}] $net [$net getName] $len $h] }
}
set cand [lsort -integer -decreasing -index 0 $cand]
puts "long untouchable nets: $all, with excess over $::env(EXCESS) um: [llength $cand]"
foreach c [lrange $cand 0 15] { puts "  [lindex $c 2] length [ord::dbu_to_microns [lindex $c 3]] straight [ord::dbu_to_microns [lindex $c 4]]" }
source flow/knots.tcl
set_routing_adjustments
set_global_routing_layer_adjustment M7 0.0
remove_fillers
global_route -start_incremental
foreach c $cand { odb::dbWire_destroy [[lindex $c 1] getWire] }
global_route -end_incremental
set t0 [clock seconds]
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1
    set v [detailed_route_num_drvs]
    puts "router violations after call $call: $v in [expr {[clock seconds]-$t0}] s"
    if {$v == 0 || $call == 3} break
    puts "nets routed again: [open_knots $::env(OUT)/drc.rpt]"
}
puts "router violations: [detailed_route_num_drvs] in [expr {[clock seconds]-$t0}] s"
foreach c $cand {
    set net [lindex $c 1]
    set len [[$net getWire] getLength]
    puts "AFTER [lindex $c 2] [ord::dbu_to_microns [lindex $c 3]] -> [ord::dbu_to_microns $len] straight [ord::dbu_to_microns [lindex $c 4]]"
}
write_db $::env(OUT)/straight.odb
