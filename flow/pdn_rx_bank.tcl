# ----------------------------------------------------------------------------
# pdn_rx_bank.tcl : bank power grid, M1 to M6 with M6 pins
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 2_1_floorplan

# ================================================================ nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================ standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ================================================================ register files
# Their supply pins are M4 bars across the macro; the M5 straps that pass over
# them take them down.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
