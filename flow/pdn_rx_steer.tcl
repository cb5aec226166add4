# ----------------------------------------------------------------------------
# pdn_rx_steer.tcl : top power grid, M8 and M9 down to the banks' M6
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 2_1_floorplan

# ================================================================ nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================ die grid
# M5 and M6 serve the top's own rows and stop at the banks, which own M1 to
# M6. M7, M8 and M9 run over the banks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep V6, V7 and V8 arrays at the rule deck's spacing, which
# the default arrays break above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ================================================================ banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rx_bank \
    -halo [lrepeat 4 $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# ================================================================ io buffer
define_pdn_grid -name io_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 $io_grid_halo]
add_pdn_stripe -grid io_macros -layer M5 {*}$strap_io_m5
add_pdn_connect -grid io_macros -layers {M4 M5}
add_pdn_connect -grid io_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ================================================================ channel ports
# The upper row's channel routes come down over the lower banks on M7, one
# track each, between the M7 straps. The floorplan put their ports on the
# tracks nearest their bank pins, and 159 of the 1,281 ports of ch2 stood
# under a strap: their routes had to step aside into their neighbours'
# tracks, and the router stopped with about 29,000 shorts between channel
# routes along whole tracks. Moved to the nearest free track instead, the
# ports filled whole stretches between straps (58 of 58 tracks), global
# routing sent 45 routes down the gap between the lower banks on M3 and
# M5, and the router stacked them on one track (run record 15). Now that
# the straps exist, each row's ports are spread evenly, in their order, over
# the free tracks above the whole lower bank, 73% of them.
#
# The tap of each bank column drops to the lower bank's clock pins on M7
# through the same stretch, so a window of tracks at the middle of each of
# those pins stays free for it.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer $upper_ch_layer]
set wire_width [$m7 getWidth]
set wire_spacing [$m7 getSpacing]
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                continue
            }
            lappend blocked [list [expr {[$wire xMin] - $wire_spacing - $wire_width / 2}] \
                                 [expr {[$wire xMax] + $wire_spacing + $wire_width / 2}]]
        }
    }
}
set clock_drop_window 0.45
set channel_port_inset 1.0
set lower_bank [dict create]
foreach {name row side orientation} $banks {
    if {$row eq "lower"} {
        dict set lower_bank $side $name
        foreach clock {clk_link clk_core} {
            set box [[[$block findInst $name] findITerm $clock] getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set half [ord::microns_to_dbu $clock_drop_window]
            lappend blocked [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
    }
}
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
proc track_free {x} {
    foreach interval $::blocked {
        lassign $interval low high
        if {$x > $low && $x < $high} {
            return 0
        }
    }
    return 1
}
set moved 0
foreach {name row side orientation} $banks {
    if {$row ne "upper"} {
        continue
    }
    set number [string range $name end end]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match ch${number}_* [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    set below [[$block findInst [dict get $lower_bank $side]] getBBox]
    set inset [ord::microns_to_dbu $channel_port_inset]
    set free {}
    for {set track 0} {$track < $m7_count} {incr track} {
        set x [expr {$m7_origin + $track * $m7_step}]
        if {$x >= [$below xMin] + $inset && $x <= [$below xMax] - $inset && [track_free $x]} {
            lappend free $x
        }
    }
    if {[llength $free] < [llength $ports]} {
        error "[llength $ports] channel ports of $name over [llength $free] free M7 tracks"
    }
    set index 0
    set shift 0
    foreach item [lsort -integer -index 1 $ports] {
        lassign $item bterm x y_low y_high
        set new_x [lindex $free [expr {int(($index + 0.5) * [llength $free] / [llength $ports])}]]
        set shift [expr {max($shift, abs($new_x - $x))}]
        incr index
        if {$new_x != $x} {
            set pin [lindex [$bterm getBPins] 0]
            foreach box [$pin getBoxes] {
                odb::dbBox_destroy $box
            }
            odb::dbBox_create $pin $m7 [expr {$new_x - $wire_width / 2}] $y_low \
                [expr {$new_x + $wire_width / 2}] $y_high
            incr moved
        }
    }
    puts [format "%s: %d channel ports over %d free M7 tracks, moved up to %.2f um" $name \
              [llength $ports] [llength $free] [ord::dbu_to_microns $shift]]
}
puts "upper channel ports moved: $moved"

save_stage 2_2_pdn
