# ----------------------------------------------------------------------------
# congestion.tcl : global route of the top and the notch corner's map
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set def   [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build/3_3_place_detail.def"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build/congestion.png"}]

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $def

set_routing_layers -signal M2-M7 -clock M2-M7
# Clock nets are not built yet; their thousand-pin stars would only slow
# the router down.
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
save_image -area [list [expr {$x - $span}] [expr {$y - $span}] [expr {$x + $span}] [expr {$y + $span}]] \
    -width 1200 \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
