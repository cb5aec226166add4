# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------
# Only new and resized cells move, and only the nets whose pins changed or
# moved are routed again; with nothing to repair the layout comes out as it
# went in.

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
source flow/knots.tcl
open_layout 5_3_fill

# Settings that a level gives this stage alone, so that a change to them
# reruns only this stage
if {[file exists flow/$::env(LEVEL)_eco.tcl]} {
    source flow/$::env(LEVEL)_eco.tcl
}

set block [ord::get_db_block]

# Each net's pins with their cells' places and sizes.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ================================================================ repair
# The repairs judge the wires as extracted. repair_design and repair_timing
# time them by the placement again, which hid hold misses of -25.6 ps at
# the register files' inputs and, on a clean layout, found misses that the
# extraction does not show. So each runs only where the extraction shows
# misses of its kind, and the hold misses are mended here: every end that
# misses gets hold buffers of its own, one for each hold_step between its
# slack and the margin. The extraction is read once the session of edits
# has begun, since its start drops the wires' parasitics.
#
# A buffer that a repair puts in has no wires yet and is judged on the
# placement's estimate: on the bank of de249ef with its clock pins moved,
# three slew buffers put in here drove 160 to 230 um of routed wire at up to
# 519 ps of slew. So the repairs go in rounds, each judged on the wires that
# the round before routed, until a round finds nothing to mend.

proc hold_misses {} {
    global eco_hold_floor
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_floor -group_path_count 5000 -endpoint_path_count 1] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $misses
}
proc limit_misses {} {
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {VIOLATED} $limits]
}
proc setup_misses {} {
    return [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1]]
}

# Outputs of registers inside this level that start setup misses deeper
# than eco_start_slack and drive eco_start_fanout loads or more
proc buffer_starts {} {
    global eco_start_slack eco_start_fanout eco_start_buffer
    set block [ord::get_db_block]
    set done [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max [expr {-$eco_start_slack}] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell eq "" || [dict exists $done [get_full_name $cell]]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        dict set done [get_full_name $cell] 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] < $eco_start_fanout} {
                continue
            }
            set box [$inst getBBox]
            insert_buffer -buffer_cell $eco_start_buffer -net $net -buffer_name eco_start \
                -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            puts "  buffered [get_full_name $output] ([get_property $path slack] ps at [get_full_name [get_property $path endpoint]])"
        }
    }
    return [dict size $done]
}

set hold_cell BUFx2_ASAP7_75t_R
set hold_step 12.0
if {![info exists eco_rounds]} {
    set eco_rounds 1
}
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0.0
}
if {![info exists eco_hold_floor]} {
    set eco_hold_floor 0.0
}
remove_fillers
# A level that sets channel_route_excess first routes again its long
# untouched routes that went round (flow/channel_routes.tcl), so that the
# repairs judge the wires they keep.
if {[info exists channel_route_excess]} {
    source flow/channel_routes.tcl
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set nets_before  [net_signatures]
    set cells_before [cell_masters]

    global_route -start_incremental
    load_parasitics extracted
    read_constraints
    if {[info exists eco_max_slew]} {
        set_max_transition $eco_max_slew [current_design]
    }

    set hold_misses [hold_misses]
    set setup_misses [setup_misses]
    set limit_misses [limit_misses]
    puts "round $round on extracted wires: $setup_misses setup ends, [llength $hold_misses] hold ends and $limit_misses limits miss"
    set setup_misses [expr {$eco_setup_repair ? $setup_misses : 0}]
    if {$round > 1 && $setup_misses + [llength $hold_misses] + $limit_misses == 0} {
        global_route -end_incremental
        break
    }

    if {$limit_misses > 0} {
        repair_design
    }
    # Setup repair may size a driver down under a long wire and shorten
    # paths that hold checks, so the limits and the hold misses are read
    # again after it.
    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
        set limit_misses [limit_misses]
        puts "round $round after setup repair: $limit_misses limits miss"
        if {$limit_misses > 0} {
            repair_design
        }
    }
    # Setup repair may have taken a port's buffer out.
    if {[mend_port_buffers] > 0 || $setup_misses > 0} {
        set hold_misses [hold_misses]
        puts "round $round after setup repair: [llength $hold_misses] hold ends miss"
    }

    # A register whose output drives many loads and starts a path that
    # misses setup by more than eco_start_slack (ps) gets a buffer beside it
    # for those loads, at a level that sets it (round 1 only).
    if {$round == 1 && [info exists eco_start_slack]} {
        puts "round $round start buffers: [buffer_starts]"
    }
    # A level that sets channel_tap puts the channel inputs' other loads
    # behind a buffer beside their port buffer (flow/channel_taps.tcl).
    if {$round == 1 && [info exists channel_tap]} {
        source flow/channel_taps.tcl
    }

    foreach miss $hold_misses {
        lassign $miss pin slack
        set count [expr {int(ceil(($hold_margin - $slack) / $hold_step))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        }
    }

    # Cells that kept their master stay where they are.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # ------------------------------------------------------------ reroute
    set nets_after [net_signatures]
    set changed 0
    dict for {name pins} $nets_after {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "round $round cells added: $added, resized: $resized"
    puts "round $round nets routed again: $changed"

    # A call that stops short goes on from its wires in the next.
    global_route -end_incremental
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $build/reports/5_4_eco.drc.rpt -verbose 1
        set violations [detailed_route_num_drvs]
        puts "round $round router violations after call $call: $violations"
        if {$violations == 0 || $call == 3} {
            break
        }
        puts "nets routed again: [open_knots $build/reports/5_4_eco.drc.rpt]"
    }
    if {$violations > 0} {
        write_def $build/5_4_eco.def
        error "detailed route left $violations violations"
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing after the edits is read in a session of its own (final report):
# in this one it read up to 80 ps worse than a fresh reading of the same
# database.
save_stage 5_4_eco
