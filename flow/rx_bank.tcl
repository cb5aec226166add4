# ----------------------------------------------------------------------------
# rx_bank.tcl : bank partition settings by stage of the flow
# ----------------------------------------------------------------------------

# ================================================================ floorplan
# Outline in um. At 63% starting utilization of the synthesized cells and
# register files (6,180 um2 of a 17,900 um2 core, 123.120 x 150.144 um) the
# bank did not route: three floorplans left 397 to 470 gcell edges over at
# global route and the detailed router did not converge (run record 12).
# This outline gives 57.9%. Width and height are multiples of 0.432 and
# 0.192 um, so that every copy has its pins on the top's tracks.
set die_size        {129.168 157.440}
set core_margin     1.08
set utilization     0.63
set routing_layers  {M2 M6}

# Register file columns, west to east. R0 has its pins on the west edge and
# MY on the east edge, so each pair stands back to back and faces the logic
# channels on either side. Each column takes the next macros, in name order,
# of those matching its pattern, stacked down from the core's north edge, so
# that the logic band runs along the south edge under all of them. The short
# header columns stand third and sixth: in the middle pair they walled in the
# ground under them, whose wires to the lanes then crossed the tall columns.
set macro_halo      1.08

# Channel widths, west to east, in shares of the width the columns leave.
# Equal channels routed best: wider inner channels, which six chunk register
# files face, took the width from the middle or the outer channels and
# crowded those instead.
set channel_weights {1 1 1 1 1}

# Place of the west edge of the pins within the M5 pitch, east of the
# nearest track (run record 05): 0.21 to 0.42 routed clean, 0.5 to 0.92 and
# 0.08 did not. At 0.38 for R0, the abutting MY column comes to 0.21.
set macro_pin_phase 0.38
set macro_columns {
    {R0 {g_chunk_lane\[0\]} 3}
    {MY {g_chunk_lane\[0\]} 3}
    {R0 {g_hdr_lane\[0\]}   2}
    {MY {g_chunk_lane\[0\]} 3}
    {R0 {g_chunk_lane\[1\]} 3}
    {MY {g_hdr_lane\[1\]}   2}
    {R0 {g_chunk_lane\[1\]} 3}
    {MY {g_chunk_lane\[1\]} 3}
}

# Pins by edge, spans in um along the edge. West and east: the broadcast
# and the returns (1,566 pins a side) in the south half, on M4 and M6 tracks
# in proportion to their pitches and never on an M6 strap's track. Above the
# logic band they take M6 alone, which crosses the register files. The
# east edge repeats the west edge pin by pin, so msg_out and ret_in line up
# with msg_in and ret_out of the neighbouring bank. The io fields and the
# returns, on clk_core, stand lowest, next to the logic that reads them; the
# chunk words, on clk_link, take the M6 band over the register files.
set west_pins       {msg_in_io_* ret_out_* msg_in_hdr_* msg_in_quiet msg_in_chunk_*}
set west_segments   {{1.536 47.040 {M4 M6}} {47.042 74.112 M6}}

# South: bit i of both beats of the chunk bus side by side, since both
# select between the same two lane bits, and the header and control bits
# amid them, halfway between the two header columns.
set south_pins      {ch_*}
set south_beats     {ch_chunk 512}
set south_middle    {ch_hdr* ch_chunk_* ch_ready}
set south_span      {2.592 120.528}
set south_layers    {M5 M3}
set north_pins      {rst_link_n rst_core_n scan_* test_mode cfg_* bank_id*}
set north_span      {44.064 62.208}
set north_layers    {M5}

# Clock area pins on M6 near the centre, in the middle channel under the
# columns and midway between two strap pairs, for the top's M7 to drop onto:
# name, centre and size in um. The height is a width of M6's width table
# (0.032, 0.16, 0.288 um...) and the centre is on an M6 track: at 0.256 um
# the router reported Min Area and Width Table violations on both pins, the
# only four left on the routed bank (run record 12). The channel between the
# register-file columns runs from x 58.558 to 70.590 um; at 59.400 the
# clk_link pin reached 22 nm over the west column's edge, which the
# floorplan check failed. The top's M7 straps, a pair every 10.8 um, must
# leave M7 above both pins free in the west and the east bank (origins 5.184
# and 6.048 um past a strap period): with clk_link at 61.128 the east bank's
# pin lay under a strap pair, the top reached it round the pair, and its
# clock arrived 214 ps after the upper bank's on the same tap (run record
# 15). Centred at 68.040 um neither pin meets a strap in either bank.
set clock_pins {
    clk_link {68.040 74.656} {1.728 0.288}
    clk_core {65.448 74.656} {1.728 0.288}
}

# ================================================================ power grid
# M1 and M2 follow the rows; M5 and M6 straps, the M6 ones made the bank's
# supply pins for the top's M7 straps.
set rail_width      0.018
set strap_m5        {-width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6        {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# ================================================================ scan
# Chains by clock port, numbered as the scan_in and scan_out bits.
set scan_chains     {clk_link {0 1} clk_core {2 3}}

# Inputs that reach a synchronizer's first stage straight from the port.
set scan_async_inputs {cfg_inj_*}

# ================================================================ placement
set place_density   0.70

# ================================================================ clock tree
# Skew is bounded to what the port budgets allow (registers on port paths
# within 30 ps of the mean); LVT buffers keep the insertion delay short.
set cts_max_skew    30.0
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L

# Hold is repaired to this margin at every corner, for the 4 to 6 ps that
# flat timing at the top reads worse than the bank alone.
set hold_margin     10.0
set macro_clock_spread 50.0

# ================================================================ routing
# Share of each layer's tracks that global routing leaves to the detailed
# router. M2 and M3 lose tracks to the cells' pins; M4 to M6 carry the
# broadcast's long wires, whose band over the register files first closed
# 110 gcell edges short at 0.10.
set grt_adjustment  {M2 0.10 M3 0.10 M4 0.05 M5 0.05 M6 0.05}

# Edges that may end one track into that share, with no edge short of
# tracks: 20 to 40 of them, scattered, stayed through every rerun (run
# records 04 and 10), and the detailed router closes them.
set grt_reserve_edges 60

# ================================================================ ECO
# Setup repair on the routed bank once resized 13,000 cells for the output
# registers that ch_ready selected, and its detailed route did not close
# (run record 07). With the output stages ch_ready reaches only the valid,
# select and count registers, and the routed bank of de249ef missed setup
# at 4 ends by up to 34.0 ps, so the ECO repairs setup there too.
set eco_setup_repair 1
# Rounds of repair and routing: the second judges the first's new buffers
# on their routed wires.
set eco_rounds 2
# The final report, read in a session of its own, found the bank of
# 04bb195 9.5 ps worse than the ECO's own reading after its last round
# (+0.2 ps in the ECO, -9.3 ps in the report), so setup repair aims 10 ps
# above zero.
set eco_setup_margin 10.0
