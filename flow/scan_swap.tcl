# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# ----------------------------------------------------------------------------
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and
# threshold, which has the same D, CLK and QN pins and adds SE and SI.
# Flops with an asynchronous set or reset have no scan twin, so they stay out
# of the chains rather than take a mux in front of D on every control path.

source flow/common.tcl
open_stage 2_2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        if {[regexp {^(DFF|DH|DL|ASYNC)} $name]} {
            dict incr kept $name
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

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

global_connect

puts "scan flops: $swapped"
dict for {name count} $kept {
    puts "left out of the chains: $count $name"
}

save_stage 2_3_scan_swap
