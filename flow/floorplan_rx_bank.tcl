# ----------------------------------------------------------------------------
# floorplan_rx_bank.tcl : bank outline, register files, pins and taps
# ----------------------------------------------------------------------------

source flow/common.tcl
open_netlist $build/synth/netlist.v

# ================================================================ outline
lassign $die_size width height
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source flow/tracks.tcl
set_layout_rules

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

lassign [cell_areas] cell_area macro_area
set start [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
          [expr {100 * $start}] $cell_area $macro_area]

# ================================================================ register files
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]

set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# Where an M5 track ran through the pins or just inside them, the router
# reached the pins by vias whose M4 patches touched the macros' supply bars.
# Each pair is moved by under half a pitch, so that the west edge of its R0
# column's pins lies at macro_pin_phase of the M5 pitch east of a track; its
# MY column abuts it, with its pins 0.83 of a pitch further on.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [ord::dbu_to_microns $m5_origin]
set m5_step   [ord::dbu_to_microns $m5_step]

proc pin_phase {x orientation} {
    global m5_origin m5_step macro_width macro_pin_phase
    set pin [expr {$orientation eq "R0" ? $x : $x + $macro_width - 0.024}]
    set phase [expr {($pin - $m5_origin) / $m5_step - floor(($pin - $m5_origin) / $m5_step)}]
    set shift [expr {$macro_pin_phase - $phase}]
    set shift [expr {$shift - round($shift)}]
    return [expr {round(($x + $shift * $m5_step) * 1000) / 1000.0}]
}

# Channels between the column pairs and at both sides, in proportion to
# their weights.
set pairs      [expr {[llength $macro_columns] / 2}]
set free_width [expr {$core_x1 - $core_x0 - 2 * $pairs * $macro_width}]
set channels   [lmap weight $channel_weights { expr {$free_width * $weight / [tcl::mathop::+ {*}$channel_weights]} }]
puts "channels (um): [lmap size $channels { format %.2f $size }]"

# Columns hang from the top of the rows. place_macro moves a register file
# up until its pins lie on M4 tracks, which can take it over the rows' top,
# so each is asked for at the next such place below.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [ord::dbu_to_microns $m4_origin]
set m4_step   [ord::dbu_to_microns $m4_step]
set first_pin [[lindex [[lindex [[$macro_master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0] yMin]
set first_pin [expr {[ord::dbu_to_microns $first_pin] + [ord::dbu_to_microns [[$m4_grid getTechLayer] getWidth]] / 2}]

proc below_on_track {y} {
    global m4_origin m4_step first_pin
    set index [expr {floor(($y + $first_pin - $m4_origin) / $m4_step + 1e-6)}]
    return [expr {round(($m4_origin + $index * $m4_step - $first_pin) * 1000) / 1000.0}]
}
set rows_top [ord::dbu_to_microns [lindex [lsort -integer [lmap row [$block getRows] {
    [$row getBBox] yMax
}]] end]]

set placed {}
set column 0
foreach entry $macro_columns {
    lassign $entry orientation pattern count
    set pair [expr {$column / 2}]
    set pair_x [expr {$core_x0 + [tcl::mathop::+ {*}[lrange $channels 0 $pair]] + $pair * 2 * $macro_width}]
    if {$column % 2} {
        set x $previous_right
    } else {
        set x [pin_phase $pair_x $orientation]
    }
    set previous_right [expr {$x + $macro_width}]
    set taken 0
    foreach name $macros {
        if {$taken == $count} {
            break
        }
        if {$name in $placed || ![regexp $pattern [string map {\\ {}} $name]]} {
            continue
        }
        set y [below_on_track [expr {$rows_top - ($taken + 1) * $macro_height}]]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        lappend placed $name
        incr taken
    }
    if {$taken != $count} {
        error "macro column $column ($pattern) found $taken of $count register files"
    }
    incr column
}
if {[llength $placed] != [llength $macros]} {
    error "[llength $placed] of [llength $macros] register files have a column"
}
foreach name $placed {
    [$block findInst $name] setPlacementStatus FIRM
}

# ================================================================ pins
# Free tracks of a layer between low and high (um), keeping the layer's
# spacing from the straps of its own layer in the power grid settings.
proc free_tracks {layer_name axis low high} {
    global strap_m5 strap_m6 core_x0 core_y0
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    set clearance [expr {[ord::dbu_to_microns [$layer getWidth]] / 2 + [ord::dbu_to_microns [$layer getSpacing]]}]

    set straps {}
    switch $layer_name {
        M5 { set straps $strap_m5; set base $core_x0 }
        M6 { set straps $strap_m6; set base $core_y0 }
    }
    set windows {}
    if {[llength $straps]} {
        set width   [dict get $straps -width]
        set pitch   [dict get $straps -pitch]
        set first   [expr {$base + [dict get $straps -offset] - $width / 2}]
        set pair    [expr {2 * $width + [dict get $straps -spacing]}]
        for {set start $first} {$start < $high + $pitch} {set start [expr {$start + $pitch}]} {
            lappend windows [list $start [expr {$start + $width}]] \
                [list [expr {$start + $pair - $width}] [expr {$start + $pair}]]
        }
    }

    set tracks {}
    for {set index [expr {int(ceil(($low - $origin) / $step))}]} {1} {incr index} {
        set position [expr {$origin + $index * $step}]
        if {$position > $high} {
            break
        }
        set free 1
        foreach window $windows {
            lassign $window from to
            if {$position + $clearance > $from && $position - $clearance < $to} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks [expr {round($position * 1000) / 1000.0}]
        }
    }
    return $tracks
}

# Ports in order along one edge on the free tracks of each segment, given
# as {low high layers}. Each layer of a segment takes its share of the ports
# in proportion to its free tracks and spreads them evenly over those.
# Returns {port layer position} triples.
proc ports_on_tracks {ports axis segments} {
    set free {}
    set total 0
    foreach segment $segments {
        lassign $segment low high layers
        foreach layer $layers {
            set tracks [free_tracks $layer $axis $low $high]
            lappend free $layer $tracks
            incr total [llength $tracks]
        }
    }
    if {[llength $ports] > $total} {
        error "[llength $ports] ports for $total free tracks in $segments"
    }
    set slots {}
    set left [llength $ports]
    set index 0
    foreach {layer tracks} $free {
        set share [expr {$index == [llength $free] - 2 ? $left
                         : round(double([llength $ports]) * [llength $tracks] / $total)}]
        set left [expr {$left - $share}]
        for {set slot 0} {$slot < $share} {incr slot} {
            set track [expr {int(($slot + 0.5) * [llength $tracks] / $share)}]
            lappend slots [list $layer [lindex $tracks $track]]
        }
        incr index 2
    }
    set slots [lsort -real -index 1 $slots]
    return [lmap port $ports slot $slots { list $port {*}$slot }]
}

proc place_edge_pin {port edge fixed layer_name along} {
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set area  [expr {[$layer getArea] / pow([$tech getDbUnitsPerMicron], 2)}]
    set depth [expr {max(4 * $width, $area / $width)}]
    switch $edge {
        west  { set location [list [expr {$fixed + $depth / 2}] $along]; set size [list $depth $width] }
        east  { set location [list [expr {$fixed - $depth / 2}] $along]; set size [list $depth $width] }
        south { set location [list $along [expr {$fixed + $depth / 2}]]; set size [list $width $depth] }
        north { set location [list $along [expr {$fixed - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
}

# West: broadcast in and returns out; east: the same pins at the same places.
foreach slot [ports_on_tracks [ports_in_order $west_pins] y $west_segments] {
    lassign $slot port layer along
    place_edge_pin $port west 0 $layer $along
    place_edge_pin [string map {msg_in_ msg_out_ ret_out_ ret_in_} $port] east $width $layer $along
}

lassign $south_beats bus beat
set middle [ports_in_order $south_middle]
set south {}
for {set bit 0} {$bit < $beat} {incr bit} {
    if {$bit == $beat / 2} {
        lappend south {*}$middle
    }
    lappend south "$bus\[$bit\]" "$bus\[[expr {$bit + $beat}]\]"
}
if {[lsort $south] ne [lsort [ports_in_order $south_pins]]} {
    error "south edge order misses ports of $south_pins"
}
foreach slot [ports_on_tracks $south x [list [concat $south_span [list $south_layers]]]] {
    lassign $slot port layer along
    place_edge_pin $port south 0 $layer $along
}

foreach slot [ports_on_tracks [ports_in_order $north_pins] x [list [concat $north_span [list $north_layers]]]] {
    lassign $slot port layer along
    place_edge_pin $port north $height $layer $along
}

# Clocks: area pins inside the outline
foreach {port centre size} $clock_pins {
    place_pin -pin_name $port -layer M6 -location $centre -pin_size $size
}

set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "ports without a place: [lrange $loose 0 9]"
}

# Pin bands for the top
file mkdir $build/reports
set bands [open $build/reports/pin_bands.txt w]
foreach {edge patterns} [list west $west_pins east {msg_out_* ret_in_*} south $south_pins north $north_pins] {
    set low 1e9
    set high -1e9
    foreach port [ports_in_order $patterns] {
        set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        set along [expr {$edge in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        set low [expr {min($low, [ord::dbu_to_microns [lindex $along 0]])}]
        set high [expr {max($high, [ord::dbu_to_microns [lindex $along 1]])}]
    }
    puts $bands [format "%-6s %5d pins  %8.3f to %8.3f um" $edge [llength [ports_in_order $patterns]] $low $high]
}
foreach {port centre size} $clock_pins {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    puts $bands [format "%-9s M6 rectangle (%.3f %.3f) (%.3f %.3f) um" $port \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $bands

# ================================================================ rows and taps
tapcell -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_1_floorplan
