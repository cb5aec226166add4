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

save_stage 2_2_pdn
