# ----------------------------------------------------------------------------
# common.tcl : libraries, level settings and stage databases
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# ================================================================ libraries
foreach file $::env(LEF_FILES) {
    read_lef $file
}
foreach file [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $file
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
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
}

proc open_netlist {netlist} {
    global level
    read_verilog $netlist
    link_design $level
    read_sdc $::env(SDC_FILE)
}

proc open_stage {name} {
    global build
    read_db $build/$name.odb
    read_sdc $::env(SDC_FILE)
    set_layout_rules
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

proc report_stage {name} {
    global build
    file mkdir $build/reports
    estimate_parasitics -placement
    report_worst_slack -max -digits 1 > $build/reports/$name.slack.txt
    report_tns -digits 1 >> $build/reports/$name.slack.txt
    report_checks -path_delay max -digits 1 >> $build/reports/$name.slack.txt
    report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $build/reports/$name.slack.txt
    report_design_area >> $build/reports/$name.slack.txt
}
