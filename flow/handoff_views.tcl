# ----------------------------------------------------------------------------
# handoff_views.tcl : integration views of a level's final layout
# ----------------------------------------------------------------------------

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set corners  [dict get {lef slow netlist slow func slow shift slow ss slow tt typical ff fast} $view]
source flow/common.tcl
read_db $::env(DB_FILE)
set block [ord::get_db_block]
file mkdir $view_dir

proc um {dbu} {
    set digits [expr {int(ceil(log10([[ord::get_db_tech] getDbUnitsPerMicron])))}]
    regsub {\.?0+$} [format %.${digits}f [ord::dbu_to_microns $dbu]] {} text
    return $text
}

proc lef_rect {x0 y0 x1 y1} {
    return "        RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Die less the notches, as rectangles in dbu: the die is cut into bands at
# every notch edge, and equal neighbouring bands are joined. A notch is a
# blockage that fills a corner of the die.
proc outline_rects {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notches {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set at_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
        set at_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        if {$at_x && $at_y} {
            lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set cuts [list [$die yMin] [$die yMax]]
    foreach notch $notches {
        lappend cuts [lindex $notch 1] [lindex $notch 3]
    }
    set cuts [lsort -integer -unique $cuts]
    set bands {}
    foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
        set spans [list [list [$die xMin] [$die xMax]]]
        foreach notch $notches {
            lassign $notch nx0 ny0 nx1 ny1
            if {$ny0 >= $y1 || $ny1 <= $y0} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$nx0 > $sx0} { lappend kept [list $sx0 [expr {min($sx1, $nx0)}]] }
                if {$nx1 < $sx1} { lappend kept [list [expr {max($sx0, $nx1)}] $sx1] }
            }
            set spans $kept
        }
        if {[llength $bands] && [lindex $bands end 2] eq $spans && [lindex $bands end 1] == $y0} {
            lset bands end 1 $y1
        } else {
            lappend bands [list $y0 $y1 $spans]
        }
    }
    set rects {}
    foreach band $bands {
        lassign $band y0 y1 spans
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 > $x0} {
                lappend rects [list $x0 $y0 $x1 $y1]
            }
        }
    }
    return $rects
}

# Supply shapes on a layer, from the net's special wiring
proc supply_rects {net_name layer_name} {
    set rects {}
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend rects [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $rects
}

switch $view {
    lef {
        # The tool's abstract obstructs each used layer over the whole die
        # box. Its obstructions are cut back to the outline, so that a notch
        # stays free for the block that fills it, and the supply pins get the
        # strap layers that the abstract leaves out.
        set draft $view_dir/$level.draft.lef
        write_abstract_lef -bloat_occupied_layers $draft
        set outline [outline_rects]
        set extra [dict create]
        foreach net {VDD VSS} {
            set pin_layers {}
            set bterm [$block findBTerm $net]
            if {$bterm ne "NULL"} {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend pin_layers [[$box getTechLayer] getName]
                    }
                }
            }
            foreach layer $::env(POWER_PIN_LAYERS) {
                if {$layer in $pin_layers} {
                    continue
                }
                set rects [supply_rects $net $layer]
                if {![llength $rects]} {
                    error "$net has no shapes on $layer"
                }
                dict set extra $net $layer $rects
            }
        }

        set source [open $draft]
        set lines [split [string trimright [read $source] \n] \n]
        close $source
        set output [open $view_dir/$level.lef w]
        set pin ""
        set in_obs 0
        foreach line $lines {
            if {[regexp {^  PIN (\S+)} $line -> pin]} {
            } elseif {[regexp {^  END } $line]} {
                set pin ""
            } elseif {[regexp {^  OBS} $line]} {
                set in_obs 1
            } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
                set in_obs 0
            }
            if {$in_obs && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
                foreach rect $outline {
                    lassign $rect ox0 oy0 ox1 oy1
                    set cut [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] \
                                 [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
                    if {[lindex $cut 2] > [lindex $cut 0] && [lindex $cut 3] > [lindex $cut 1]} {
                        puts $output "     [string trim [lef_rect {*}$cut]]"
                    }
                }
                continue
            }
            if {$pin ne "" && [dict exists $extra $pin] && [regexp {^    END\s*$} $line]} {
                dict for {layer rects} [dict get $extra $pin] {
                    puts $output "      LAYER $layer ;"
                    foreach rect $rects {
                        puts $output [lef_rect {*}$rect]
                    }
                }
            }
            puts $output $line
        }
        close $output
        file delete $draft
        puts "outline rectangles: [llength $outline]"
        dict for {net layers} $extra {
            dict for {layer rects} $layers {
                puts "$net pins added on $layer: [llength $rects]"
            }
        }
    }
    netlist {
        # Cells with supply pins only (taps, fill) leave this session's copy.
        set removed 0
        foreach inst [$block getInsts] {
            set signal 0
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "physical cells left out: $removed"
        write_verilog $view_dir/$level.v
    }
    func - shift {
        # The constraints as the timer reads them in this mode, with the port
        # budgets resolved against this layout's clock arrivals at SS.
        set_layout_rules
        load_parasitics extracted
        set ::env(SIGNOFF_MODE) $view
        set ::clock_tree_built 1
        read_constraints
        write_sdc -digits 4 $view_dir/${level}_$view.sdc
    }
    default {
        # One corner in the session, and no driving cells on the ports (make
        # sets NO_PORT_DRIVERS), as for the bank's own views. The extraction
        # rules hold one corner, so the three parasitics files differ only
        # in the session that wrote them.
        set_layout_rules
        load_parasitics extracted
        write_spef $view_dir/${level}_$view.spef
        set ::clock_tree_built 1
        read_constraints
        write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
    }
}
