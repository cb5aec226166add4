# ----------------------------------------------------------------------------
# synth.tcl : synthesis of one level to a flat netlist
# ----------------------------------------------------------------------------

set design   $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# Standard cells come first because the first file sets the units (ps, fF).
# The macros' views follow, in ns and pF.
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
foreach file $::env(MACRO_LIB_FILES) {
    read_liberty $file
}
set_dont_use $::env(DONT_USE)

foreach file $::env(LEF_FILES) {
    read_lef $file
}

# ---------------------------------------------------------------- sources
set options [list -top $design]
foreach module $::env(BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# ---------------------------------------------------------------- registers
# Every register of the RTL keeps its name and its polarity, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# ---------------------------------------------------------------- build
synthesize -effort $::env(SYNTH_EFFORT)

report_results             > $reports/results.txt
report_estimate            > $reports/estimate.txt
report_cell_usage -flat    > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_memories            > $reports/memories.txt

# ---------------------------------------------------------------- threshold mix
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set report [open $reports/threshold.txt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %7d %6.1f%%" $vt $count [expr {100.0 * $count / ($total + 1e-9)}]]
}
close $report

write_netlist $results/netlist.v
