# ----------------------------------------------------------------------------
# knots.tcl : reroute the nets around the router's last violations
# ----------------------------------------------------------------------------

# Knots the detailed router could not open: every signal net that a
# violation of the report names loses its wires, and goes back to its global
# route for the next call. With only a few violations left, every net whose
# wires come within knot_margin of one goes too: a register file's pins
# stand 24 nm from its supply bars on M4, and one such pin stayed a short
# through six rounds until its neighbours were routed again (run record 10).
# With many, that test takes nearly every long net, whose box covers them,
# and the next call routed the whole bank again.
set knot_margin 1.0
set knot_neighbours 20

# With least_count above 1, only the nets named in that many violations or
# more are opened, and their neighbours stay; with none such, every net
# named is.
proc open_knots {report {least_count 1}} {
    global knot_margin knot_neighbours
    set file [open $report]
    set text [read $file]
    close $file
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $knot_margin]

    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
                           [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
    }
    if {![llength $boxes]} {
        error "no violation found in $report"
    }

    set counts [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict incr counts $name
    }
    set nets [dict create]
    dict for {name count} $counts {
        set net [$block findNet $name]
        if {$count >= $least_count && $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets $name $net
        }
    }
    if {![dict size $nets] && $least_count > 1} {
        return [open_knots $report 1]
    }
    if {$least_count <= 1 && [llength $boxes] <= $knot_neighbours} {
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {[$net isSpecial] || $wire eq "NULL"} {
                continue
            }
            set box [$wire getBBox]
            foreach knot $boxes {
                lassign $knot x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    dict set nets [$net getName] $net
                    break
                }
            }
        }
    }

    global_route -start_incremental
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    return [dict size $nets]
}
