# ----------------------------------------------------------------------------
# common.tcl : libraries, level settings and stage databases
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# ================================================================ libraries
# A stage names its corners before it sources this file: slow alone up to
# placement, slow and fast from the clock tree on, and one corner a session
# for the timing views.
if {![info exists corners]} {
    set corners slow
}
set corner_libs [dict create \
    slow    [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] \
    fast    [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] \
    typical [concat $::env(TYPICAL_LIB_FILES) $::env(TYPICAL_MACRO_LIB_FILES)]]

foreach file $::env(LEF_FILES) {
    read_lef $file
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [dict get $corner_libs $corner] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [dict get $corner_libs $corners] {
        read_liberty $file
    }
}

source flow/$level.tcl

# ================================================================ stage databases
proc set_layout_rules {} {
    global platform routing_layers
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops power grid
    # analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4E-03
    set_layer_rc -layer M9 -resistance 8.9E-03
    # The platform's clock wire (51 ohm/um) is far above M5's, where the
    # tree's trunks run.
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
}

# The tool's own settings, from the file that the make include names
proc tool_settings {} {
    if {[info exists ::env(TOOL_SETTINGS)] && $::env(TOOL_SETTINGS) ne ""} {
        source $::env(TOOL_SETTINGS)
    }
}

proc open_netlist {netlist} {
    global level
    read_verilog $netlist
    link_design $level
    tool_settings
    read_sdc $::env(SDC_FILE)
}

# Parasitics come before the constraints, because the port budgets take the
# mean clock arrival of the registers once the tree is built.
proc open_stage {name {parasitics placement}} {
    global build
    read_db $build/$name.odb
    tool_settings
    set_layout_rules
    load_parasitics $parasitics
    read_constraints
}

# Leaves the constraints out, for stages that change the layout first.
proc open_layout {name} {
    global build
    read_db $build/$name.odb
    tool_settings
    set_layout_rules
}

proc load_parasitics {parasitics} {
    global platform
    switch $parasitics {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extracted      {
            # Without -for_timing the extraction stays in the database and
            # the timer sees no wires at all.
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        }
        none           { }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Global routing's share of each layer's tracks (grt_adjustment), and
# regions where a level keeps global routes off some layers altogether
# (grt_blocked_gaps: the gaps between the banks of a row and the strip east
# of the east banks, on the layers named).
proc set_routing_adjustments {} {
    global grt_adjustment grt_blocked_gaps grt_gap_margin banks
    foreach {layer share} $grt_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
    if {![info exists grt_blocked_gaps]} {
        return
    }
    set block [ord::get_db_block]
    set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set rows [dict create]
    foreach {name row side orientation} $banks {
        dict set rows $row $side [$block findInst $name]
    }
    dict for {row sides} $rows {
        set west [[dict get $sides west] getBBox]
        set east [[dict get $sides east] getBBox]
        set low  [ord::dbu_to_microns [expr {min([$west yMin], [$east yMin])}]]
        set high [ord::dbu_to_microns [expr {max([$west yMax], [$east yMax])}]]
        # The regions reach grt_gap_margin into the banks, whose own
        # obstructions take those layers anyway, so that the gcells that
        # straddle a bank's edge lose their capacity whole.
        set margin [expr {[info exists grt_gap_margin] ? $grt_gap_margin : 0.0}]
        set regions [list \
            [list [expr {[ord::dbu_to_microns [$west xMax]] - $margin}] $low \
                  [expr {[ord::dbu_to_microns [$east xMin]] + $margin}] $high] \
            [list [expr {[ord::dbu_to_microns [$east xMax]] - $margin}] $low $die_x $high]]
        foreach region $regions {
            foreach layer $grt_blocked_gaps {
                set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
            }
        }
    }
    # The row channel, between the rows' banks, where every upper-row
    # channel route drops to its repeater and climbs to M7 again
    global grt_channel_adjustment
    if {[info exists grt_channel_adjustment] && [dict exists $rows lower] && [dict exists $rows upper]} {
        set lower [[dict get $rows lower west] getBBox]
        set upper [[dict get $rows upper west] getBBox]
        set region [list [ord::dbu_to_microns [$lower xMin]] [ord::dbu_to_microns [$lower yMax]] \
                        $die_x [ord::dbu_to_microns [$upper yMin]]]
        foreach {layer share} $grt_channel_adjustment {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $share
        }
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# ================================================================ helpers
# Area of placed standard cells and of macros, in um2.
proc cell_areas {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Round a coordinate in um to the nearest track of a layer, in direction x or y.
proc on_track {layer_name axis position} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [ord::microns_to_dbu $position]
    set index [expr {round(double($dbu - $origin) / $step)}]
    return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# Place ports in order along one straight segment, alternating over layers.
# For a vertical segment (west or east edge) x is fixed and y runs from low
# to high; for a horizontal one y is fixed and x runs.
proc place_ports_along {ports edge fixed low high layers} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set pitch [expr {($high - $low) / $count}]
    set tech [ord::get_db_tech]
    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set width [ord::dbu_to_microns [$layer getWidth]]
        set area  [expr {[$layer getArea] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
        set depth [expr {max(4 * $width, $area / $width)}]
        set along [on_track $layer_name $axis [expr {$low + ($index + 0.5) * $pitch}]]
        switch $edge {
            west  { set location [list [expr {$fixed + $depth / 2}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {$fixed - $depth / 2}] $along]; set size [list $depth $width] }
            south { set location [list $along [expr {$fixed + $depth / 2}]]; set size [list $width $depth] }
            north { set location [list $along [expr {$fixed - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Port names matching the patterns, in pattern order and each bus in bit
# order; a port that an earlier pattern took is not repeated.
proc ports_in_order {patterns} {
    set names [dict create]
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports -quiet $pattern] {
            lappend matched [get_full_name $port]
        }
        foreach name [lsort -unique -dictionary $matched] {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

# Setup and hold at each corner, the worst paths, limits, skew and area.
# The first lines are the summary that the run records quote.
proc report_stage {name} {
    global build corners
    file mkdir $build/reports
    set file $build/reports/$name.slack.txt
    set summary {}
    foreach {label options} {setup_wns {-max} setup_tns {-max} hold_wns {-min} hold_tns {-min}} {
        set command [expr {[string match *wns $label] ? "report_worst_slack" : "report_tns"}]
        with_output_to_variable text [list $command {*}$options -digits 1]
        set value ?
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
        append summary [format "%-10s %10s\n" $label $value]
    }
    set report [open $file w]
    puts -nonewline $report $summary
    close $report
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
        set report [open $file a]
        puts $report "\n==== $corner"
        close $report
        report_checks -path_delay max {*}$scene -group_path_count 1 -format end -digits 1 >> $file
        report_checks -path_delay min {*}$scene -group_path_count 1 -format end -digits 1 >> $file
    }
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -digits 1 >> $file
        report_clock_skew -hold -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0 \
        -format end -digits 1 > $build/reports/$name.endpoints.txt
    puts $summary
}

# Input ports whose net reaches more than one cell, or a cell other than a
# buffer or an inverter, get a buffer of their own again. The ports are
# buffered after global placement, but setup repair may take such a buffer
# out later: on the bank of 06562f9, msg_in_chunk_word[655] drove a
# pass-through buffer and a register directly at sign-off (its port buffer
# check). Clock ports and nets that the flow leaves to their pins are passed
# over. Returns the number of buffers put in.
proc mend_port_buffers {{cell BUFx4_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set mended 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1
            && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        if {[llength $loads] == 0} {
            continue
        }
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_mend
        incr mended
    }
    puts "input ports buffered again: $mended"
    return $mended
}
