# ----------------------------------------------------------------------------
# scan_swap.tcl : scan flops, scan muxes and reset control
# ----------------------------------------------------------------------------
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and
# threshold, which has the same D, CLK and QN pins and adds SE and SI.
# The kit has no scan flop with an asynchronous set or reset, so each of
# those keeps its cell and gets a scan mux (AO22) ahead of D. The stitch
# stage finds the muxes by their name and ties the chain to input B1.

source flow/common.tcl
open_stage 2_2_pdn

set block [ord::get_db_block]

# A cell of the kit, refused if the flow bars it
proc kit_master {name} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
            error "$name is on the dont-use list ($pattern)"
        }
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the kit"
    }
    return $master
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_inst {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    return $inst
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $bterm connect $net
    }
    return $net
}

# ================================================================ scan flops
set swapped 0
set async_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQNx\d_ASAP7_75t_(R|L|SL)$} $name]} {
        lappend async_flops $inst
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        if {[regexp {^(DFF|ASYNC)} $name]} {
            error "flop [$inst getName] of $name has no scan version"
        }
        continue
    }
    set scan_master [kit_master SDF${edge}x${drive}_ASAP7_75t_$vt]

    # Take down the connections, then build the scan flop under the same name.
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}

# ================================================================ scan muxes
# D = A1 & A2 | B1 & B2, with A1 the functional input, B1 the chain and
# A2, B2 the inverted and plain scan enable. The mux keeps the polarity, so
# a chain inverts at these flops as at the SDF ones, which show QN alone.
set scan_enable [port_net scan_en]
set scan_enable_n [new_net scan_en_n]
set select_master [kit_master INVx2_ASAP7_75t_R]
set select [new_inst $select_master scan_mux_select]
[$select findITerm A] connect $scan_enable
[$select findITerm Y] connect $scan_enable_n

proc cell_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set muxes 0
set mux_area [cell_area $select_master]
foreach inst $async_flops {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
    set mux_master [kit_master AO22x1_ASAP7_75t_$vt]
    set mux [new_inst $mux_master scan_mux_$muxes]
    set d [$inst findITerm D]
    set functional [$d getNet]
    if {$functional eq "NULL"} {
        error "[$inst getName] has no D input"
    }
    set muxed [new_net scan_mux_${muxes}_y]
    $d disconnect
    $d connect $muxed
    [$mux findITerm Y]  connect $muxed
    [$mux findITerm A1] connect $functional
    [$mux findITerm A2] connect $scan_enable_n
    [$mux findITerm B2] connect $scan_enable
    set mux_area [expr {$mux_area + [cell_area $mux_master]}]
    incr muxes
}

# ================================================================ reset control
# In shift every asynchronous set and reset must follow the level's ports,
# or the flops behind a reset synchronizer lose the chain's data whenever
# the synchronizer's own shifted bits assert it. With test_mode high and the
# reset ports released, a set or reset pin that is not then released depends
# on a flop. Each such flop is a synchronizer's last stage and gets the
# bypass that the RTL may already have: with test_mode high its output
# follows its own reset pin. A netlist that has the bypass passes the test
# and gets nothing.
proc async_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^DFFASR} [[$inst getMaster] getName]]} {
            foreach pin {RESETN SETN} {
                lappend pins [$inst findITerm $pin]
            }
        }
    }
    return $pins
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Gate inputs behind the set and reset pins, up to the flops and ports
proc reset_cone {} {
    set pins [async_pins]
    set seen [dict create]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set net [[lindex $pins $index] getNet]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach driver [drivers $net] {
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pins $input
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Ports that reach a set or reset pin through buffers and inverters, with
# the value that releases it (both pins are active low).
proc reset_ports {} {
    set released [dict create]
    foreach pin [async_pins] {
        set net [$pin getNet]
        set value 1
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} {
                    continue
                }
                set name [$bterm getName]
                if {[dict exists $released $name] && [dict get $released $name] != $value} {
                    error "reset port $name reaches set or reset pins in both polarities"
                }
                dict set released $name $value
            }
            set next NULL
            foreach driver [drivers $net] {
                set master [[$driver getInst] getMaster]
                if {[regexp {^(BUF|INV)} [$master getName]]} {
                    if {[regexp {^INV} [$master getName]]} {
                        set value [expr {1 - $value}]
                    }
                    set next [[[$driver getInst] findITerm A] getNet]
                }
            }
            set net $next
        }
    }

    # A clocked synchronizer reaches its pins only through its test-mode
    # clear, so the reset ports of the design description count as well.
    set file [open designs/$::env(LEVEL).json]
    set text [read $file]
    close $file
    set pattern {"port":\s*"([^"]+)",\s*"active":\s*"(low|high)"}
    foreach {match name active} [regexp -all -inline $pattern $text] {
        set value [expr {$active eq "low" ? 1 : 0}]
        if {[dict exists $released $name] && [dict get $released $name] != $value} {
            error "reset port $name reaches set or reset pins in both polarities"
        }
        dict set released $name $value
    }
    return $released
}

# Values in shift of the pins behind the sets and resets, with the reset
# ports released
proc shift_values {pins released} {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    dict for {port value} $released {
        set_case_analysis $value [get_ports $port]
    }
    set values [dict create]
    foreach iterm $pins {
        set value [sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]]
        dict set values $iterm [expr {$value in {0 1} ? $value : "X"}]
    }
    unset_case_analysis [get_ports [concat test_mode scan_en [dict keys $released]]]
    return $values
}

# Flops behind a pin of unknown value, through the unknown inputs of gates
proc unknown_sources {iterm values seen_name} {
    upvar $seen_name seen
    set sources {}
    foreach driver [drivers [$iterm getNet]] {
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend sources $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[dict exists $values $input] && [dict get $values $input] eq "X"} {
                lappend sources {*}[unknown_sources $input $values seen]
            }
        }
    }
    return $sources
}

proc tied {iterm} {
    foreach driver [drivers [$iterm getNet]] {
        if {[regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set test_mode [port_net test_mode]
set released [reset_ports]
set bypassed {}
set bypass_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set values [shift_values [reset_cone] $released]
    set open_pins {}
    foreach pin [async_pins] {
        switch [dict get $values $pin] {
            0 { error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is held asserted in shift" }
            X { lappend open_pins $pin }
        }
    }
    if {![llength $open_pins]} {
        break
    }
    set seen [dict create]
    set sources {}
    foreach pin $open_pins {
        foreach source [unknown_sources $pin $values seen] {
            if {$source ni $sources} {
                lappend sources $source
            }
        }
    }

    # Reset pin: QN' = QN & !(test_mode & RESETN), since a flop in reset
    # shows QN = 1. Set pin: QN' = QN | (test_mode & SETN).
    foreach source $sources {
        set name [$source getName]
        set master [[$source getMaster] getName]
        if {![regexp {^DFFASR} $master]} {
            error "flop $name ($master) drives an asynchronous set or reset in shift and has none to follow"
        }
        set live {}
        foreach pin {RESETN SETN} {
            if {![tied [$source findITerm $pin]]} {
                lappend live $pin
            }
        }
        if {[llength $live] != 1} {
            error "synchronizer stage $name has [llength $live] live set or reset pins, not one"
        }
        set control [[$source findITerm $live] getNet]
        set output [[$source findITerm QN] getNet]
        set number [llength $bypassed]
        set followed [new_net scan_reset_${number}_y]
        foreach reader [$output getITerms] {
            if {[$reader isInputSignal]} {
                $reader disconnect
                $reader connect $followed
            }
        }
        foreach bterm [$output getBTerms] {
            error "synchronizer stage $name drives port [$bterm getName]"
        }
        set gate_net [new_net scan_reset_${number}_t]
        if {$live eq "RESETN"} {
            set gate [new_inst [kit_master NAND2xp5_ASAP7_75t_R] scan_reset_${number}_nand]
            set join [new_inst [kit_master AND2x2_ASAP7_75t_R] scan_reset_${number}_and]
        } else {
            set gate [new_inst [kit_master AND2x2_ASAP7_75t_R] scan_reset_${number}_and]
            set join [new_inst [kit_master OR2x2_ASAP7_75t_R] scan_reset_${number}_or]
        }
        [$gate findITerm A] connect $test_mode
        [$gate findITerm B] connect $control
        [$gate findITerm Y] connect $gate_net
        [$join findITerm A] connect $output
        [$join findITerm B] connect $gate_net
        [$join findITerm Y] connect $followed
        set bypass_area [expr {$bypass_area + [cell_area [$gate getMaster]] + [cell_area [$join getMaster]]}]
        lappend bypassed $name
    }
}
if {[llength $open_pins]} {
    error "asynchronous set or reset pins not held in shift: [llength $open_pins]"
}

global_connect

puts "scan flops: $swapped"
puts [format "scan muxes: %d flops with a set or reset, %d AO22x1 and one INVx2, %.2f um2" \
          $muxes $muxes $mux_area]
puts [format "reset bypasses: %d synchronizers, %d gates, %.2f um2" \
          [llength $bypassed] [expr {2 * [llength $bypassed]}] $bypass_area]
foreach name $bypassed {
    puts "  reset bypass behind $name"
}

save_stage 2_3_scan_swap
