# ----------------------------------------------------------------------------
# channel_routes.tcl : long routes that the router sent round, routed again
# ----------------------------------------------------------------------------
# Sourced by the ECO stage on the routed database, before its repairs, at a
# level that sets channel_route_excess (um).
#
# The untouched long routes (the upper row's channel routes between their
# repeaters and the bottom ports, about 175 um each) are routed where the
# global routes went. Global routing counts M7 over the lower banks and in
# the row channel at its adjusted share, so where a column looked full it
# sent a route round: on the layout of 2a92569, 159 of the 2,562 routes were
# over 200 um, and the worst, ch3_chunk[61], ran 429 um along the row
# channel and down the die's east edge (-69.7 ps at sign-off, run record 19).
# The finished route has room for most of them in their own column: with
# their wires taken out and global routing given M7's whole capacity, the
# 87 routes over 40 um longer than their pins' box came back shorter, the
# worst of them within a few um of the box, 44 still over 40 um, and the
# router closed in one call (run record 20).

set block [ord::get_db_block]
set excess_limit [ord::microns_to_dbu $channel_route_excess]
set tall [ord::microns_to_dbu 100.0]

# Half the perimeter of a net's pins' box
proc pin_box_length {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Untouched nets over 100 um tall whose wire exceeds their pins' box by
# more than the limit, longest excess first
proc long_way_round {} {
    global excess_limit tall
    set found {}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || ![$net isDoNotTouch] || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {[[$wire getBBox] dy] < $tall} {
            continue
        }
        incr count
        set excess [expr {[$wire getLength] - [pin_box_length $net]}]
        if {$excess > $excess_limit} {
            lappend found [list $excess $net]
        }
    }
    return [list $count [lsort -integer -decreasing -index 0 $found]]
}

lassign [long_way_round] long_routes found
puts "channel routes: $long_routes untouched long routes, [llength $found] over $channel_route_excess um longer than their pins' box"
foreach item [lrange $found 0 9] {
    lassign $item excess net
    puts [format "  %-20s %7.1f um, box %7.1f um" [$net getName] \
              [ord::dbu_to_microns [[$net getWire] getLength]] [ord::dbu_to_microns [pin_box_length $net]]]
}

if {[llength $found]} {
    set_routing_adjustments
    set_global_routing_layer_adjustment M7 0.0
    global_route -start_incremental
    foreach item $found {
        odb::dbWire_destroy [[lindex $item 1] getWire]
    }
    global_route -end_incremental
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $build/reports/5_4_eco.channels.drc.rpt -verbose 1
        set violations [detailed_route_num_drvs]
        puts "channel routes: router violations after call $call: $violations"
        if {$violations == 0 || $call == 3} {
            break
        }
        puts "nets routed again: [open_knots $build/reports/5_4_eco.channels.drc.rpt]"
    }
    if {$violations > 0} {
        write_def $build/5_4_eco.def
        error "routing the channel routes again left $violations violations"
    }
    set longest 0
    foreach item $found {
        set net [lindex $item 1]
        set excess [expr {[[$net getWire] getLength] - [pin_box_length $net]}]
        set longest [expr {max($longest, $excess)}]
    }
    lassign [long_way_round] long_routes left
    puts "channel routes: [llength $found] routed again, the longest now [ord::dbu_to_microns $longest] um over its pins' box; [llength $left] of $long_routes still over $channel_route_excess um"
}
