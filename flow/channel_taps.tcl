# ----------------------------------------------------------------------------
# channel_taps.tcl : other loads of the channel inputs behind a tap buffer
# ----------------------------------------------------------------------------
# Sourced by the ECO stage in its first round, at a level that sets
# channel_tap (a buffer cell).
#
# A channel input's port buffer may drive other loads than the bank pin or
# its repeater: the io path's registered copy of the channel readies
# (returned_taken) hangs on each chN_ready. On an upper bank's input the
# net from the port buffer to the repeater is held untouched, so a load
# there gets no repair buffer: the copy of ch3_ready, 80 um off the route,
# had 333 ps of slew at sign-off against 320 (run record 19). Those loads
# go behind a tap buffer beside the net's driver, on every bank's channel
# inputs; the net keeps its driver, the bank's way (repeater or pin) and
# the tap, and is held untouched again where it was.

proc split_side_loads {bank_pin} {
    global channel_tap
    set block [ord::get_db_block]
    set net [get_nets -of_objects $bank_pin]
    set driver ""
    set kept [get_full_name $bank_pin]
    # An upper bank's pin is driven by its channel repeater: the loads are
    # on the repeater's input net.
    foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"
            && [string match channel_repeater* [get_full_name [get_cells -of_objects $net_pin]]]} {
            set repeater [get_cells -of_objects $net_pin]
            set kept [get_full_name [get_pins -of_objects $repeater -filter "direction == input"]]
            set net [get_nets -of_objects [get_pins $kept]]
        }
    }
    set others {}
    foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} {
            set driver $net_pin
        } elseif {[get_full_name $net_pin] ne $kept} {
            lappend others $net_pin
        }
    }
    if {![llength $others]} {
        return 0
    }
    if {$driver eq ""} {
        error "channel input net [get_full_name $net] has no driving cell"
    }
    set db_net [$block findNet [get_full_name $net]]
    set untouched [$db_net isDoNotTouch]
    $db_net setDoNotTouch 0
    set box [[$block findITerm [get_full_name $driver]] getBBox]
    insert_buffer -buffer_cell $channel_tap -load_pins $others -buffer_name channel_tap \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    $db_net setDoNotTouch $untouched
    puts "  channel tap on [get_full_name $net] for [llength $others] load(s): [join [lmap pin $others {get_full_name $pin}] {, }]"
    return [llength $others]
}

set tapped 0
foreach {bank row side orientation} $banks {
    foreach iterm [[[ord::get_db_block] findInst $bank] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match ch_* $pin] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr tapped [split_side_loads [get_pins $bank/$pin]]
        }
    }
}
puts "channel taps: loads moved behind taps: $tapped"
