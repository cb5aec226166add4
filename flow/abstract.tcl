# ----------------------------------------------------------------------------
# abstract.tcl : bank abstract for the top
# ----------------------------------------------------------------------------

source flow/common.tcl
open_stage 3_3_place_detail

# Every layer that the bank uses is obstructed whole, so the top routes over
# it on M7 only.
write_abstract_lef -bloat_occupied_layers $build/rx_bank.lef
