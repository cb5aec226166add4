# ----------------------------------------------------------------------------
# channel_repeaters.tcl : repeaters for the upper row's channel routes
# ----------------------------------------------------------------------------
# The upper banks' channel pins lie on their south edge, in the row
# channel, and their routes come down on M7 over the lower bank to the
# bottom ports, about 165 um. Each gets one repeater in the row channel
# right under its pin, so that the bank drives only the few microns to it
# and the repeater drives the route (the bank driving 170 um of M7 had
# 0.54 ns of slew at sign-off, run record 11). They go in before the first
# repair, and later repairs keep them and leave both halves of each route
# alone: the placement's estimate takes the mean wire, nearly three times
# M7's resistance, and a first repair had put over 3,000 buffers on these
# routes into the strips, where they overflowed. These routes are judged at
# global route.

set block [ord::get_db_block]
set lower_top    [[[$block findInst u_bank0] getBBox] yMax]
set upper_bottom [[[$block findInst [lindex $channel_repeaters 0]] getBBox] yMin]
set channel_y    [ord::dbu_to_microns [expr {($lower_top + $upper_bottom) / 2}]]

# The port buffer that a bank output drives alone, if any
proc port_buffer_of {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
        return ""
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
            continue
        }
        if {![string match output* [$inst getName]]} {
            return ""
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set port_net [$output getNet]
                if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1
                    && [llength [$port_net getITerms]] == 1} {
                    return $inst
                }
            }
        }
    }
    return ""
}

# A channel input's port buffer may drive other loads than the bank pin or
# its repeater: the io path's registered copy of the channel readies
# (returned_taken) hangs on each chN_ready. On an upper bank's input that
# net is kept untouched from the port buffer to the repeater, so a load
# there gets no repair buffer: the copy of ch3_ready, 80 um off the route,
# had 333 ps of slew at sign-off against 320 (run record 19). Those loads
# go behind a buffer of their own beside the net's driver, whose net the
# repairs may buffer, and the untouched net keeps only the driver, the
# repeater and that buffer. The lower banks' inputs get the same, so that
# the port buffer of every chN_ready drives the bank's way alone.
proc split_side_loads {kept_pin} {
    global channel_tap
    set net [get_nets -of_objects $kept_pin]
    set others {}
    set driver ""
    foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} {
            set driver $net_pin
        } elseif {[get_full_name $net_pin] ne [get_full_name $kept_pin]} {
            lappend others $net_pin
        }
    }
    if {![llength $others]} {
        return 0
    }
    if {$driver eq ""} {
        error "channel input net [get_full_name $net] has no driving cell"
    }
    set box [[[ord::get_db_block] findITerm [get_full_name $driver]] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $channel_tap -load_pins $others -location $location -buffer_name channel_tap
    return [llength $others]
}

set repeaters 0
set merged 0
foreach bank $channel_repeaters {
    set inst [$block findInst $bank]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match ch_* $pin] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set bank_pin [get_pins $bank/$pin]
        set port_buffer [port_buffer_of [$iterm getNet]]
        if {$port_buffer ne ""} {
            # The output's port buffer becomes its repeater: moved under the
            # bank pin and sized up, it drives the port over the whole route.
            # With a repeater of its own ahead of it, the port buffers filled
            # the bottom strip and 20 routes left M7 there to reach them.
            set master [[ord::get_db] findMaster $channel_repeater]
            set half [expr {[$master getWidth] / 2}]
            $port_buffer swapMaster $master
            $port_buffer setLocation [expr {[ord::microns_to_dbu $x] - $half}] [ord::microns_to_dbu $channel_y]
            $port_buffer setPlacementStatus PLACED
            set buffer [get_cells [$port_buffer getName]]
            incr merged
        } elseif {[$iterm isOutputSignal]} {
            set buffer [insert_buffer -buffer_cell $channel_repeater -net [get_nets -of_objects $bank_pin] \
                            -location [list $x $channel_y] -buffer_name channel_repeater]
        } else {
            set buffer [insert_buffer -buffer_cell $channel_repeater -load_pins $bank_pin \
                            -location [list $x $channel_y] -buffer_name channel_repeater]
            split_side_loads [get_pins -of_objects $buffer -filter "direction == input"]
        }
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
        foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
            set far 1
            foreach net_pin [get_pins -of_objects $net] {
                if {[get_full_name $net_pin] eq "$bank/$pin"} {
                    set far 0
                }
            }
            if {$far} {
                set_net_routing -layers $channel_route_layers $net
            }
        }
        incr repeaters
    }
}
puts "channel repeaters: $repeaters at y = $channel_y um, $merged of them port buffers"

# The lower banks' channel inputs, which have no repeater
set split 0
foreach {bank row side orientation} $banks {
    if {$bank in $channel_repeaters} {
        continue
    }
    foreach iterm [[$block findInst $bank] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match ch_* $pin] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr split [split_side_loads [get_pins $bank/$pin]]
        }
    }
}
set taps 0
foreach inst [$block getInsts] {
    if {[string match channel_tap* [$inst getName]]} {
        incr taps
    }
}
puts "channel taps: $taps, for the side loads of the channel inputs"
