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
