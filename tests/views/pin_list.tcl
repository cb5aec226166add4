# ----------------------------------------------------------------------------
# pin_list.tcl : outline, ports, supply shapes and clocks of a layout
# ----------------------------------------------------------------------------

source flow/common.tcl
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set block  [ord::get_db_block]
set output [open $::env(RESULT_FILE) w]

proc box_text {x0 y0 x1 y1} {
    join [lmap value [list $x0 $y0 $x1 $y1] { format %.4f [ord::dbu_to_microns $value] }]
}

# ================================================================ outline
set die [$block getDieArea]
puts $output "die [box_text [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set at_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    set at_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
    if {$at_x && $at_y} {
        puts $output "notch [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
}

# ================================================================ ports
# A port's net state: "open" when no cell pin is on its net, "tied" when a
# tie cell drives it, directly or through buffers and inverters, else
# "used".
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_state {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        return open
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
        return used
    }
    for {set step 0} {$step < 50} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return used
        }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return tied
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [$inst getMaster] eq "NULL"
            || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return used
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return open
        }
    }
    return used
}

set signal 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $output "supply $name [[$box getTechLayer] getName] [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin"
            }
        }
        continue
    }
    incr signal
    set direction [string tolower [$bterm getIoType]]
    set state [net_state $bterm]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $output "pin $name $direction $state [[$box getTechLayer] getName] [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
            incr shapes
        }
    }
    if {$shapes == 0} {
        puts $output "pin $name $direction $state none"
    }
}

# Supply straps on the layers that the abstract gives as pins besides the
# supply ports' own shapes
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in $::env(POWER_PIN_LAYERS)} {
                puts $output "supply $net_name [[$wire getTechLayer] getName] [box_text [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] strap"
            }
        }
    }
}

# Hardened blocks and macros, by master
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $masters] {
    puts $output "block $master"
}

# ================================================================ clocks
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $output "clock [get_name $clock] [get_full_name $source]"
    }
}
puts $output "ports $signal"
puts $output "end"
close $output
