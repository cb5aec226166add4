.. --------------------------------------------------------------------------
   18_route_time_and_return_paths.rst : run record 18
.. --------------------------------------------------------------------------

=========================================================
Run record 18: router time limit and the top's return paths
=========================================================

1 Router time limit
===================

The CI run after the release (clean clone of ``1c3882a``) failed in the
top's detailed route, and with it the final check and the equivalence of
the top. Its log ended as below.

::

    [WARNING DRT-9910] 43 violations are left after 20 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the time limit ended a further start (327 to 390 in 16 passes).
    router violations after call 5: 43

The layout was that of the release run, where the same stage had closed
(885, 428, 721 and 0 violations in four calls, run record 17). Every call
ran with a limit of 900 s, and the release run's first two calls took 875
and 901 s, so both runs' calls ended on the clock, and how far a call got
depended on the load of the machine. In CI the top's early sign-off runs
beside the top flow.

The limit went to 3600 s, far above a call's run time, so that each call
ends by the router's own rule. The route stage of the release layout was
run again with it (working tree on ``1c3882a``, 8 threads, the release's
global route database, whose DEF is byte for byte the release's).

=========== ============================ ===============================
Call        900 s (release run)          3600 s
=========== ============================ ===============================
1           885 after 875 s (own rule)   832 after 950 s (own rule)
2           428 after 901 s (clock)      0 after 795 s
3           721 after 447 s (estimate)
4           0 after 81 s
final       setup -186.0 ps, hold +1.2   setup -185.8 ps, hold +1.1
=========== ============================ ===============================

The bank's route closes in its first call in about two minutes, well under
either limit, and its final DEF was the same byte for byte. A call that
takes more than three quarters of the limit stops routing late nets again,
so the top's route now repeats on a machine up to about 2.8 times slower
than this one.

Head run. The layout of this section is the one that ``bcc5a9c`` and
later commits build. The own scripts and ``signoff run
signoff/rx_steer.toml -j 8`` ran on it (18:19 to 20:52), with the bank
layout of the release, whose stages had been run again with the same
result.

=============================== ==================================================
Item                            Head run
=============================== ==================================================
verdict                         SIGNOFF FAIL, 25 passed
setup, SS                       func -145.3 ps (75 ends, worst u_bank1/ret_out_uncorr[0] to u_regs.uncorr_in[0]), output -43.7 ps (24 ends, ch3_hdr[44]); shift +441.9 ps
hold                            +2.8 ps FF, +13.5 ps SS
routing, DRC, LVS               pass; 0 router violations; wire 1,617,565 um
crossings, electrical, clocks   pass (13 of 13, 13 of 13, 22 of 22)
levels                          open: "no run of its own has judged this GDS"
power, IR drop                  183.5 mW and 1.60%, with no bank current (see below)
record                          fails on power only (183.5 against 975.06 mW)
die-area goal, rtl              open as in the release run
scan-sim, reset-sim, latency    pass (6 link cycles in every bank, credits 5 to 7)
flat timing                     setup -106.6 ps (209 ends), hold FF -26.7 ps (473 ends)
layout metrics                  pass; SLVT bank 20.3%, top 18.0%; 258,189 cells
=============================== ==================================================

The bank's GDS had been written again after the bank's own sign-off run,
with the same layout, so the top's run found no bank run that judged it.
It then counted no bank power ("the power of rx_bank ... is only what
Liberty and power.macro_mw state"), and the levels check could not read the bank's verdict. The
power, IR and record items of the head run are therefore not taken; in
``make signoff`` the bank's run comes first and is read by the top's. A
bank run on the same build afterwards (``signoff run signoff/rx_bank.toml
-j 8``, 20:56 to 21:31) gave SIGNOFF OPEN, 27 passed, open on IR drop and
the die-area goal, as in the release run. A top run of only power, IR
and levels that reads it then counted each bank at its 197.9 mW (power
passed); its IR result had not come when this record was written.

2 Top IR drop
=============

The release run's top drop (VDD 5.85%, VSS 5.84%) was read again from its
voltage files. Four rows stand far above all others, one for each bank,
each at the bank's outline centre on M1.

::

    u_bank3,VDD,M1,448.6320,255.5610,0.659045
    u_bank1,VDD,M1,448.6320,86.2170,0.660953
    u_bank2,VDD,M1,318.1680,255.5610,0.663477
    u_bank0,VDD,M1,318.1680,86.2170,0.665468
    clkbuf_leaf_13_clk_link,VDD,M1,57.0240,157.9500,0.688787

The analysis gives each bank the 197.9 mW of its own sign-off and puts all
of it on that one terminal, so about 280 mA enter the top's grid at a point.
A bank draws its current through 30 VDD and 30 VSS straps on M6 that cross
its whole width, each reached from the top's M7 straps. Every terminal of
the top's own cells stays within the 2% share (VDD 1.602% at a clock buffer
beside the io buffer, VSS 1.234%), with the banks' current flowing through
the grid. The item is listed as a fault of the sign-off's model (a
``tool:`` row), and ``make ir-terminals`` stands in: it reads the same
files, leaves the four bank terminals out by name and fails above 2%, on a
missing file or row, or when a named bank is not found. It does not give
the drop of the top's M7 to M9 over a bank down to the bank's pins, which
the single terminal hides; the bank's own drop (1.049%) is judged in the
bank's run.

3 RTL check of the top
======================

The sign-off's RTL check of the top was run again (``signoff run
signoff/rx_steer.toml --only rtl`` on ``1c3882a``) and stopped with the
same error. Its first reading leaves three memories of the io path's read
side unmapped (``u_io_path.u_read.slot_data``, ``flit_snap`` and
``flit_token``): each word of these arrays is loaded under its own gated
clock, so the reading collects them into one memory with a write port for
each clock and then maps none. With the arrays written as packed arrays the
check passed against the release netlist (1 of 1; 160 of 51,136 compare
points on 20,000 random cycles), but synthesis then renames their 4,200
registers (``flit_snap[0][0]`` becomes ``flit_snap[0]``), which changes
the top's netlist and so its whole layout; the top laid out again from it
(with the first return-capture trial of section 4) was worse at global
route (below). A ``(* mem2reg *)`` attribute on the arrays left the netlist
unchanged and the check's error too. The RTL stays as released and the
``tool:`` row stays, with ``make top-eq-final`` standing in.

4 Return paths at the top
=========================

The top's worst setup paths at sign-off start in the east bank of the
lower row, pass the west bank's pass-through and end at the register
block, which stands by the AXI port at the east end of the row channel:

::

    u_bank1/clk_core (rx_bank)                 0.2609
    u_bank1/ret_out_uncorr[0] (rx_bank)        0.7441
    u_bank0/ret_out_uncorr[0] (rx_bank)        0.9466
    rebuffer29040/Y (INVx8_ASAP7_75t_SL)       0.9880
    rebuffer29041/Y (INVx6_ASAP7_75t_SL)       1.1319
    u_regs.uncorr_in[0]$_DFF_PP0_/D            1.1907
    slack (VIOLATED)                          -0.1467

The bank's own register reaches its port 489 ps after the bank's clock pin
(221 ps of the bank's tree, 114 ps of the resettable flop, the slot
multiplexer and an output buffer), the pass-through takes 190 to 200 ps
across the bank's 129 um, and the top's route from the west bank's
``ret_out`` pins (x 253.6, y 15 um) to the register block (x 384, y 167 um)
takes another 245 ps.

Two bank trials tightened the bank's return budgets: the pass-through from
250 to 130 ps and the path from the bank's own register to a return port
bounded at 190 ps from its clock pin (``set_max_delay
-ignore_clock_latency``; without that option the bound also counted the
launch clock's latency, and the first run read -198.9 ps on every return
port). Three top trials moved the register block's capture flops
(``u_regs.corr_in`` and ``uncorr_in``) beside the west bank of each row,
at the height of their pins. All ran at 8 threads (the bank at 6) in
working trees on ``1c3882a`` with the router limit of section 1.

============================================ ========= ======== ==========================================
Trial                                        Setup ps  Overflow Stage and worst path
============================================ ========= ======== ==========================================
release layout, top (run record 17)          -167.2    34       global route; u_bank3/scan_en (flow only); func -76.0 at parity_event, -72.9 at uncorr_in[0]
bank, pass 130 ps, own 190 ps                -53.0     158      global route, stage fails; pass-through ports
bank, pass 170 ps, own 220 ps                -41.0     0        final; msg_out_io_head_snap[35], the broadcast's pass-through in the bank's bottom band (release bank +2.7)
top, captures moved, packed arrays           -304.5    72       global route, stage fails (over 60 edges); u_bank3/scan_en -225.4, u_credit.pending -71.0
top, captures moved                          -275.0    25       global route; u_regs.corr_count[0][1], the saturating add now 280 um from its inputs
top, captures and counters moved             -356.8    44       global route; u_regs.axi_rdata[6], the counters' read back across the die; uncorr_count -228.4
============================================ ========= ======== ==========================================

The bank's trials pushed its return buffers into the bottom band, where
the broadcast and the returns already share the rows beside the pins, and
its own broadcast pass-through then missed. At the top, each cut moved the
long wire to the next register stage: the saturating add of the error
counters takes about 500 ps of logic, and the counters' read into the AXI
read data about as much. None landed. A return path that closes needs a
register stage of its own at the west bank's pins (an RTL change of the
count's latency by one core cycle), or the register block placed by the
lower row's ``ret_out`` pins with the AXI port moved to it.

5 Upper-row channel outputs
===========================

The top's output misses (-42.1 ps at sign-off, 21 ends) are upper-row
channel routes that found no straight M7 track over the lower bank. The
route of ``ch3_hdr[44]`` (in the release layout and in that of section 1)
leaves its repeater in the
row channel at x 436.9 um, runs east on M4 to M6 to x 490 um, comes down on
M7 at x 506.8 um and returns west along the bottom strip to its port at x
446.8 um, about 280 um in all, where the straight route is about 165 um;
the M7 track above its port carries ``ch3_hdr[117]`` from bottom to top.
The floorplan puts 1,281 ports on 1,725 free M7 tracks over each lower
bank (74%), and the router reports 2,321 nets off the layers their routing
rule names (DRT-9860, first ``ch2_chunk[0]``). Neighbouring tracks cannot
all carry a route with its vias at both ends, so some routes step aside.
In the flow's timing the wire of ``ch3_hdr[44]`` takes 143.5 ps. This
was read, not changed.
