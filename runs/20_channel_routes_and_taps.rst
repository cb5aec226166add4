.. --------------------------------------------------------------------------
   20_channel_routes_and_taps.rst : run record 20
.. --------------------------------------------------------------------------

==============================================================
Run record 20: channel routes that went round, and input taps
==============================================================

1 The head layout of run record 19
==================================

The layout of ``2a92569`` (RTL of ``fba75ae``) missed three checks by more
than the figures listed before the RTL changes: the top's output setup
(-69.7 ps at SS and -11.0 ps at TT, against -42.1 ps in the release run),
flat setup in func at SS (-114.3 ps against -105.7 ps) and the electrical
check (0.333 ns of slew at ``scan_mux_498/A1``, limit 0.32 ns). What was
read on that layout (``final.odb``, ``final.def`` and the global route's
guides of the head build):

* Slew. The untouched nets from the port buffers of ``ch2_ready`` and
  ``ch3_ready`` to their channel repeaters carry a third load each, a scan
  multiplexer in front of the io path's registered copy of the channel
  readies (``returned_taken``), 80 um off the route (``input33/Y`` drives
  ``channel_repeater7327/A`` at 173 um and ``scan_mux_498/A1`` at 376.8 um
  x, 176.6 um y). The lower banks' ``ch0_ready`` and ``ch1_ready`` nets are
  not held untouched and the repairs had buffered them.
* Output setup. The upper row's 2,562 channel routes run between their
  repeaters in the row channel and the bottom ports, a box of 173 to 180 um.
  Their median routed length was 177.8 um, but 159 were over 200 um, and
  the worst outputs were the longest: ``ch3_chunk[61]`` 429.5 um (along the
  row channel on M6 to x = 515 um and down the die's east edge on M5),
  ``ch3_chunk[88]`` 411.2 um, then 24 routes of 274 to 298 um that ran
  along the row channel to the column west of the banks. The global route's
  guides already held these ways round: global routing counts M7 in the row
  channel at 70% and over the banks at 95% of its tracks, and sent a route
  round where its own column looked full.

2 Trials on the head layout
===========================

Both ran on a copy of the head top's ``final.odb`` at 8 threads: the wires
of each untouched net over 100 um tall and more than a set length longer
than its pins' box were taken out and routed again (incremental global
route, then the detailed router).

================================ ================================ ================================
Item                             Trial 1                          Trial 2
================================ ================================ ================================
routes taken out                 123 (over 30 um longer)          87 (over 40 um longer)
global routing capacities        the tool's defaults, gaps open   the level's shares, M7 whole
incremental global route         overflow 797, nets around moved  overflow 143
router, first call               548 violations after 489 s,      0 violations after 50 s
                                 at the column (x 223 um), on
                                 nets that had not been taken out
longest of them after            within 1 um of its box           within 1 um of its box
                                 (ch3_chunk[61] 177.3 um)         (ch3_chunk[61] 177.3 um)
================================ ================================ ================================

Trial 2 is what the ECO stage now does (``flow/channel_routes.tcl``,
``25978ff``) where a level sets ``channel_route_excess``; the top sets
40 um. Some of the routes taken out came back about as long as before.

The input side's extra loads go behind a tap buffer of their own beside
the port buffer (``BUFx4_ASAP7_75t_L``), on all four ``chN_ready`` inputs;
the untouched net then holds the port buffer, the repeater and the tap.
This was first done in the repeater step before placement (``d3d5531``,
run 1 below) and is now done in the ECO stage on the routed database
(``flow/channel_taps.tcl``, ``a3d49b6``).

3 Layout runs
=============

All three kept the synthesis of run record 19 and ran at 8 threads. The
bank's stages after routing ran again for each changed ECO script and gave
the same DEF, views and netlist (same checksums) as in run record 19.

* Run 1 (``25978ff``): the top from its floorplan, with the taps in the
  repeater step (``d3d5531``) and the ECO stage's channel routes. The
  repeater step put in 2,562 repeaters (2,560 of them port buffers) and 4
  taps. Global route: 24 gcell edges over after its repair, setup
  -197.7 ps. The router took three calls (1,199, 717, then 0). The ECO
  routed again the 66 channel routes over 40 um longer than their box, with
  no router violation; 44 of the 2,562 stayed over 40 um, the longest
  94.3 um over. The flow's final report had io_valid at -126.4 ps (-63.4 ps
  on the layout of ``2a92569``): the path started at ``returned_taken[2]``,
  a DFFASRHQNx1 that drove 12 loads at 197 ps of slew (136.6 ps from its
  clock), and it was captured 63 ps earlier than launched. Flat timing:
  setup func SS -126.2 ps (336 ends), hold FF -1.0 ps (5 ends, ``io_data``
  outputs). Its sign-off was stopped after about 33 minutes, after lvs
  and power had passed.
* Run 2 (``c2e50e6``): the ECO stage of run 1 again, with the start
  buffers, on the same routed database. It buffered ``returned_taken[2]``
  and in two rounds added 195 cells and resized 129. Final report: io_valid
  -98.2 ps, hold +5.1 ps. Flat timing: setup func SS -110.4 ps (345 ends,
  worst the scan output ``scan_out[14]``), hold FF -0.2 ps (1 end). The
  part of its sign-off that had run when it was stopped (after about 20
  minutes, with the timing of func at SS written) gave:
  no channel output under 0, but output setup -90.8 ps at ``scan_out[14]``
  (-39.4 ps on the layout of ``2a92569``) and 5 more scan outputs under 0;
  setup -85.0 ps (``chunk_word_q[843]`` on clk_link, then parity_event and
  io_valid); and a new slew miss, 0.471 ns at ``load_slew45439/A`` (SS).
  That pin's net came from a slew repair of the ECO's second round: two
  buffers 22 um apart, joined by 205 um of routed wire, which no round
  judged after it was routed.
* Run 3 (``a3d49b6``): the layout of ``2a92569`` up to fill (the stages
  up to fill have the same inputs, and were taken from that build), and
  the ECO stage with the taps, the channel routes and the start buffers,
  in three rounds. The ECO routed again 87 channel routes (no router
  violation; 44 stayed over 40 um, the longest 91.4 um over), buffered one
  start register output, put 4 taps in, and added 189 cells and resized
  137 in three rounds (181 and 134 in the first). The router had no
  violation after any round. Final report: -217.3 ps (the test controls'
  bound into the banks' ``scan_en``, which holds in the flow alone), hold
  +5.8 ps, no slew or capacitance over its limit at SS. Run 3 is the head
  layout.

4 Sign-off
==========

``signoff run`` of the top (12 cores, ``--record``) ran on the layout of
run 3 in a working tree of ``a3d49b6``, reading the bank's full run of
this record (5 cores, on the bank layout of run record 19 at ``25978ff``:
SIGNOFF OPEN, 27 passed, the same figures as in run record 19).

============================ ============================================================
Item                         Run 3 (head layout)
============================ ============================================================
top verdict                  SIGNOFF FAIL, 24 passed; failed: electrical (its pending
                             row had no miss under it); open: rtl (same error),
                             slack, levels, goals
top setup, func              SS -62.7 ps (83 ends, 1.829 ns in all; worst the io path's
                             parity_event from a register file, then the io head
                             snapshot into u_bank1, the broadcast's chunk words on
                             clk_link, ch3_ready into u_bank3); met at TT (+48.6 ps) and
                             FF (+90.3 ps)
top output setup, func       SS -36.7 ps (5 ends, scan outputs; worst scan_out[14] from
                             u_bank3's last chain flop); no channel output under 0; met
                             at TT (+88.4 ps) and FF
top shift                    setup +540.9 ps (SS)
top hold                     +2.3 ps (FF, u_bank0/msg_in_chunk_word[20])
top electrical               no pin over its limit; the full run failed the check only
                             for the pending row, and the same check run alone
                             (``--only electrical``, own ``--out``) with that row
                             removed passed 13 of 13; scan_mux_498/A1 0.256 ns (SS)
top IR drop                  pass: VDD 1.21%, VSS 1.13% at the io buffer's register
                             files (2% share); the bank terminals read 0.000%, and the
                             tool: row is removed; make ir-terminals: VDD 1.209%,
                             VSS 1.130%
top power                    179.0 mW (TT, workload; the banks' power only as their
                             views state it)
crossings, DRC, LVS          15 of 15; pass; pass
============================ ============================================================

5 Own scripts
=============

All on the layout of run 3, at 2 threads, beside its sign-off.

============================ ============================================================
Script                       Result
============================ ============================================================
flat-timing                  FAIL on setup only: func SS -86.8 ps (401 ends; worst the
                             broadcast's chunk_word_q[269] on clk_link, then
                             parity_event -67.8 ps and io_valid -64.0 ps; across a
                             bank's edge u_bank3's last chain flop to scan_out[14] at
                             -55.5 ps); hold FF +3.9 ps, SS +19.7 ps; shift setup
                             +364.5 ps
layout-metrics               PASS: 264,289 cells routed in all; SLVT bank 21.1%, top
                             16.3%; top insertion at SS clk_link 337.4, clk_core 405.6,
                             clk_axi 430.5 ps (means), skew 21.7, 16.1 and 6.8 ps
views-check                  PASS, all six parts at both levels
clock-report                 PASS
top-eq-final                 EQUIVALENT
final-check-rx_steer         PASS, 7 of 7 items
final-check-rx_bank          PASS
bank-eq-final                EQUIVALENT
scan-sim                     PASS, 21 chains, 57,386 flops
reset-sim                    PASS
latency-sim                  PASS: 6 link cycles in every bank; credit return 5 (io) to 7
reset-phase-sim              PASS, 8 seeds of 135 resets (synthesized netlists, which the
                             layout does not change)
rdc-check                    PASS, 0 faults, 1 allowed entry (synthesized netlists)
ir-terminals                 PASS: VDD 1.209%, VSS 1.130% (limit 2%)
============================ ============================================================

6 Not run or unchecked
======================

* The sign-off of run 1 was stopped after about 33 minutes and that of
  run 2 after about 20; their figures above are from the checks and
  reports that had ended.
* The ECO stage of run 3 was run again at ``809002c`` (a comment change in
  ``flow/channel_routes.tcl``) in a separate build folder at 8 threads, and
  its final DEF was the same file (same checksum); the sign-off ran on the
  layout of ``a3d49b6``.
* The reset phase simulation and the reset-domain check read synthesized
  netlists, which the layout does not change.
* The scan outputs' func paths run from the banks' last chain flops, whose
  output stage inside the bank takes about 315 ps, across the die to the
  west edge; they vary with the top's route from layout to layout (-39.4,
  -90.8 and -36.7 ps on the layouts of ``2a92569`` and runs 2 and 3).
