# ----------------------------------------------------------------------------
# eco_rx_bank.tcl : timing repair on the routed bank
# ----------------------------------------------------------------------------
# Only new and resized cells move, and only the nets whose pins changed or
# moved are routed again; with nothing to repair the layout comes out as it
# went in.

set corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
open_stage 5_3_fill extracted

set block [ord::get_db_block]

# Setup repair on the routed bank resized 13,000 cells for the output
# registers that ch_ready selects, which miss by the RTL's structure, and
# its detailed route did not close; the ECO repairs hold and design rules.
set eco_setup_repair 0

# Each net's pins with their cells' places and sizes.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ================================================================ repair
remove_fillers
set nets_before  [net_signatures]
set cells_before [cell_masters]

global_route -start_incremental
repair_design
if {$eco_setup_repair} {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin

# Cells that kept their master stay where they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ================================================================ reroute
set nets_after [net_signatures]
set changed 0
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "cells added or resized: [expr {[llength [$block getInsts]] - [llength $locked]}]"
puts "nets routed again: $changed"

# A call that stops short goes on from its wires in the next.
global_route -end_incremental
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build/reports/5_4_eco.drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "router violations after call $call: $violations"
    if {$violations == 0} {
        break
    }
}
if {$violations > 0} {
    write_def $build/5_4_eco.def
    error "detailed route left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 5_4_eco

load_parasitics extracted
read_constraints
report_stage 5_4_eco
