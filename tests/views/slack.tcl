# ----------------------------------------------------------------------------
# slack.tcl : worst slack of a layout or of its netlist and parasitics
# ----------------------------------------------------------------------------

set corners [dict get {ss slow ff fast tt typical} $::env(CORNER)]
source flow/common.tcl
set results [open $::env(RESULT_FILE) w]

# ================================================================ design
if {$::env(SOURCE) eq "database"} {
    read_db $::env(DB_FILE)
    set_layout_rules
    load_parasitics extracted
} else {
    foreach file [list $::env(NETLIST_FILE) $::env(SPEF_FILE)] {
        if {![file readable $file]} {
            error "missing $file"
        }
    }
    read_verilog $::env(NETLIST_FILE)
    link_design $level
    read_spef $::env(SPEF_FILE)

    # Drivers whose nets reach nothing (unused carries, the east banks'
    # broadcast outputs) are never extracted and are counted apart; a
    # parasitics file that misses loaded nets must not pass.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare 0
    set idle 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set loads 0
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} {
            incr bare
        } else {
            incr idle
        }
    }
    set nets [llength [get_nets *]]
    puts $results [format "bare %d %d %d" $bare $nets $idle]
}

# ================================================================ constraints
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    # A written constraints file holds its own clock propagation.
    read_sdc $::env(MODE_SDC)
} else {
    read_constraints
}

# ================================================================ slack
foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 4]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
        error "no slack in: $text"
    }
    puts $results "$check $value"
}
puts $results "end"
close $results
