# ----------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair at both corners
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/common.tcl
open_stage 3_4_place_repair

# ================================================================ trunks
# Top only. Each bank column's clock pins hang on a tap in the row channel
# right under them. A root buffer at the clock port drives the trunk along
# the channel to the west tap and to a repeater beside it, which drives the
# east tap. The tree builder leaves these nets alone and balances the rest
# against the trunk and the banks' own insertion delay behind it. A
# repeater midway between the taps, for equal arrival at all four banks,
# took every bank to the east banks' latency and the registers 80 ps later
# (run 3 of run record 13).
set trunk_nets {}
set trunk_taps [dict create]
if {[info exists clock_trunks]} {
    set block [ord::get_db_block]
    set lower_top    [[[$block findInst u_bank0] getBBox] yMax]
    set upper_bottom [[[$block findInst u_bank2] getBBox] yMin]
    set channel_y    [ord::dbu_to_microns [expr {($lower_top + $upper_bottom) / 2}]]
    foreach clock $clock_trunks {
        set taps {}
        foreach {lower upper} {u_bank0 u_bank2 u_bank1 u_bank3} {
            set box [[[$block findInst $lower] findITerm $clock] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend taps [insert_buffer -buffer_cell $trunk_tap -load_pins [get_pins "$lower/$clock $upper/$clock"] \
                              -location [list $x $channel_y] -buffer_name ${clock}_tap -net_name ${clock}_tap]
            lappend taps $x
        }
        lassign $taps west west_x east east_x
        set repeater [insert_buffer -buffer_cell $trunk_root -load_pins [get_pins [get_full_name $east]/A] \
                          -location [list [expr {$west_x + 2.0}] $channel_y] -buffer_name ${clock}_trunk \
                          -net_name ${clock}_trunk]
        set box [[$block findBTerm $clock] getBBox]
        set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set root [insert_buffer -buffer_cell $trunk_root \
                      -load_pins [get_pins "[get_full_name $west]/A [get_full_name $repeater]/A"] \
                      -location [list $port_x [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]] \
                      -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
        foreach buffer [list $west $east $repeater $root] {
            lappend trunk_nets [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        }
        dict set trunk_taps $clock [list [get_full_name $west] [get_full_name $east]]
    }
    set trunk_names [lmap net $trunk_nets {$net getName}]
    set_net_routing -layers $trunk_layers [get_nets $trunk_names]
    set_cts_config -skip_nets $trunk_names
}

# ================================================================ tree
if {[info exists cts_leaf_layer]} {
    set_wire_rc -clock -layer $cts_leaf_layer
}
clock_tree_synthesis -max_skew $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer

# ================================================================ budgets
# The port budgets count from the mean clock arrival, which is known only
# now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1

# Mean latency of a clock's registers, macros aside
proc mean_register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# ================================================================ trunk delay
# Top only. The tree builder prices the register tree's leaves by the clock
# wire setting and the trunk by its layers. On the global routes the
# registers came out 40 to 50 ps later and the banks' pins 25 to 45 ps
# earlier than it had balanced them, and the global route stage then put in
# 12,295 hold buffers (run 3 of run record 13). So the tree is timed on
# global routes here, and each tap gets delay buffers ahead of it until its
# banks' pins lie the banks' own insertion delay ahead of the registers'
# mean. The aligned clocks and hold repair below then work on the same
# global routes.
set parasitics placement
if {[dict size $trunk_taps]} {
    set_routing_adjustments
    global_route -allow_congestion
    set parasitics global_routing
    estimate_parasitics -$parasitics
    dict for {clock taps} $trunk_taps {
        set insertion [bank_view_insertion $clock]
        puts "bank insertion of $clock from its slow view: $insertion ps"
        set target [expr {[mean_register_latency $clock] - $insertion}]
        foreach tap $taps {
            set bank_pins [get_pins -of_objects [get_nets -of_objects [get_pins $tap/Y]] -filter "direction == input"]
            set added 0
            while {1} {
                set latency 0.0
                foreach pin $bank_pins {
                    set latency [expr {max($latency, [get_property $pin arrival_max_rise])}]
                }
                if {$target - $latency < $trunk_step || $added >= 20} {
                    break
                }
                insert_buffer -buffer_cell $trunk_delay -load_pins [get_pins $tap/A] \
                    -buffer_name ${clock}_trunk_delay -net_name ${clock}_trunk_delay
                estimate_parasitics -$parasitics
                incr added
            }
            puts [format "%s: %d delay buffers ahead of %s, bank pins %.1f ps for a target of %.1f ps" \
                      $clock $added $tap $latency $target]
        }
    }
}

# ================================================================ aligned clocks
# Top only: clk_axi is clk_core divided outside and timed against it, so its
# small tree is delayed at the root to clk_core's mean register latency.
# Without that, every path from clk_axi into clk_core took the gap between
# the trees as a hold miss (-310 ps at u_regs.axi_phase_core).
if {[info exists aligned_clocks]} {
    foreach {clock reference} $aligned_clocks {
        set port_net [get_nets -of_objects [get_ports $clock]]
        set added 0
        while {[mean_register_latency $reference] - [mean_register_latency $clock] > $align_step
               && $added < 40} {
            insert_buffer -buffer_cell $align_buffer -net $port_net -buffer_name ${clock}_align \
                -net_name ${clock}_align
            estimate_parasitics -$parasitics
            incr added
        }
        puts [format "%s: %d buffers at the root, registers %.1f ps against %.1f ps of %s" $clock $added \
                  [mean_register_latency $clock] [mean_register_latency $reference] $reference]
    }
}

# ================================================================ register files
# A tree of their own clocked the register files well ahead of the
# registers around them. This tree builder puts them on the registers' tree,
# which is held here: each register file clock pin must lie within
# macro_clock_spread of its clock's mean register latency.
set astray {}
foreach {clock pin} {clk_link wclk clk_core rclk} {
    set mean [mean_register_latency $clock]
    set latencies {}
    foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
        set latency [get_property [get_pins [get_full_name $macro]/$pin] arrival_max_rise]
        lappend latencies $latency
        if {abs($latency - $mean) > $macro_clock_spread} {
            lappend astray [format "%s/%s %.1f ps" [get_full_name $macro] $pin $latency]
        }
    }
    puts [format "%s: registers %.1f ps on average, register files %.1f to %.1f ps" $clock $mean \
              [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
if {[llength $astray]} {
    error "[llength $astray] register file clock pins off the registers' tree by over $macro_clock_spread ps: [lrange $astray 0 3]"
}

# ================================================================ repair
if {![info exists setup_repair_placed] || $setup_repair_placed} {
    repair_timing -setup
}
mend_port_buffers
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts

# ================================================================ clock report
# Insertion delay and spread of the registers on port paths, which the top's
# budgets take, the other registers and the register files, and the hold
# buffers. The bank only: the top's registers are not grouped so.
if {$level eq "rx_bank"} {
    set inputs {}
    foreach port [all_inputs] {
        if {![string match clk_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set on_ports [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set on_ports [get_full_name $cell] 1
    }

    set report [open $build/reports/4_1_cts.clock.txt w]
    puts $report [format "%-9s %-14s %6s %9s %9s %9s %9s" clock registers count "mean" "least" "most" "spread"]
    foreach clock {clk_link clk_core} {
        foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
            set groups [dict create ports {} others {} "register files" {}]
            foreach pin [all_registers -clock_pins -clock $clock] {
                set group [expr {[dict exists $on_ports [get_full_name [get_cells -of_objects $pin]]] ? "ports" : "others"}]
                dict lappend groups $group [get_property $pin $property]
            }
            foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
                set pin [get_pins [get_full_name $macro]/[dict get {clk_link wclk clk_core rclk} $clock]]
                dict lappend groups "register files" [get_property $pin $property]
            }
            dict for {group latencies} $groups {
                if {![llength $latencies]} {
                    continue
                }
                set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
                set least [tcl::mathfunc::min {*}$latencies]
                set most [tcl::mathfunc::max {*}$latencies]
                puts $report [format "%-9s %-14s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock $group [llength $latencies] \
                                  $mean $least $most [expr {$most - $least}] $corner]
            }
        }
    }
    set hold_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
        }
    }
    puts $report "hold buffers $hold_buffers"
    close $report
    set report [open $build/reports/4_1_cts.clock.txt]
    puts [read $report]
    close $report
}

# ================================================================ clock figures
# Top only: insertion delay at the registers, at the port registers and at
# the banks' clock pins, against each clock's target, at the slow corner, on
# the wires that the trunk delay was set on.
if {[info exists insertion_target]} {
    estimate_parasitics -$parasitics
    set figures [open $build/reports/4_1_cts.clocks.txt w]
    puts $figures [format "%-9s %7s %7s %7s %7s %7s %7s %7s %7s %7s" clock target mean first last \
                       port_1st port_lst port_skw bank_1st bank_lst]
    dict for {clock target} $insertion_target {
        set registers {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {![get_property [get_cells -of_objects $pin] is_macro]} {
                lappend registers [get_property $pin arrival_max_rise]
            }
        }
        set total 0.0
        foreach latency $registers {
            set total [expr {$total + $latency}]
        }
        set mean [expr {$total / [llength $registers]}]
        set ports [get_ports -quiet [dict get {clk_link {flit_* credit_*} clk_core {io_* ch*} clk_axi axi_*} $clock]]
        set port_registers {}
        foreach pin [concat [get_pins -quiet [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only]] \
                            [get_pins -quiet [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only]]] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
                continue
            }
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} {
                lappend port_registers [get_property $clock_pin arrival_max_rise]
            }
        }
        set banks {}
        foreach pin [get_pins -quiet u_bank*/$clock] {
            lappend banks [get_property $pin arrival_max_rise]
        }
        set row [list $clock $target $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        if {[llength $port_registers]} {
            set first [tcl::mathfunc::min {*}$port_registers]
            set last  [tcl::mathfunc::max {*}$port_registers]
            lappend row $first $last [expr {$last - $first}]
        } else {
            lappend row - - -
        }
        if {[llength $banks]} {
            lappend row [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]
        } else {
            lappend row - -
        }
        set line [format "%-9s" $clock]
        foreach value [lrange $row 1 end] {
            if {[string is double -strict $value]} {
                append line [format " %7.1f" $value]
            } else {
                append line [format " %7s" $value]
            }
        }
        puts $figures $line
        puts $line
    }
    close $figures
}

save_stage 4_1_cts
