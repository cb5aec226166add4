# ----------------------------------------------------------------------------
# rx_bank.sdc : bank partition constraints, func and shift
# ----------------------------------------------------------------------------
# Times in ps, loads in fF.

# ================================================================ mode
# Sign-off runs func and shift. Synthesis and layout run as "flow": func
# clocks with scan_en and test_mode left free, so that shift paths get hold
# repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ================================================================ clocks
if {$mode eq "shift"} {
    set link_period 5000.0
    set core_period 5000.0
} else {
    set link_period 1000.0
    set core_period 740.74
}

create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name clk_core -period $core_period [get_ports clk_core]

if {$mode eq "shift"} {
    set link_uncertainty 150.0
    set core_uncertainty 150.0
} else {
    set link_uncertainty 30.0
    set core_uncertainty 22.3
}
set_clock_uncertainty -setup $link_uncertainty [get_clocks clk_link]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [all_clocks]

# ================================================================ derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ================================================================ test control
if {$mode eq "func"} {
    # Functional mode: scan shift and test bypasses are off.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Shift mode: the tester holds scan_en and test_mode high.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ================================================================ drivers and loads
# Views of the placed bank are written with NO_PORT_DRIVERS set, because a
# driving cell on the clock ports would be counted into every arc.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ================================================================ budgets
# Derived in the budget notes of the floorplan. The bank is placed four times
# under one set of budgets, so each port takes its worst placement.
set msg_link_arrival 380.0
set msg_link_pass    250.0
set msg_core_arrival 290.0
set msg_core_pass    160.0
set return_arrival   110.0
set return_pass      250.0
set channel_delay    450.0

# The broadcast and the returns cross the bank without a register, so their
# outputs are due at the arrival plus the pass-through budget, counted from
# the mean clock arrival like the inputs. A set_max_delay would not serve
# once the tree is built, since it leaves the output's reference latency out
# of the required time. The setup uncertainty is given back in each output
# delay, because the register that captures these outputs takes its own.
proc due_delay {period uncertainty due} {
    return [expr {$period - $uncertainty - $due}]
}
set msg_link_due [expr {$msg_link_arrival + $msg_link_pass}]
set msg_core_due [expr {$msg_core_arrival + $msg_core_pass}]
set return_due   [expr {$return_arrival + $return_pass}]

# The broadcast and the returns come from a register of the top or of the
# next bank through an output buffer, 47 ps at the fast corner at the least,
# so they change no earlier than 40 ps after the mean clock arrival. With 0
# ps, hold repair padded every capture register and pass-through.
set early_arrival 40.0

# ================================================================ clk_link
set link [at_mean_arrival clk_link]

# broadcast, link fields
set msg_link     [get_ports {msg_in_hdr_* msg_in_chunk_* msg_in_quiet}]
set msg_link_out [get_ports {msg_out_hdr_* msg_out_chunk_* msg_out_quiet}]
set_input_delay  {*}$link -max $msg_link_arrival $msg_link
set_input_delay  {*}$link -min $early_arrival $msg_link
set_output_delay {*}$link -max [due_delay $link_period $link_uncertainty $msg_link_due] $msg_link_out
set_output_delay {*}$link -min 0.0          $msg_link_out

# returns, link fields
set free_in  [get_ports ret_in_free_*]
set free_out [get_ports ret_out_free_*]
set_input_delay  {*}$link -max $return_arrival  $free_in
set_input_delay  {*}$link -min $early_arrival   $free_in
set_output_delay {*}$link -max [due_delay $link_period $link_uncertainty $return_due] $free_out
set_output_delay {*}$link -min 0.0              $free_out

# scan chains 0 and 1
set scan_link_in  [get_ports {scan_in[0] scan_in[1]}]
set scan_link_out [get_ports {scan_out[0] scan_out[1]}]
set_input_delay  {*}$link -max [expr {0.2 * $link_period}] $scan_link_in
set_input_delay  {*}$link -min 0.0                         $scan_link_in
set_output_delay {*}$link -max [expr {0.2 * $link_period}] $scan_link_out
set_output_delay {*}$link -min 0.0                         $scan_link_out

# ================================================================ clk_core
set core [at_mean_arrival clk_core]

# broadcast, io ordering fields
set msg_core     [get_ports msg_in_io_*]
set msg_core_out [get_ports msg_out_io_*]
set_input_delay  {*}$core -max $msg_core_arrival $msg_core
set_input_delay  {*}$core -min $early_arrival $msg_core
set_output_delay {*}$core -max [due_delay $core_period $core_uncertainty $msg_core_due] $msg_core_out
set_output_delay {*}$core -min 0.0          $msg_core_out

# returns, core fields
set order_in  [get_ports {ret_in_delivered* ret_in_dispatched* ret_in_head_* ret_in_ready* ret_in_corr* ret_in_uncorr*}]
set order_out [get_ports {ret_out_delivered* ret_out_dispatched* ret_out_head_* ret_out_ready* ret_out_corr* ret_out_uncorr*}]
set_input_delay  {*}$core -max $return_arrival  $order_in
set_input_delay  {*}$core -min $early_arrival   $order_in
set_output_delay {*}$core -max [due_delay $core_period $core_uncertainty $return_due] $order_out
set_output_delay {*}$core -min 0.0              $order_out

# channel port
set channel_out [get_ports ch_* -filter "direction == output"]
# The upper row's channel outputs drive about 165 um of M7 straight down over
# the lower bank to the port buffers, about 25 fF at the top.
set_load 30.0 $channel_out
set_input_delay  {*}$core -max $channel_delay [get_ports ch_ready]
set_input_delay  {*}$core -min 0.0            [get_ports ch_ready]
set_output_delay {*}$core -max $channel_delay $channel_out
set_output_delay {*}$core -min 0.0            $channel_out

# scan chains 2 and 3
set scan_core_in  [get_ports {scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[2] scan_out[3]}]
set_input_delay  {*}$core -max [expr {0.2 * $core_period}] $scan_core_in
set_input_delay  {*}$core -min 0.0                         $scan_core_in
set_output_delay {*}$core -max [expr {0.2 * $core_period}] $scan_core_out
set_output_delay {*}$core -min 0.0                         $scan_core_out

# ================================================================ crossings
# Link and core are asynchronous. Every crossing is a Gray-coded FIFO pointer
# or a synchronizer, so it needs only a bound that keeps the bits of one
# pointer within one core period of each other.
set_max_delay 740.74 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 740.74 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# The two clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# ================================================================ asynchronous inputs
set reset_share [expr {0.5 * $core_period}]

# Resets assert asynchronously and are held low for four cycles of the
# slowest clock they reach, and each release passes a two-stage synchronizer.
# Both reach clk_core, so the route from the top's port to every synchronizer
# is bounded to two core periods. The bank takes half a core period of that
# from its pins, and the top the rest.
set_max_delay $reset_share -ignore_clock_latency -from [get_ports {rst_link_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_link_n rst_core_n}]

# The injection controls come from link-domain registers of the register
# block. It loads the fields at the edge where its synchronized request rises
# and flips the toggle three link cycles later, and loads them again only
# after that request has been acknowledged, has fallen and has risen again,
# at least five link cycles after the toggle. The bank takes all of them through
# its two-stage synchronizer and uses the fields in the cycle after its
# synchronized toggle changes. A capture one cycle early or late therefore
# takes the same values, so they need a bound of one core period and no hold
# check.
# The input delay on the capturing clock gives the synchronizer's first
# stage a clocked arrival, without which its D pins count as unconstrained;
# the bound below still sets their time.
set_input_delay 0.0 -clock clk_link [get_ports cfg_inj_*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_inj_*]
set_false_path -hold -from [get_ports cfg_inj_*]

# The bank number is a strap tied off at the top, static in every mode.
set_max_delay $link_period -ignore_clock_latency -from [get_ports bank_id*]
set_false_path -hold -from [get_ports bank_id*]

if {$mode eq "flow"} {
    # In layout scan_en and test_mode are free, but each sign-off mode holds
    # them constant, so they only need a bound and no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}
