# ----------------------------------------------------------------------------
# scan_stitch.tcl : first placement and scan chains by location
# ----------------------------------------------------------------------------
# Every chain holds the scan flops of one clock port: the SDF flops and the
# flops with a set or reset, which take the chain through their scan mux. A
# synchronizer's stages stay together in chain order, so no chain ends on a
# first stage and a first stage feeds nothing but the next stage of its own
# synchronizer.

source flow/common.tcl
open_stage 2_3_scan_swap

# ================================================================ first placement
global_placement -density $place_density

# ================================================================ domains
set block [ord::get_db_block]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {none {}}
}

# The clock port that reaches a pin through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind ne "cell"} {
            return ""
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The register, port or block pin behind a data pin, through buffers and
# inverters.
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind ne "cell"} {
            return [list $kind $source {}]
        }
        set inst [$source getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [list cell $inst [[$source getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {} {}}
}

# The one flop that a flop's output feeds, through single-reader buffers and
# inverters, or "" if it feeds anything else.
proc only_reader {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set readers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend readers $iterm
            }
        }
        if {[llength [$net getBTerms]] || [llength $readers] != 1} {
            return ""
        }
        set reader [lindex $readers 0]
        set next [$reader getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^SDF} $master] && [[$reader getMTerm] getName] eq "D"} {
            return $next
        }
        if {[dict exists $::mux_flop $next] && [[$reader getMTerm] getName] eq "A1"} {
            return [dict get $::mux_flop $next]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

# Scan input and functional input of each chain flop: the flop's own pins,
# or those of the scan mux that drives D.
set scan_pin   [dict create]
set data_pin   [dict create]
set mux_flop   [dict create]
set domain     [dict create]
set flops      {}
set unclocked  {}
set unchained  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        dict set scan_pin $inst [$inst findITerm SI]
        dict set data_pin $inst [$inst findITerm D]
    } elseif {[regexp {^(DFF|ASYNC)} $master]} {
        lassign [driver_of [[$inst findITerm D] getNet]] kind mux_output
        set mux [expr {$kind eq "cell" ? [$mux_output getInst] : "NULL"}]
        if {$mux eq "NULL" || ![string match scan_mux_* [$mux getName]]} {
            lappend unchained [$inst getName]
            continue
        }
        dict set scan_pin $inst [$mux findITerm B1]
        dict set data_pin $inst [$mux findITerm A1]
        dict set mux_flop $mux $inst
    } else {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    dict set domain $inst $port
    lappend flops $inst
}
if {[llength $unclocked]} {
    error "scan flops without a clock port: [llength $unclocked], first [lrange $unclocked 0 4]"
}
if {[llength $unchained]} {
    error "flops without a scan input: [llength $unchained], first [lrange $unchained 0 4]"
}

# ================================================================ synchronizers
# A first stage takes its data from a flop of another clock port, from an
# asynchronous input or block output (scan_async_inputs, as PORT or
# INSTANCE/PIN), or, in a reset synchronizer, a constant that it passes to a
# next stage on the same reset; the stages after it follow it in the chain.
proc listed_async {name} {
    foreach pattern $::scan_async_inputs {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A reset synchronizer's stages share their set and reset nets.
proc same_resets {inst next} {
    if {$next eq ""} {
        return 0
    }
    foreach pin {RESETN SETN} {
        set own [$inst findITerm $pin]
        set other [$next findITerm $pin]
        if {$own eq "NULL" || $other eq "NULL" || [$own getNet] ne [$other getNet]} {
            return 0
        }
    }
    return 1
}

set follows [dict create]
set leads   [dict create]
set first   [dict create]
foreach inst $flops {
    lassign [data_source [dict get $data_pin $inst]] kind source pin
    set foreign 0
    if {$kind eq "port"} {
        set foreign [listed_async $source]
    } elseif {$kind eq "cell"} {
        set master [$source getMaster]
        if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
            set source_clock [clock_port [$source findITerm CLK]]
            set foreign [expr {$source_clock ne [dict get $domain $inst]}]
        } elseif {[regexp {^TIE} [$master getName]]} {
            set foreign [same_resets $inst [only_reader $inst]]
        } elseif {[$master isBlock]} {
            set foreign [listed_async "[$source getName]/$pin"]
        }
    }
    if {!$foreign} {
        continue
    }
    dict set first $inst 1
    set stage $inst
    for {set count 0} {$count < 3} {incr count} {
        set next [only_reader $stage]
        if {$next eq "" || [dict get $domain $next] ne [dict get $domain $inst] || [dict exists $follows $next]} {
            break
        }
        dict set follows $next $stage
        dict set leads $stage $next
        set stage $next
    }
}

# Segments: a flop with the stages that follow it.
set segments [dict create]
foreach inst $flops {
    if {[dict exists $follows $inst]} {
        continue
    }
    set segment [list $inst]
    set stage $inst
    while {[dict exists $leads $stage]} {
        set stage [dict get $leads $stage]
        lappend segment $stage
    }
    dict lappend segments [dict get $domain $inst] $segment
}

# ================================================================ order
# Each clock port's segments are cut into as many slices across x as it has
# chains, of equal flop counts within one flop, and each slice is walked in
# rows of row_height, alternating direction. A segment that would overfill
# its slice waits for the next one, and single flops fill the gap.
set row_height 5.0

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set chains {}
dict for {port numbers} $scan_chains {
    set count [llength $numbers]
    if {![dict exists $segments $port]} {
        puts "Warning: no scan flops on clock port $port, chains $numbers left empty"
        foreach number $numbers {
            lappend chains [list $number $port {}]
        }
        continue
    }
    set ordered [lsort -real -index 1 [lmap segment [dict get $segments $port] {
        list $segment [lindex [location [lindex $segment 0]] 0]
    }]]
    set total 0
    foreach item $ordered {
        incr total [llength [lindex $item 0]]
    }
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [expr {$total / $count + ($index < $total % $count)}]
    }

    set slices [lrepeat $count {}]
    set slice 0
    set room [lindex $sizes 0]
    set waiting {}
    foreach item $ordered {
        set segment [lindex $item 0]
        if {[llength $segment] > $room && $slice < $count - 1} {
            lappend waiting $segment
            continue
        }
        lset slices $slice [concat [lindex $slices $slice] [list $segment]]
        incr room -[llength $segment]
        while {$room <= 0 && $slice < $count - 1} {
            incr slice
            set room [lindex $sizes $slice]
            set still {}
            foreach segment $waiting {
                if {[llength $segment] <= $room || $slice == $count - 1} {
                    lset slices $slice [concat [lindex $slices $slice] [list $segment]]
                    incr room -[llength $segment]
                } else {
                    lappend still $segment
                }
            }
            set waiting $still
        }
    }
    foreach segment $waiting {
        lset slices end [concat [lindex $slices end] [list $segment]]
    }
    set lengths [lmap slice $slices {llength [concat {*}$slice]}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "chains $numbers on $port not balanced: $lengths flops"
    }

    foreach number $numbers slice $slices {
        set keyed [lmap segment $slice {
            lassign [location [lindex $segment 0]] x y
            set row [expr {int($y / $row_height)}]
            list $segment $row [expr {$row % 2 ? -$x : $x}]
        }]
        set walk [lmap item [lsort -integer -decreasing -index 1 [lsort -real -index 2 $keyed]] {
            lindex $item 0
        }]
        # A first stage whose next stage was not found goes to the front.
        for {set turn 0} {$turn < [llength $walk] && [dict exists $first [lindex $walk end end]]} {incr turn} {
            set walk [linsert [lrange $walk 0 end-1] 0 [lindex $walk end]]
        }
        lappend chains [list $number $port [concat {*}$walk]]
    }
}

# ================================================================ connect
# A net that a scan output left: once nothing reads it, its tie cells and
# the buffers behind them go, back to the tie. Synthesis buffers a tied
# output, and a buffer left in place drove a net of the port's name, which
# the netlist written from the layout joined to the port again.
proc remove_tie_off {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_tie_off $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]
foreach inst $flops {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL"} {
        $enable connect $scan_enable
    }
}

file mkdir $build/reports
set listing [open $build/scan_chains.txt w]
set ends_on_first 0
set summary [open $build/reports/scan_chains.txt w]
foreach chain $chains {
    lassign $chain number port order
    if {![llength $order]} {
        puts $summary [format "chain %2d  %-9s %6d flops %6d behind a scan mux" $number $port 0 0]
        continue
    }
    set previous [port_net "scan_in\[$number\]"]
    set position 0
    set muxed 0
    foreach inst $order {
        set input [dict get $scan_pin $inst]
        $input connect $previous
        if {[[$input getMTerm] getName] ne "SI"} {
            incr muxed
        }
        set previous [output_net $inst]
        puts $listing [list $number $port $position [$inst getName]]
        incr position
    }
    if {[dict exists $first [lindex $order end]]} {
        incr ends_on_first
    }

    # The scan output leaves its tie-off for the last flop's output.
    set out [$block findBTerm "scan_out\[$number\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} {
        remove_tie_off $tied
    }
    puts $summary [format "chain %2d  %-9s %6d flops %6d behind a scan mux" $number $port [llength $order] $muxed]
}
set led 0
dict for {inst flag} $first {
    if {[dict exists $leads $inst]} {
        incr led
    } else {
        puts "first stage without a next stage in its domain: [$inst getName]"
    }
}
puts $summary [format "first stages of synchronizers: %d, %d of them with their next stage after them" \
                   [dict size $first] $led]
puts $summary [format "chains ending on a first stage: %d" $ends_on_first]
close $listing
close $summary
if {$ends_on_first} {
    error "$ends_on_first chains end on a synchronizer's first stage"
}

save_stage 3_1_scan_stitch
