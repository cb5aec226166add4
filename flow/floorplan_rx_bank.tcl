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

# Channels of equal width between the column pairs and at both sides.
set pairs   [expr {[llength $macro_columns] / 2}]
set channel [expr {($core_x1 - $core_x0 - 2 * $pairs * $macro_width) / ($pairs + 1)}]

set placed {}
set column 0
foreach entry $macro_columns {
    lassign $entry orientation pattern count
    set pair [expr {$column / 2}]
    set pair_x [expr {$core_x0 + ($pair + 1) * $channel + $pair * 2 * $macro_width}]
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
        set y [expr {$core_y0 + $macro_base + $taken * $macro_height}]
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

# Mouths of the channels between the pairs, where their wires turn into the
# band above the columns: global placement keeps out of them, and only
# legalizing and repair put cells there. A density limit would serve better,
# but the check counts the taps under it as faults.
set column_top [expr {$core_y0 + $macro_base + 3 * $macro_height}]
lassign $mouth_reach below above
for {set pair 1} {$pair < $pairs} {incr pair} {
    set x1 [expr {$core_x0 + $pair * ($channel + 2 * $macro_width)}]
    create_blockage -region [list $x1 [expr {$column_top - $below}] [expr {$x1 + $channel}] [expr {$column_top + $above}]] \
        -soft
}

# ================================================================ pins
# West: broadcast in and returns out; east: the same pins in the same order.
set west [ports_in_order $west_pins]
set east [lmap name $west { string map {msg_in_ msg_out_ ret_out_ ret_in_} $name }]
lassign $west_span low high
place_ports_along $west west 0 [expr {$low * $height}] [expr {$high * $height - $core_margin}] $side_layers
place_ports_along $east east $width [expr {$low * $height}] [expr {$high * $height - $core_margin}] $side_layers

lassign $south_span low high
place_ports_along [ports_in_order $south_pins] south 0 [expr {$low * $width}] [expr {$high * $width}] $south_layers

lassign $north_span low high
place_ports_along [ports_in_order $north_pins] north $height [expr {$low * $width}] [expr {$high * $width}] $north_layers

set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose]} {
    error "ports without an edge: [lrange $loose 0 9]"
}

# ================================================================ rows and taps
tapcell -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_1_floorplan
