# ----------------------------------------------------------------------------
# cell_growth.tcl : standard cell area by kind against synthesis
# ----------------------------------------------------------------------------
# Reads one stage's database (STAGE) and the synthesized netlist, and sums
# the area of the stage's standard cells by kind. Cells that synthesis made
# count at their synthesized size under their kind, and the change of size
# since then under resizing; new cells count by the name that the step
# which made them gives.

set build $::env(BUILD_DIR)
set stage $::env(STAGE)

read_db $build/$stage.odb
set block [ord::get_db_block]

# ================================================================ synthesis
set netlist [open $build/synth/netlist.v]
set synthesized [dict create]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s+\\?(\S+)\s+\(} $line -> master name]} {
        dict set synthesized [string map {\\ {}} $name] $master
    }
}
close $netlist

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ================================================================ kinds
proc cell_kind {master} {
    switch -regexp -- $master {
        {^SDF}                      { return "scan flops" }
        {^(DFF|ASYNC|DHL|DLL)}      { return "plain flops" }
        {^ICG}                      { return "clock gates" }
        {^TAPCELL}                  { return "taps" }
        {^TIE}                      { return "tie cells" }
        default                     { return "logic" }
    }
}

proc new_kind {name master} {
    switch -regexp -- $name {
        {^(input|output)\d}                               { return "port buffers" }
        {^hold\d}                                         { return "hold buffers" }
        {^(clkbuf|clkload|clone|delaybuf|cts)}            { return "clock tree" }
        {^(rebuffer|split|wire|max_length|load_slew|max_cap|fanout|remap|gate|buffer|sizeup|pin_swap)} { return "repair buffers" }
        {^(PHY_EDGE_ROW|TAP_)}                            { return "taps" }
    }
    return "new [cell_kind $master]"
}

proc add_area {table kind area} {
    upvar $table sums
    if {[dict exists $sums $kind]} {
        set area [expr {[dict get $sums $kind] + $area}]
    }
    dict set sums $kind $area
}

# Synthesized cells count at their synthesized size by kind, and those that
# a later step took out again as removed.
set kept    [dict create]
set counts  [dict create]
dict for {name master} $synthesized {
    set kind [cell_kind $master]
    dict incr counts $kind
    add_area kept $kind [master_area $master]
}

set present [dict create]
set resized [dict create]
set added   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set master_name [$master getName]
    set area [master_area $master_name]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $synthesized $name]} {
        set before [dict get $synthesized $name]
        dict set present $name 1
        set kind [cell_kind $before]
        # A plain flop that became a scan flop counts as scan, any other
        # change of master as resizing.
        set change [expr {[cell_kind $master_name] eq "scan flops" && $kind eq "plain flops" ? "scan swap" : "resizing"}]
        add_area resized $change [expr {$area - [master_area $before]}]
    } else {
        set kind [new_kind $name $master_name]
        dict incr counts $kind
        add_area added $kind $area
    }
}

dict for {name master} $synthesized {
    if {![dict exists $present $name]} {
        dict incr counts removed
        add_area resized removed [expr {-[master_area $master]}]
    }
}

# ================================================================ report
file mkdir $build/reports
set report [open $build/reports/$stage.cells.txt w]
set total 0.0
foreach {title table} [list "synthesized cells" $kept "size changes" $resized "new cells" $added] {
    puts $report $title
    foreach kind [lsort [dict keys $table]] {
        set area [dict get $table $kind]
        set total [expr {$total + $area}]
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : ""}]
        puts $report [format "  %-22s %8s %10.1f um2" $kind $count $area]
    }
}
puts $report [format "%-24s %8s %10.1f um2" total "" $total]
close $report
puts [read [open $build/reports/$stage.cells.txt]]
