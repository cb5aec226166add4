# ----------------------------------------------------------------------------
# rx_steer_eco.tcl : the top's settings for the ECO stage alone
# ----------------------------------------------------------------------------
# Read by the ECO stage only, after the level's own settings, so that a
# change here reruns that stage and no other.

# A register output that drives eco_start_fanout loads or more and starts a
# setup miss deeper than eco_start_slack (ps) gets a buffer beside the
# register in the ECO's first round. Laid out again with the channel input
# taps, the io read side's registered copy of ch2_ready (returned_taken[2],
# a DFFASRHQNx1, which has no stronger size) drove its 12 loads at 197 ps
# of slew and started the misses at io_valid (-126.4 ps in the flow's final
# report), io_full and parity_event (run record 20).
set eco_start_slack  80.0
set eco_start_fanout 8
set eco_start_buffer BUFx6f_ASAP7_75t_L

# Before its repairs the ECO routes again each long untouched route (the
# upper row's channel routes) that is more than this longer than its pins'
# box, with M7's whole capacity (flow/channel_routes.tcl). On the layout of
# 2a92569, 87 of the 2,562 were, the worst by 253 um, and the miss at the
# channel outputs followed their length (run record 20).
set channel_route_excess 40.0

# The channel inputs' other loads go behind a buffer of this cell beside
# their port buffer in the ECO's first round (flow/channel_taps.tcl).
set channel_tap BUFx4_ASAP7_75t_L

# Repairs put on routed wires are judged again in the next round: two
# rounds left a slew repair's detoured route (205 um between buffers 22 um
# apart, 0.471 ns) that no round judged (run record 20).
set eco_rounds 3
