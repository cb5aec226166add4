# ----------------------------------------------------------------------------
# place_global.tcl : global placement and design repair
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 3_1_scan_stitch

# ================================================================ broadcast rows
# Top only. Each flop of a row's broadcast register is fixed in the column
# beside that row's west bank, at the height of the bank pin of its name
# (chunk_word_q[5] drives msg_in_chunk_word[5]), so the placement that
# follows pulls the dispatch towards both copies and only the upper row's
# wires pass the notch corner. The row's error count return stage
# (g_return_stage[N]) is fixed with them, each flop at the height of its
# ret_out pin, so the wire from the pin to the flop stays short.
if {[info exists broadcast_rows]} {
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set halo [ord::microns_to_dbu $bank_halo]

    # Rows by their lower edge, each with the fixed cells that stand on it
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set rows $row_y [list [$row getOrient] {}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set row_y [$box yMin]
        if {[dict exists $rows $row_y]} {
            lassign [dict get $rows $row_y] orient taken
            lappend taken [list [$box xMin] [$box xMax]]
            dict set rows $row_y [list $orient $taken]
        }
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    foreach {number bank} $broadcast_rows {
        set bank_inst [$block findInst $bank]
        set east_edge [expr {[[$bank_inst getBBox] xMin] - $halo}]
        set pin_y [dict create]
        set return_y [dict create]
        foreach iterm [$bank_inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set box [$iterm getBBox]
            if {[string match msg_in_* $pin]} {
                dict set pin_y $pin [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[string match ret_out_*corr* $pin]} {
                dict set return_y $pin [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set pin_heights [dict values $pin_y]
        set low  [tcl::mathfunc::min {*}$pin_heights]
        set high [tcl::mathfunc::max {*}$pin_heights]

        set flops {}
        set width 0
        set prefix "u_dispatch.g_row\[$number\]."
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string first $prefix $name] != 0 || ![[$inst getMaster] isSequential]} {
                continue
            }
            set field [string range $name [string length $prefix] end]
            set y [expr {($low + $high) / 2}]
            if {[regexp {^(\w+)_q(\[\d+\])?} $field -> base bit]} {
                set pin "msg_in_$base$bit"
                if {[dict exists $pin_y $pin]} {
                    set y [dict get $pin_y $pin]
                }
            }
            lappend flops [list $inst $y]
            set width [expr {max($width, [[$inst getMaster] getWidth])}]
        }

        # Error count return stage, corr[4] by ret_out_corr[4]
        set prefix "g_return_stage\[$number\]."
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string first $prefix $name] != 0 || ![[$inst getMaster] isSequential]} {
                continue
            }
            set field [string range $name [string length $prefix] end]
            set y [expr {($low + $high) / 2}]
            if {[regexp {^(\w+)(\[\d+\])} $field -> base bit]} {
                set pin "ret_out_$base$bit"
                if {[dict exists $return_y $pin]} {
                    set y [dict get $return_y $pin]
                }
            }
            lappend flops [list $inst $y]
            set width [expr {max($width, [[$inst getMaster] getWidth])}]
        }
        set flops [lsort -integer -index 1 $flops]

        # Rows of the pin band, each filled westward from the bank's halo
        set band {}
        foreach row_y $row_ys {
            if {$row_y + $row_height > $low && $row_y < $high} {
                lappend band $row_y
            }
        }
        set per_row [expr {int(ceil(double([llength $flops]) / [llength $band]))}]
        set pitch [expr {int(ceil($width / $broadcast_fill / $site_width)) * $site_width}]
        set index 0
        foreach row_y $band {
            lassign [dict get $rows $row_y] orient taken
            set x [expr {$east_edge - $pitch}]
            set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_width) * $site_width}]
            for {set slot 0} {$slot < $per_row && $index < [llength $flops]} {incr slot} {
                # skip the taps and end caps of the row
                set clear 0
                while {!$clear} {
                    set clear 1
                    foreach interval $taken {
                        lassign $interval x0 x1
                        if {$x < $x1 && $x + $width > $x0} {
                            set x [expr {$x - $site_width}]
                            set clear 0
                        }
                    }
                }
                set inst [lindex $flops $index 0]
                $inst setOrient $orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                set x [expr {$x - $pitch}]
                incr index
            }
        }
        puts [format "broadcast row %d: %d flops fixed beside %s, %d rows of %d" \
                  $number [llength $flops] $bank [llength $band] $per_row]
    }
}

# Top only: the column between the lower row's broadcast registers and the
# notch corner is held to a lower density while the cells spread. The
# blockage goes again afterwards, since the taps under it fail the
# legality check.
set corner_blockage ""
if {[info exists corner_density]} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] == 0 && [$box yMax] == [[$block getDieArea] yMax]} {
            set notch_x [ord::dbu_to_microns [$box xMax]]
            set notch_y [ord::dbu_to_microns [$box yMin]]
        }
    }
    set bank_box [[$block findInst u_bank0] getBBox]
    set corner_blockage [create_blockage -max_density $corner_density -region [list $notch_x \
        [expr {[ord::dbu_to_microns [$bank_box yMin]] + 0.4 * [ord::dbu_to_microns [$bank_box dy]]}] \
        [expr {[ord::dbu_to_microns [$bank_box xMin]] - $bank_halo}] $notch_y]]
}

# The first placement ordered the chains, so this one starts from it.
set timing_driven [expr {![info exists place_timing_driven] || $place_timing_driven ? "-timing_driven" : ""}]
global_placement -incremental {*}$timing_driven -routability_driven -density $place_density

if {$corner_blockage ne ""} {
    odb::dbBlockage_destroy $corner_blockage
}

estimate_parasitics -placement
buffer_ports

# Nets from bank to bank (the message stream passed on and the returns)
# join abutting pins across the gap between a row's banks, where no cell can
# stand. Repair on the global routes took each with the banks' pass-through
# wires as one long net and buffered it in the row channel, which then
# overflowed (run record 10), so repair leaves them alone.
set between_banks 0
foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set blocks_only 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set blocks_only 0
            break
        }
    }
    if {$blocks_only} {
        $net setDoNotTouch 1
        incr between_banks
    }
}
puts "nets between banks left to their pins: $between_banks"

# The upper row's channel routes get their repeaters before any repair
# buffers them along the way.
if {[info exists channel_repeaters]} {
    source flow/channel_repeaters.tcl
}

repair_design

save_stage 3_2_place_global
