# ----------------------------------------------------------------------------
# congestion.tcl : global route of the top and the notch corner's map
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set def   [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build/5_1_grt.def"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build/congestion.png"}]

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $def

# The viewer cannot show the layout tool's own routes, so it routes the
# same placement again with the flow's layers and adjustment. The overflow
# figures come from the flow's own route, counted below.
source flow/$::env(LEVEL).tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer share} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 10 \
    -congestion_report_file $build/reports/congestion.rpt

# The notch corner: the upper right corner of the obstruction over the notch.
set block [ord::get_db_block]
set corner {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == 0 && [$box yMax] == [[$block getDieArea] yMax]} {
        set corner [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
    }
}
if {![llength $corner]} {
    error "no notch obstruction in $def"
}
lassign $corner x y
set span 80.0

# Gcell edges over capacity in the window, from the flow's global route
# before and after its repair, and from the viewer's own route.
proc window_overflow {file x y span} {
    set report [open $file]
    set text [read $report]
    close $report
    set count 0
    foreach {all x0 y0} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\)} $text] {
        if {abs($x0 - $x) <= $span && abs($y0 - $y) <= $span} {
            incr count
        }
    }
    return [list $count [regexp -all {violation type:} $text]]
}
set summary [open $build/reports/notch_overflow.txt w]
puts $summary [format "notch corner at %.1f, %.1f um; window of %.0f um either way" $x $y $span]
foreach {label file} [list \
        "flow, before repair" $build/reports/5_1_grt.before_repair.congestion.rpt \
        "flow, final"         $build/reports/5_1_grt.congestion.rpt \
        "viewer's own route"  $build/reports/congestion.rpt] {
    lassign [window_overflow $file $x $y $span] near total
    puts $summary [format "%-22s %6d gcell edges over capacity in the window, %6d on the die" $label $near $total]
}
close $summary
save_image -area [list [expr {$x - $span}] [expr {$y - $span}] [expr {$x + $span}] [expr {$y + $span}]] \
    -width 1200 \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
