# ----------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair at both corners
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/common.tcl
open_stage 3_4_place_repair

# ================================================================ tree
clock_tree_synthesis -max_skew $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer

# ================================================================ budgets
# The port budgets count from the mean clock arrival, which is known only
# now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1

# ================================================================ register files
# A tree of their own clocked the register files well ahead of the
# registers around them. This tree builder puts them on the registers' tree,
# which is held here: each register file clock pin must lie within
# macro_clock_spread of its clock's mean register latency.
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

save_stage 4_1_cts
