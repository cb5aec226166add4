# ----------------------------------------------------------------------------
# floorplan_rx_steer.tcl : L outline, banks, io buffer, pins and taps
# ----------------------------------------------------------------------------

source flow/common.tcl
open_netlist $build/synth/netlist.v

set db    [ord::get_db]
set block [ord::get_db_block]

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ================================================================ outline
# The banks set the height, the aspect sets the width, and the column beside
# the notch takes what is left of the width.
set bank_master [$db findMaster rx_bank]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

set height [snap [expr {2 * $core_margin + $strip_bottom + 2 * $bank_height + $row_channel + $strip_top}] 0.27]
set width  [snap [expr {$aspect * $height}] 0.054]
lassign $notch_share width_share height_share
set notch_x [snap [expr {$width_share * $width}] 0.054]
set notch_y [snap [expr {$height_share * $height}] 0.27]

lassign $bank_grid grid_x grid_y
set lower_y [snap [expr {$core_margin + $strip_bottom}] $grid_y]
set upper_y [snap [expr {$lower_y + $bank_height + $row_channel}] $grid_y]
set east_x  [snap_down [expr {$width - $core_margin - $strip_east - $bank_width}] $grid_x]
set west_x  [snap_down [expr {$east_x - $bank_gap - $bank_width}] $grid_x]
set column  [expr {$west_x - $notch_x}]

puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, column %.2f um" \
          $width $height $notch_x [expr {$height - $notch_y}] $column]
if {$column < $column_least} {
    error [format "column %.2f um is under %.1f um: widen the banks' aspect" $column $column_least]
}
if {$notch_y < $lower_y + $bank_height || $notch_y > $upper_y} {
    error "the row channel misses the notch corner"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source flow/tracks.tcl
set_layout_rules

# ================================================================ notch
# The link controller sits in the notch, so it is blocked on every layer and
# the rows that reach into it are cut back to its right edge. Rows stop two
# rows short of the notch, so that their top rails stay clear of its blockage
# and the notch pins have room.
set row_limit [expr {$notch_y - 0.54}]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set row_top [ord::dbu_to_microns [expr {$row_y + [$site getHeight]}]]
    if {$row_top <= $row_limit + 1e-6 || [ord::dbu_to_microns $row_x] >= $notch_x} {
        continue
    }
    set site_width [$site getWidth]
    set start [expr {int(ceil(double([ord::microns_to_dbu $notch_x] - $row_x) / $site_width))}]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {[$row getSiteCount] - $start}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$row_x + $start * $site_width}] $row_y \
        $orient HORIZONTAL $count $site_width
}

create_blockage -region [list 0 $notch_y $notch_x $height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            0 [ord::microns_to_dbu $notch_y] [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $height]
    }
}

# ================================================================ banks
foreach {name row side orientation} $banks {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# The gap between the banks of a row carries only the abutting pins' wires.
create_blockage -region [list [expr {$west_x + $bank_width}] $lower_y $east_x [expr {$upper_y + $bank_height}]]

# ================================================================ io buffer
set io_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend io_macros [$inst getName]
    }
}
set io_macros [lsort -dictionary $io_macros]
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]

# Each pair is moved by under half an M5 pitch so that the west edge of its
# R0 column's pins lies at macro_pin_phase of the pitch east of a track, as
# in the bank, where other places left the router's vias to the pins touching
# the macros' supply bars; the MY column abuts it.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [ord::dbu_to_microns $m5_origin]
set m5_step   [ord::dbu_to_microns $m5_step]

# Rows of pairs fill the west part of the hub from the notch's bottom edge
# down, the last unit holding a single register file.
set units [expr {([llength $io_macros] + 1) / 2}]
set per_row [expr {($units + $io_macro_rows - 1) / $io_macro_rows}]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set index 0
foreach name $io_macros {
    set unit [expr {$index / 2}]
    set row  [expr {$unit / $per_row}]
    set slot [expr {$unit % $per_row}]
    set in_row [expr {min($per_row, $units - $row * $per_row)}]
    set channel [expr {($io_macro_span - 2 * $in_row * $macro_width) / ($in_row + 1)}]
    set unit_x [expr {$core_margin + ($slot + 1) * $channel + 2 * $slot * $macro_width}]
    set phase [expr {($unit_x - $m5_origin) / $m5_step - floor(($unit_x - $m5_origin) / $m5_step)}]
    set shift [expr {$macro_pin_phase - $phase}]
    set unit_x [expr {round(($unit_x + ($shift - round($shift)) * $m5_step) * 1000) / 1000.0}]
    set x [expr {$unit_x + ($index % 2) * $macro_width}]
    set top [expr {$notch_y - $io_macro_top_gap - $row * ($macro_height + $io_macro_row_gap)}]
    set y [snap_down [expr {$top - $macro_height}] 0.27]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# ================================================================ pins
# Link controller side: the notch's bottom edge. The pins end 0.1 um short of
# the notch's blockage, a wire spacing on every pin layer. The clocks take
# M7 tracks of their own at the east end, by the notch corner.
set clock_span [expr {([llength $clock_pins] + 1) * $clock_pin_pitch}]
place_ports_along [ports_in_order $notch_pins] north [expr {$notch_y - 0.1}] \
    [expr {$core_margin + 1.0}] [expr {$notch_x - 1.0 - $clock_span}] $notch_layers
set clock_layer [[ord::get_db_tech] findLayer $clock_pin_layer]
set clock_width [ord::dbu_to_microns [$clock_layer getWidth]]
set clock_depth [expr {4 * $clock_width}]
set index 0
foreach port $clock_pins {
    incr index
    set x [on_track $clock_pin_layer x [expr {$notch_x - 1.0 - $index * $clock_pin_pitch}]]
    place_pin -pin_name $port -layer $clock_pin_layer \
        -location [list $x [expr {$notch_y - 0.1 - $clock_depth / 2}]] \
        -pin_size [list $clock_width $clock_depth]
}

# Channel ports: straight under the bank pin they come from. The lower row's
# ports take the bank pin's own layer and track. The upper row's take M7,
# whose route comes down from the row channel over the lower bank, each on a
# track of its own.
set m7 [[ord::get_db_tech] findLayer $upper_ch_layer]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
foreach {name row side orientation} $banks {
    set inst [$block findInst $name]
    set number [string range $name end end]
    set wanted {}
    foreach port [ports_in_order ch${number}_*] {
        set bank_pin [string replace $port 0 [string length ch$number]-1 ch]
        set box [[$inst findITerm $bank_pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set shape [lindex [[lindex [[[$inst findITerm $bank_pin] getMTerm] getMPins] 0] getGeometry] 0]
        lappend wanted [list $port $x [$shape getTechLayer]]
    }
    set previous -1
    foreach item [lsort -integer -index 1 $wanted] {
        lassign $item port x bank_layer
        if {$row eq "lower"} {
            set layer $bank_layer
        } else {
            set layer $m7
            set track [expr {max(round(double($x - $m7_origin) / $m7_step), $previous + 1)}]
            set previous $track
            set x [expr {$m7_origin + $track * $m7_step}]
        }
        set pin_width [ord::dbu_to_microns [$layer getWidth]]
        set pin_depth [expr {4 * $pin_width}]
        place_pin -pin_name $port -layer [$layer getName] \
            -location [list [ord::dbu_to_microns $x] [expr {$pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
    }
}

# Resets of core and axi and the test ports on the west edge under the
# notch; AXI4-Lite on the east edge at the row channel.
place_ports_along [ports_in_order $west_pins] west 0 \
    [expr {$core_margin + 2.0}] [expr {$notch_y - 2.0}] $side_layers
place_ports_along [ports_in_order $east_pins] east $width \
    [expr {$lower_y + $bank_height}] $upper_y $side_layers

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
tapcell -distance 25 -halo_width_x $bank_halo -halo_width_y $bank_halo \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_1_floorplan
