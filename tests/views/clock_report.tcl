# ----------------------------------------------------------------------------
# clock_report.tcl : clock arrival at a level's port registers, one corner
# ----------------------------------------------------------------------------

set corners [dict get {ss slow ff fast tt typical} $::env(CORNER)]
source flow/common.tcl
read_db $::env(DB_FILE)
set_layout_rules
load_parasitics extracted
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_constraints
foreach file $::env(EXTRA_SDC) {
    read_sdc $file
}
set block [ord::get_db_block]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc owner {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

# ================================================================ sinks
# Port registers: those whose data pin a timed input reaches, and those
# whose clock starts a path to an output. Clock ports and the inputs timed
# by a bound alone (resets, straps, test controls) are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![matches $name $::env(ASYNCHRONOUS)]} {
        lappend inputs $port
    }
}

set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [owner $pin]]
    if {![[$inst getMaster] isBlock]} {
        dict set clock_pins [owner $pin] $pin
    }
}

set sides [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
    if {[dict exists $data_pins [get_full_name $pin]] && [dict exists $clock_pins [owner $pin]]} {
        dict set sides [owner $pin] in
    }
}
foreach pin [get_fanin -to [get_ports * -filter "direction == output"] -startpoints_only -trace_arcs enabled] {
    set inst [owner $pin]
    if {![dict exists $clock_pins $inst]} {
        continue
    }
    if {![dict exists $sides $inst]} {
        dict set sides $inst out
    } elseif {[dict get $sides $inst] eq "in"} {
        dict set sides $inst both
    }
}

# Clock pins of the hardened partitions placed in this level
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(PARTITIONS)} {
        foreach pin [get_pins -quiet [$inst getName]/*] {
            if {[sta::is_clock $pin]} {
                lappend partition_pins $pin
            }
        }
    }
}

# ================================================================ arrivals
# Early and late arrival of each clock's rising edge, derates included
set results [open $::env(RESULT_FILE) w]
foreach clock [all_clocks] {
    puts $results "clock [get_name $clock]"
}

proc arrivals {pin kind results} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> clock early late]} {
            puts $results [format "sink %s %s %s %.3f %.3f" $clock $kind [get_full_name $pin] $early $late]
            set found 1
        }
    }
    return $found
}

set silent 0
dict for {inst side} $sides {
    if {![arrivals [dict get $clock_pins $inst] $side $results]} {
        incr silent
    }
}
foreach pin $partition_pins {
    if {![arrivals $pin partition $results]} {
        incr silent
    }
}
puts $results "unclocked $silent"

# Worst slack of the paths between each pair of clocks: for clocks that
# enter on ports of their own, the skew that their ports may have
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -from $launch -to $capture -path_delay $side]
            lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts $results "crossing [get_name $launch] [get_name $capture] [join $slacks]"
    }
}
puts $results "end"
close $results
puts "port registers [dict size $sides], partition clock pins [llength $partition_pins], unclocked $silent"
