# ----------------------------------------------------------------------------
# rx_steer.tcl : top-level settings by stage of the flow
# ----------------------------------------------------------------------------

# ================================================================ floorplan
# The outline is an L: a box of aspect 1.5, with the upper-left share of its
# width and height notched out for the link controller. Its height follows
# from the banks, the row channel and the two edge strips (budget notes,
# section 2).
set aspect          1.5
set notch_share     {0.4 0.5}
set core_margin     1.08
set strip_bottom    7.56
set strip_top       7.83
set row_channel     11.904
set bank_gap        1.08
set strip_east      2.16
set column_least    45.0
set routing_layers  {M2 M7}

# The east banks' return inputs have nothing east of them and are tied low.
# Their pins face the right edge, so the tie cells get a strip of their own
# there (strip_east); without it their wires overflowed the row channel's
# east end (run record 10).

# Banks: instance, row (lower or upper), side (west or east), orientation.
# Every bank is R0: its message pins lie on the south part of its west and
# east edges and its channel pins on its south edge, so the upper row's
# message pins face the column just above the notch corner and its channel
# pins the row channel.
set banks {
    u_bank0 lower west R0
    u_bank1 lower east R0
    u_bank2 upper west R0
    u_bank3 upper east R0
}
set bank_halo       1.08

# Bank origins on this grid keep the banks' pins on the top's tracks.
set bank_grid       {0.432 0.192}

# io buffer register files: back-to-back pairs in rows below the notch's
# bottom edge, under the io ports, pins facing the channels between the
# pairs. The upper row leaves room under the notch for the port buffers.
set io_macro_rows      2
set io_macro_span      146.0
set io_macro_top_gap   12.0
set io_macro_row_gap   12.0
set macro_halo         1.08
set macro_pin_phase    0.38

# Pins. The notch's bottom edge lies inside the die box, so its pins stand
# just below the notch. The io ports come first from the west, over the
# register files; the flit ports end at the notch corner, nearest the
# dispatch and the banks. The clocks stand apart at the east end, where
# their trunks start.
set notch_pins      {io_* credit_* rst_link_n flit_*}
set notch_layers    {M5 M7}
set clock_pins      {clk_link clk_core clk_axi}
set clock_pin_layer M7
set clock_pin_pitch 1.28
set west_pins       {rst_core_n rst_axi_n test_mode scan_*}
set side_layers     {M4 M6}
set east_pins       {axi_*}
set upper_ch_layer  M7

# Each row's broadcast registers (u_dispatch.g_row[N]) stand in the column
# beside their west bank's message inputs, each at the height of its pin, so
# that only the upper row's broadcast and returns pass the notch corner.
# Both rows' registers take the same word from the dispatch, so each of the
# 1,420 nets branches between the two bands. Filled at 0.55 the bands were
# 20 um wide against the banks' halo, every net's tree ran down the same
# strip, and the placement's and the global route stage's slew buffers stood
# at their branches, 3,400 of them in x 230 to 250 um, y 100 to 160 um:
# 1,303 gcell edges over. Filled at 0.30 the bands and the trees spread over
# the column's width (run record 15).
set broadcast_rows  {0 u_bank0 1 u_bank2}
set broadcast_fill  0.30

# ================================================================ power grid
# M8 and M9 carry the supply over the die; M7 takes it down to the banks' M6
# pins and to the M5 and M6 straps of the top's own rows.
set rail_width      0.018
set strap_m5        {-width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3}
# The M6 straps keep 2.7 um below the notch's edge, where its pins stand: at
# an offset of 0.513 a VSS strap lay under them (run record 10). Straps of
# 1.6 um on M8 and M9 need 1.0 um between them over a long run.
set strap_m6        {-width 0.288 -spacing 0.096 -pitch 5.4  -offset 3.213}
set strap_m7        {-width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0}
set strap_m8        {-width 1.6   -spacing 1.04  -pitch 10.8 -offset 2.0}
set strap_m9        {-width 1.6   -spacing 1.04  -pitch 10.8 -offset 2.0}

# The register files draw their current from M4 bars 0.096 um wide, and with
# only the core's M5 straps (5.4 um apart) over them the last sign-off read
# 3.25% of drop at their middle, against about 0.3% in the rows beside
# them. Wide M5 straps 2.16 um apart over each register file, with long
# cuts to every bar, keep any point of a bar within about 1 um of a via.
set strap_io_m5     {-width 0.312 -spacing 0.768 -pitch 2.16 -offset 0.5}

# The register files' grid has no halo of its own. With the cell halo there
# the core's M5 straps stopped 1.08 um short of each register file, and the
# rails of the row beside it had no via up along the whole pair (PDN-0257);
# their cells read 15.3 mV of drop on VSS.
set io_grid_halo    0.0

# ================================================================ scan
# The top's own chains; chains 0 to 15 pass through the banks in the RTL.
set scan_chains     {clk_link {16 17} clk_core {18 19} clk_axi {20}}
set scan_async_inputs {u_bank*/ret_out_ready*}

# ================================================================ placement
set place_density   0.60

# The column under the notch corner takes the flit ports' wires from the
# hub and both rows' broadcast wires, and the dispatch that the placement
# pulls into it left 111 gcell edges over after the repairs on global routes
# (run 4 of run record 13). Cells there are held to a lower density.
set corner_density  35

# The timing-driven placement's own repairs took the top's long wires at the
# mean wire's resistance and put 49,860 buffers in, among them on the
# channel routes before their repeaters, into the strips and the row
# channel, which then overflowed. The top is placed for wire length, and
# repaired for timing on its global routes.
set place_timing_driven 0

# ================================================================ clock tree
# The banks' clock pins are sinks with the insertion delay of their views,
# so the tree is balanced against the registers inside them.
set cts_max_skew    30.0
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L

# The tree's leaves are priced on M3, where most of them are routed. Priced
# on M5 (the common setting), the registers lay 56 to 83 ps apart on the
# global routes against 11 to 20 ps in the tree builder's own estimate.
set cts_leaf_layer  M3
set hold_margin     10.0
set macro_clock_spread 50.0

# Trunks. All three clocks enter at the notch corner. Each bank column's
# clock pins (lower and upper bank, 75 um either side of the row channel)
# hang on one tap in the row channel, and a trunk of strong buffers along
# the channel reaches the taps from the port. The trunk's nets keep to M6 and
# M7, over the banks' own layers.
set clock_trunks    {clk_link clk_core}
set trunk_tap       BUFx16f_ASAP7_75t_L
set trunk_root      BUFx24_ASAP7_75t_L
set trunk_layers    M6-M7

# Each tap is delayed on global routes until its banks' pins lead the
# registers' mean by the banks' own insertion delay: the slow view's
# longest clock path, at a 20 ps slew at the bank's clock pin. It is read
# from the view itself, since a figure written here goes stale with every
# bank layout: left at an earlier bank's 172 and 258 ps when the routed
# bank's were 150 and 209, the tree stage clocked the banks 50 ps ahead of
# the registers and hold repair stopped at its limit of 12,935 buffers,
# most of them in the column under the notch corner.
proc bank_view_insertion {clock} {
    foreach file $::env(MACRO_LIB_FILES) {
        if {[file tail $file] ne "rx_bank_ss.lib"} {
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        set start [string first "pin(\"$clock\")" $text]
        set path [string first "max_clock_tree_path" $text $start]
        if {$start < 0 || $path < 0
            || ![regexp -start $path {cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $text match values]} {
            error "no longest clock path of $clock in $file"
        }
        # index 0, 5, 10, 20, 40, ... ps of input slew
        return [lindex [split $values ,] 3]
    }
    error "no slow view of rx_bank among the macro views"
}
# Read where the tree stage needs it: the floorplan check loads these
# settings with no timing views.
set trunk_delay     BUFx4_ASAP7_75t_L
set trunk_step      10.0

# clk_axi's tree waits at its root for clk_core's registers.
set aligned_clocks  {clk_axi clk_core}
set align_buffer    BUFx4_ASAP7_75t_L
set align_step      20.0

# Insertion delay targets at the top's registers (ps, slow corner): the
# tap's way to the bank pins and the bank's own tree (its view's longest
# clock path). Every port's hold check pays the derates on this latency
# (5% of it), so it is kept as short as the banks allow.
set insertion_target {clk_link 340 clk_core 440 clk_axi 440}

# ================================================================ routing
# Share of each layer's tracks that global routing leaves to the detailed
# router; the lower layers lose more to the cells' pins. M7 over the banks
# carries only the channel routes and the straps, and no pins: with 0.05
# left there, 293 of the 2,560 channel routes of the upper row left M7 for
# the gaps and strips and missed timing (run record 10). The gaps and strips
# are now closed to them (below), and with no share left on M7 the detailed
# router found fewer tracks over the lower banks than global routing had
# counted: after its first call 1,574 of the 1,747 violations were M7
# shorts of seven channel routes stacked along three whole tracks (run
# record 16). A share of 0.05 leaves each gcell column a track in hand.
set grt_adjustment  {M2 0.10 M3 0.10 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
# Edges that may end within that share at the notch corner, where the row
# channel opens into the column beside the west banks' message pins: 28 to
# 54 stayed there with no edge short of tracks (run record 10).
set grt_reserve_edges 60
# M7 in the row channel: with the share of the whole die, a gcell column
# there held 7 to 8 M7 routes against about 8 tracks (6 over the banks),
# and global routing sent channel routes down a neighbour's column (run
# record 16). The drops to the repeaters and back take M5 there instead.
set grt_channel_adjustment {M7 0.3}
# Between router calls, above this many violations only the nets named in
# many of them are routed again (detailed route stage).
set knot_limit 100
# The gap between the banks of a row (1.3 um) and the strip east of the east
# banks hold no vertical route: global routing sent 45 to 57 of the upper
# row's channel routes down them on M3 and M5, which the detailed router
# could not fit and stacked on one M7 track (run record 15).
set grt_blocked_gaps {M3 M5}
# With the regions ending at the banks' edges, the gcells (0.57 um) that
# straddle them kept part of their capacity and 31 routes still went down
# the gaps; two gcells into the banks, whose obstructions take M3 and M5
# anyway, close them.
set grt_gap_margin 1.14

# Upper row channel routes: one repeater each in the row channel, and the
# route from it to the bottom port on M7 alone. Left free, the routes of the
# repeaters beside the gap between the lower banks went down the gap on M3
# and M5, where 76 gcell edges overflowed.
set channel_repeaters    {u_bank2 u_bank3}
set channel_repeater     BUFx12f_ASAP7_75t_L
set channel_route_layers M7

# Setup repair waits for the global routes. Before them it took the channel
# routes, which only M7 can carry, at the mean wire's resistance and put
# 3,000 buffers on them into the strip above the upper banks, through their
# nets' dont_touch.
set setup_repair_placed 0

# ================================================================ ECO
# Setup repair on the routed top resized 491 cells and added 65 for 700
# ends, and its detailed route went from 1 violation to 37 when routed again
# (run record 10), so the ECO repairs hold and design rules only.
set eco_setup_repair 0

# The sign-off read 333 ps of slew on a scan multiplexer's pin and -0.45 ps
# of hold into a register file's data pin on a layout whose own final
# report had no slew over 320 ps and hold +0.9 ps at worst (run record 19).
# The ECO therefore repairs slew to 300 ps and gives hold buffers to every
# end under 5 ps, in two rounds so that the second judges the first's
# buffers on routed wires.
set eco_max_slew   300.0
set eco_hold_floor 5.0
set eco_rounds     2
