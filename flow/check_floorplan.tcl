# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets against a layout
# ----------------------------------------------------------------------------
# Reads a level's DEF with its LEF views and the level's settings, and holds
# both to the floorplan and scan targets. Every failed target is listed, and
# the run exits with 1 if any failed or a check could not run.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set def   $::env(DEF_FILE)

# ================================================================ targets
set target(utilization)  0.63
set target(start_margin) 0.01
set target(placed_most)  0.85
set target(slvt_most)    0.35
set target(aspect)       1.5
set target(notch)        {0.4 0.5}
set target(channel_most) 12.0
set target(strip)        {5.0 8.1}
set target(column_least) 45.0
set target(mirror_grid)  {0.432 0.192}
set target(band_least)   40.0
set target(clock_reach)  0.1
set target(clock_layer)  M6
set target(top_layer)    [dict create rx_bank M6 rx_steer M7]
set target(supply_layer) [dict create rx_bank M6 rx_steer M9]
set target(chains)       [dict create \
    rx_bank  {clk_link {0 1} clk_core {2 3}} \
    rx_steer {clk_link {16 17} clk_core {18 19} clk_axi {20}}]
set target(banks)        {u_bank0 lower west R0 u_bank1 lower east R0 u_bank2 upper west R0 u_bank3 upper east R0}
set target(clock_reach)  5.0
set target(broadcast)    {0 u_bank0 1 u_bank2}

set failures {}
set passes 0

proc check {name condition detail} {
    global failures passes
    if {$condition} {
        incr passes
        puts "pass  $name"
    } else {
        lappend failures "$name: $detail"
        puts "FAIL  $name: $detail"
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Whether two boxes, each {x0 y0 x1 y1}, share some area.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ================================================================ layout
set status [catch {
    foreach file $::env(LEF_FILES) {
        read_lef $file
    }
    read_def $def
    source flow/$level.tcl

    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    set width  [um [$die xMax]]
    set height [um [$die yMax]]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    # ------------------------------------------------------------ cells
    set cells 0.0
    set placed_cells 0
    set macro_area 0.0
    set counts [dict create R 0 L 0 SL 0]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set cells [expr {$cells + $area}]
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
            incr placed_cells
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set utilization [expr {($cells + $macro_area) / $core_area}]

    # A floorplan has its standard cells still unplaced.
    set floorplan [expr {$placed_cells == 0}]
    if {$floorplan} {
        if {$level eq "rx_bank"} {
            check utilization [expr {abs($utilization - $target(utilization)) <= $target(start_margin)}] \
                [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(utilization)}]]
        }
    } else {
        check utilization [expr {$utilization <= $target(placed_most)}] \
            [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(placed_most)}]]
    }
    puts [format "      utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
              [expr {100 * $utilization}] $cells $macro_area $core_area]
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    if {$total > 0} {
        set slvt [expr {double([dict get $counts SL]) / $total}]
        check slvt_share [expr {$slvt <= $target(slvt_most)}] [format "SLVT %.1f%% of cells" [expr {100 * $slvt}]]
    }

    # ------------------------------------------------------------ routing layers
    set top_layer [dict get $target(top_layer) $level]
    check routing_layers [expr {[lindex $routing_layers end] eq $top_layer}] \
        "settings route up to [lindex $routing_layers end], target $top_layer"
    set high_pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [dict get $target(supply_layer) $level] : $top_layer}]
                if {[layer_level $layer] > [layer_level $limit]} {
                    lappend high_pins "[$bterm getName] on $layer"
                }
            }
        }
    }
    check pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above their layer, first [lrange $high_pins 0 2]"

    # ------------------------------------------------------------ macros
    set overlaps 0
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
        foreach other $macros {
            if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
                incr overlaps
            }
        }
    }
    check macros_inside [expr {![llength $outside]}] "outside the core: [lrange $outside 0 3]"
    check macros_apart [expr {$overlaps == 0}] "$overlaps overlapping pairs"

    # Register files face a free channel with their pin edge.
    set register_files [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
    }]
    set blocked {}
    foreach inst $register_files {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY}} {
            lappend blocked "[$inst getName] is $orientation"
            continue
        }
        set reach [ord::microns_to_dbu 2.0]
        if {$orientation eq "R0"} {
            set face [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
        }
        foreach other $macros {
            if {$other ne $inst && [overlap $face [corners [$other getBBox]]]} {
                lappend blocked "[$inst getName] faces [$other getName]"
            }
        }
    }
    check macro_orientation [expr {![llength $blocked]}] "[llength $blocked]: [lrange $blocked 0 2]"

    # No standard cell inside a macro's halo.
    set halo [ord::microns_to_dbu [expr {[info exists macro_halo] ? $macro_halo : 1.0}]]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [corners [$inst getBBox]]
        foreach macro $macros {
            lassign [corners [$macro getBBox]] x0 y0 x1 y1
            if {[overlap $box [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]]} {
                incr intruders
            }
        }
    }
    check macro_keep_out [expr {$intruders == 0}] "$intruders cells inside a macro halo"

    # ------------------------------------------------------------ level outline and pins
    proc pin_box {bterm} {
        return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    }
    proc edge_of {bterm width height} {
        set box [pin_box $bterm]
        if {[um [$box xMin]] <= 0.001} { return west }
        if {[um [$box xMax]] >= $width - 0.001} { return east }
        if {[um [$box yMin]] <= 0.001} { return south }
        if {[um [$box yMax]] >= $height - 0.001} { return north }
        return inside
    }

    set wrong {}
    if {$level eq "rx_bank"} {
        lassign $die_size want_width want_height
        check die_size [expr {abs($width - $want_width) < 0.001 && abs($height - $want_height) < 0.001}] \
            "die $width x $height, settings $want_width x $want_height"
        lassign $target(mirror_grid) grid_x grid_y
        set on_grid [expr {abs($width / $grid_x - round($width / $grid_x)) < 1e-6
                        && abs($height / $grid_y - round($height / $grid_y)) < 1e-6}]
        check mirror_grid $on_grid "die $width x $height is off the $grid_x x $grid_y grid"

        # Register files hang from the north edge of the core, over a logic
        # band along the south edge.
        set lowest [um [$core yMax]]
        set hanging {}
        foreach inst $register_files {
            set box [$inst getBBox]
            set lowest [expr {min($lowest, [um [$box yMin]])}]
            set held [expr {[um [$core yMax]] - [um [$box yMax]] < 0.1}]
            foreach other $register_files {
                set above [$other getBBox]
                if {[$above xMin] == [$box xMin] && [$above yMin] == [$box yMax]} {
                    set held 1
                }
            }
            if {!$held} {
                lappend hanging [$inst getName]
            }
        }
        check macros_north [expr {![llength $hanging]}] "[llength $hanging] register files off the north edge: [lrange $hanging 0 2]"
        set band [expr {$lowest - [um [$core yMin]]}]
        check logic_band [expr {$band >= $target(band_least)}] [format "logic band %.2f um under the register files" $band]

        # M6 supply straps, for the clock pins that the top reaches between them
        set straps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq $target(clock_layer)} {
                        lappend straps [corners $wire]
                    }
                }
            }
        }

        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set edge [edge_of $bterm $width $height]
            set box [pin_box $bterm]
            set y [um [$box yMax]]
            if {[string match msg_in_* $name] || [string match ret_out_* $name]} {
                set ok [expr {$edge eq "west" && $y <= $height / 2}]
            } elseif {[string match msg_out_* $name] || [string match ret_in_* $name]} {
                set ok [expr {$edge eq "east" && $y <= $height / 2}]
            } elseif {[string match ch_* $name]} {
                set ok [expr {$edge eq "south"}]
            } elseif {$name in {clk_link clk_core}} {
                set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
                set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
                set ok [expr {$edge eq "inside" && [[$box getTechLayer] getName] eq $target(clock_layer)
                              && abs($centre_x - $width / 2) <= $target(clock_reach) * $width
                              && abs($centre_y - $height / 2) <= $target(clock_reach) * $height}]
                set spacing [[$box getTechLayer] getSpacing]
                set reach [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                               [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
                foreach other [concat [lmap inst $register_files { corners [$inst getBBox] }] $straps] {
                    if {[overlap $reach $other]} {
                        set ok 0
                    }
                }
            } else {
                set ok [expr {$edge eq "north"}]
            }
            if {!$ok} {
                lappend wrong "$name on $edge"
            }
        }
        check pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their side: [lrange $wrong 0 3]"

        # The east edge repeats the west edge pin by pin.
        set misaligned {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp {^(msg_in_|ret_out_)} $name]} {
                continue
            }
            set twin [$block findBTerm [string map {msg_in_ msg_out_ ret_out_ ret_in_} $name]]
            set box [pin_box $bterm]
            set twin_box [pin_box $twin]
            if {[$box yMin] != [$twin_box yMin] || [[$box getTechLayer] getName] ne [[$twin_box getTechLayer] getName]} {
                lappend misaligned $name
            }
        }
        check pin_pairs [expr {![llength $misaligned]}] "[llength $misaligned] west pins without their east twin"
    } else {
        check aspect [expr {abs($width / $height - $target(aspect)) < 0.01}] [format "aspect %.3f" [expr {$width / $height}]]

        # Notch: its share of the box, blocked on every routing layer, and no
        # rows, cells or pins in it.
        lassign $target(notch) width_share height_share
        set notch_x 0.0
        set notch_y $height
        set blocked_layers {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[um [$box xMin]] <= 0.001 && [um [$box yMax]] >= $height - 0.001} {
                lappend blocked_layers [[$box getTechLayer] getName]
                set notch_x [expr {max($notch_x, [um [$box xMax]])}]
                set notch_y [expr {min($notch_y, [um [$box yMin]])}]
            }
        }
        check notch_size [expr {abs($notch_x / $width - $width_share) < 0.01
                                && abs(($height - $notch_y) / $height - $height_share) < 0.01}] \
            [format "notch %.2f x %.2f um in a %.2f x %.2f um box" $notch_x [expr {$height - $notch_y}] $width $height]
        set open_layers {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
                lappend open_layers [$layer getName]
            }
        }
        check notch_blocked [expr {![llength $open_layers]}] "open layers in the notch: $open_layers"
        set in_notch 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[um [$box xMin]] < $notch_x - 0.001 && [um [$box yMax]] > $notch_y + 0.001} {
                incr in_notch
            }
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$inst getPlacementStatus] ne "NONE" && [um [$box xMin]] < $notch_x - 0.001 && [um [$box yMax]] > $notch_y + 0.001} {
                incr in_notch
            }
        }
        check notch_empty [expr {$in_notch == 0}] "$in_notch rows and cells in the notch"

        # Banks: rows, sides and orientations, channel, strips, column.
        set bank_box [dict create]
        foreach {name row side orientation} $target(banks) {
            set inst [$block findInst $name]
            check orientation_$name [expr {$inst ne "NULL" && [$inst getOrient] eq $orientation}] \
                "[expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}], target $orientation"
            if {$inst ne "NULL"} {
                dict set bank_box $name [$inst getBBox]
            }
        }
        if {[dict size $bank_box] == 4} {
            set b0 [dict get $bank_box u_bank0]
            set b1 [dict get $bank_box u_bank1]
            set b2 [dict get $bank_box u_bank2]
            set b3 [dict get $bank_box u_bank3]
            check bank_rows [expr {[$b0 yMin] == [$b1 yMin] && [$b2 yMin] == [$b3 yMin] && [$b0 xMin] == [$b2 xMin]
                                   && [$b1 xMin] == [$b3 xMin] && [$b0 xMin] < [$b1 xMin] && [$b0 yMin] < [$b2 yMin]}] \
                "banks are not in two rows of west and east"
            set channel [um [expr {[$b2 yMin] - [$b0 yMax]}]]
            check row_channel [expr {$channel > 0 && $channel <= $target(channel_most)}] [format "row channel %.2f um" $channel]
            check channel_at_corner [expr {[um [$b0 yMax]] <= $notch_y && [um [$b2 yMin]] >= $notch_y}] \
                [format "channel %.2f to %.2f um misses the notch corner at %.2f um" [um [$b0 yMax]] [um [$b2 yMin]] $notch_y]
            set gap [um [expr {[$b1 xMin] - [$b0 xMax]}]]
            check bank_gap [expr {$gap >= 0 && $gap <= $target(channel_most)}] [format "gap between banks %.2f um" $gap]
            set column [expr {[um [$b0 xMin]] - $notch_x}]
            check column [expr {$column >= $target(column_least)}] [format "column %.2f um" $column]
            lassign $target(strip) strip_least strip_most
            set bottom [um [expr {[$b0 yMin] - [$core yMin]}]]
            set top [um [expr {[$core yMax] - [$b2 yMax]}]]
            check bottom_strip [expr {$bottom >= $strip_least && $bottom <= $strip_most}] [format "bottom strip %.2f um" $bottom]
            check top_strip [expr {$top >= $strip_least && $top <= $strip_most}] [format "top strip %.2f um" $top]
            lassign $target(mirror_grid) grid_x grid_y
            set off_grid {}
            dict for {name box} $bank_box {
                foreach value [list [expr {[um [$box xMin]] / $grid_x}] [expr {[um [$box yMin]] / $grid_y}]] {
                    if {abs($value - round($value)) > 1e-6} {
                        lappend off_grid $name
                    }
                }
            }
            check bank_grid [expr {![llength $off_grid]}] "off the $grid_x x $grid_y grid: [lsort -unique $off_grid]"
        }

        # io buffer register files under the notch.
        set astray {}
        foreach inst $register_files {
            set box [$inst getBBox]
            if {[um [$box xMax]] > $notch_x || [um [$box yMax]] > $notch_y} {
                lappend astray [$inst getName]
            }
        }
        check io_macros [expr {[llength $register_files] == 17 && ![llength $astray]}] \
            "[llength $register_files] register files, [llength $astray] outside the hub"

        # Pins by edge.
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set box [pin_box $bterm]
            set edge [edge_of $bterm $width $height]
            if {[regexp {^(flit_|credit_|io_|rst_link_n$)} $name]} {
                set ok [expr {$edge eq "inside" && [um [$box yMax]] <= $notch_y && [um [$box yMax]] >= $notch_y - 0.5
                              && [um [$box xMax]] <= $notch_x}]
            } elseif {[regexp {^clk_(link|core|axi)$} $name]} {
                # at the notch corner, where the clock trunks start
                set ok [expr {$edge eq "inside" && [um [$box yMax]] <= $notch_y && [um [$box yMax]] >= $notch_y - 0.5
                              && [um [$box xMax]] <= $notch_x && [um [$box xMin]] >= $notch_x - $target(clock_reach)}]
            } elseif {[regexp {^ch([0-3])_} $name -> number]} {
                set under [dict get $bank_box u_bank$number]
                set ok [expr {$edge eq "south" && [$box xMin] >= [$under xMin] && [$box xMax] <= [$under xMax]}]
            } elseif {[string match axi_* $name]} {
                set ok [expr {$edge eq "east" && [$box yMin] >= [$b0 yMax] && [$box yMax] <= [$b2 yMin]}]
            } else {
                set ok [expr {$edge eq "west"}]
            }
            if {!$ok} {
                lappend wrong "$name on $edge"
            }
        }
        check pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their side: [lrange $wrong 0 3]"

        # Each row's broadcast registers in the column beside its west bank,
        # within the height of that bank's message pins.
        if {!$floorplan} {
            foreach {number name} $target(broadcast) {
                set bank [dict get $bank_box $name]
                set low [$bank yMax]
                set high [$bank yMin]
                foreach iterm [[$block findInst $name] getITerms] {
                    if {[string match msg_in_* [[$iterm getMTerm] getName]]} {
                        set low [expr {min($low, [[$iterm getBBox] yMin])}]
                        set high [expr {max($high, [[$iterm getBBox] yMax])}]
                    }
                }
                set prefix "u_dispatch.g_row\[$number\]."
                set count 0
                set astray 0
                foreach inst [$block getInsts] {
                    if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0
                        || ![[$inst getMaster] isSequential]} {
                        continue
                    }
                    incr count
                    set box [$inst getBBox]
                    if {[um [$box xMin]] < $notch_x || [$box xMax] > [$bank xMin]
                        || [$box yMin] < $low - [ord::microns_to_dbu 1.0] || [$box yMax] > $high + [ord::microns_to_dbu 1.0]} {
                        incr astray
                    }
                }
                check broadcast_row$number [expr {$count > 0 && $astray == 0}] \
                    "$astray of $count registers away from the message pins of $name"
            }
        }
    }

    # ------------------------------------------------------------ scan chains
    if {!$floorplan} {
        proc clock_port {iterm} {
            set net [$iterm getNet]
            for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        return [$bterm getName]
                    }
                }
                set next "NULL"
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        set inst [$driver getInst]
                        set master [[$inst getMaster] getName]
                        if {[regexp {^ICG} $master]} {
                            set next [[$inst findITerm CLK] getNet]
                        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                            set next [[$inst findITerm A] getNet]
                        }
                    }
                }
                set net $next
            }
            return ""
        }

        # The net behind a pin once the buffers and inverter pairs that
        # repair put in are passed over (repair also uses clock inverters on
        # the scan enable tree); an odd count of inverters shows.
        proc net_name {term} {
            set net [$term getNet]
            set inverted 0
            for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
                set next "NULL"
                foreach driver [$net getITerms] {
                    set master [[[$driver getInst] getMaster] getName]
                    if {[$driver isOutputSignal] && [regexp {^(BUF|INV|CKINV)} $master]} {
                        set next [[[$driver getInst] findITerm A] getNet]
                        set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
                    }
                }
                if {$next eq "NULL"} {
                    break
                }
                set net $next
            }
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            return [expr {$inverted ? "$name inverted" : $name}]
        }

        # A flop with a set or reset takes the chain through the scan
        # multiplexer ahead of its D pin (B1 the chain, B2 scan_en); a scan
        # flop through its own SI and SE pins.
        proc scan_terms {inst} {
            if {[$inst findITerm SI] ne "NULL"} {
                return [list [$inst findITerm SI] [$inst findITerm SE]]
            }
            set net [[$inst findITerm D] getNet]
            for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
                set driver "NULL"
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL"} {
                    break
                }
                if {[string match scan_mux_* [$driver getName]]} {
                    return [list [$driver findITerm B1] [$driver findITerm B2]]
                }
                if {![regexp {^BUF} [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            return {}
        }

        set listing [open $build/scan_chains.txt]
        set chains [dict create]
        while {[gets $listing line] >= 0} {
            lassign $line number port position name
            dict lappend chains $number [list $port $name]
        }
        close $listing

        set expected [dict get $target(chains) $level]
        set numbered [dict create]
        dict for {port numbers} $expected {
            foreach number $numbers {
                dict set numbered $number $port
            }
        }
        check scan_settings [expr {$scan_chains eq $expected}] "settings $scan_chains, target $expected"

        set mixed {}
        set broken {}
        set in_chain [dict create]
        set scan_en [net_name [$block findBTerm scan_en]]
        dict for {number links} $chains {
            set want [dict get $numbered $number]
            set previous [net_name [$block findBTerm "scan_in\[$number\]"]]
            foreach link $links {
                lassign $link port name
                set inst [$block findInst $name]
                dict set in_chain $name 1
                if {[clock_port [$inst findITerm CLK]] ne $want} {
                    lappend mixed "chain $number: $name"
                }
                set terms [scan_terms $inst]
                if {![llength $terms]} {
                    lappend broken "chain $number at $name: no scan input"
                } elseif {[net_name [lindex $terms 0]] ne $previous || [net_name [lindex $terms 1]] ne $scan_en} {
                    lappend broken "chain $number at $name"
                }
                set previous [net_name [$inst findITerm QN]]
            }
            if {[net_name [$block findBTerm "scan_out\[$number\]"]] ne $previous} {
                lappend broken "chain $number: scan_out"
            }

            # The last flop must not take its data from another clock port.
            set last [$block findInst [lindex $links end 1]]
            set net [[$last findITerm D] getNet]
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
                    if {[clock_port [[$driver getInst] findITerm CLK]] ne $want} {
                        lappend broken "chain $number ends on a synchronizer's first stage"
                    }
                }
            }
        }
        set loose 0
        foreach inst [$block getInsts] {
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
                incr loose
            }
        }
        check chain_domains [expr {![llength $mixed]}] "[llength $mixed] flops on another clock: [lrange $mixed 0 2]"
        check chain_links [expr {![llength $broken]}] "[llength $broken]: [lrange $broken 0 2]"
        check chain_cover [expr {$loose == 0}] "$loose flops in no chain"
    }
} message]

if {$status} {
    lappend failures "the check could not run: $message"
    puts "FAIL  $message"
}
puts "[expr {$passes}] passed, [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
