.. --------------------------------------------------------------------------
   17_release_and_closure_trials.rst : run record 17
.. --------------------------------------------------------------------------

=====================================================================
Run record 17: release run, hold buffers, a fourth IR attempt and top
setup trials
=====================================================================

Section 1 is ``make signoff`` in a clean clone of ``87cdd30`` (the release
commit), at 8 threads for the flows and 8 cores for each sign-off run.
Sections 2 to 4 are working trees on ``87cdd30``, run in build folders of
their own while the release run went on; none of their changes landed.

1 Release run
=============

``git clone`` of the repository at ``87cdd30`` into an empty folder, its
``build`` a link to an empty cache folder, then
``make signoff SIGNOFF_JOBS=8 THREADS=8`` (07:22 to 10:40). CI had passed
on this commit. The layout took about 50 minutes, the bank's sign-off
about 30, the top's about 115 and the own scripts about 5.

Layout. The bank's final DEF is byte for byte that of the flow of
``00e0a96`` (run record 16): global route 20 edges over, router 228 then 0,
final report setup +2.7 ps, hold +8.9 ps. The top's global route equals
that flow's (34 edges, -167.2 ps); the router left 885, 428, 721 and 0
violations in four calls, and the final report read setup -186.0 ps, hold
+1.2 ps, 0 antenna violations.

Sign-off of the bank: **SIGNOFF OPEN**, 27 passed; open on IR drop and
the die-area goal.

=============================== =============================================
Item                            Figure
=============================== =============================================
setup, SS                       +14.8 ps func, +38.6 ps shift
hold, FF                        +8.9 ps, both modes
port skew, SS                   16.0 ps
power, TT                       197.9 mW
coverage                        lines 100%, branches 100%
mutants                         26 of 30, control 18 of 20
IR drop                         VDD 1.049%, VSS 1.009% (open)
die area                        20,336 um2 against 18,650 (open)
=============================== =============================================

Sign-off of the top: **SIGNOFF FAIL**, 21 passed; failed rtl, routing,
electrical, goals and record; open crossings, IR drop, slack and levels.

=============================== =============================================
Item                            Figure
=============================== =============================================
setup, SS func                  -146.7 ps, 76 of 30,118 ends, 1.828 ns in
                                all; worst ``u_bank1/ret_out_uncorr[0]`` to
                                ``u_regs.uncorr_in[0]`` (open)
output setup, SS func           -42.1 ps, 21 of 6,239 ends; worst
                                ``ch3_hdr[44]`` (open)
setup, SS shift                 +442.0 ps
hold, FF                        +2.8 ps, both modes
slew                            0 pins over (worst 0.310 ns at SS); the
                                item failed only because its pending row
                                was left from the previous floorplan
routing                         passes its own items; failed only on its
                                pending row, left from before
crossings                       12 of 13: one entry of shift mode named
                                ``u_link_reset.stage2``, which the bypass
                                gate of ``e280a09`` holds off in shift
IR drop                         VDD 5.85%, VSS 5.84% (share 2%), at
                                ``u_bank3`` and ``u_bank1``; the sign-off
                                now counts each bank at the 197.9 mW of
                                its own run (975.1 mW in all)
rtl                             error: its first reading of the RTL left
                                an inferred memory (``$mem_v2``) that it
                                maps to no cell, and its second rejected
                                ``return !difference[width-1];`` in
                                ``rx_pkg.sv`` line 92
die area                        178,040 um2 against 163,600
record                          8 of 16 figures off the table, which held
                                the previous floorplan's (``3881bbd``)
coverage                        lines 99.6%, branches 98.7%
mutants                         28 of 30, control 20 of 20
power, TT                       975.1 mW with the four banks
DRC, LVS, clocks, constraints   pass
=============================== =============================================

Own scripts: ``scan-sim`` (21 chains, 57,194 flops compared after 3,938
shift cycles), ``reset-sim`` (RTL and netlist, 0 misses), ``latency-sim``
(6 link cycles to every bank, credit return 5 to 7) and
``layout-metrics`` (SLVT bank 20.3%, top 18.0%; 258,190 cells in all)
pass. ``flat-timing`` fails: setup func SS -105.7 ps (209 ends, the banks'
error returns through the west bank of each row), hold FF -27.4 ps (513
ends inside a level; -2.4 ps across a bank boundary, at
``u_bank1``'s injection synchronizer), hold SS -13.7 ps; shift setup
+319.9 ps.

After the run, on the release layout: ``signoff run --only crossings`` with
the shift entry no longer naming the synchronizer's output passed 13 of 13
(landed as ``0fd08ec``); ``make top-eq-final`` proved the top's final
netlist equal to the RTL with ``scan_en`` and ``test_mode`` at 0; ``make
views views-check clock-report`` passed all six parts at both levels, with
the insertion and skew of the flow of ``00e0a96`` to the tenth of a ps,
and ``make pin-order`` gave the committed tables row for row.

The top's drop is largest at each bank's outline centre, where the
sign-off's voltage file lists the bank as a single terminal (for
``u_bank1`` at 448.632, 86.217 um, 0.6610 V); a real bank draws its
current through its 29 M6 supply pins over its whole area. The previous
reading of the top on the revised floorplan (1.20%, flow of ``77b1dc6``)
was taken before the sign-off counted the banks' power. No change to the
top's grid was tried in this record.

2 Hold buffers (review row RV1)
===============================

Hold buffers counted by name in the final databases of the flow of
``00e0a96`` (the layout that ``87cdd30`` builds): cells named ``hold*`` are
put in by hold repair after the tree and at global route, ``eco_hold*`` by
the ECO stage.

======== ================ =================== ===============================
Level    clk_core at SS   hold buffers        where
======== ================ =================== ===============================
bank     204.1 ps         4,613               not classified
top      375.1 ps         15,745 (2 of them   last buffer of each chain
         (546.3 ps before in the ECO)         drives: 3,645 scan inputs of
         the revision)                        the io path, 938 data inputs of
                                              the flit input, 515 scan inputs
                                              of the unpacker, 365 logic
                                              inputs, the rest a few each
======== ================ =================== ===============================

The first full pass had 15,230 hold buffers at the top with clk_core at
546.3 ps. The clock entry and trunks of the revision cut the top's clk_core
insertion by 171 ps but not the hold buffers: most guard scan hops in the
io path, from flops behind the slot clock gates to flops on other
branches, and the flit input's data registers, whose inputs come from the
link ports with a minimum delay of 0. The tree's insertion is not their
cause. Moving them needs scan stitching by clock branch, which this record
did not try.

3 Bank IR drop: a fourth attempt
================================

The bank's drop of the flow of ``00e0a96`` (``signoff run --only ir``):
VDD 1.049%, VSS 1.009% at ``g_chunk_lane[0].u_lane.g_macro[7]``. The
register files are fed only through the core grid's M5 straps (0.12 um
wide, 5.4 um apart) that cross their M4 supply bars, and the drop of each
register file follows how many of them cross it:

================================= ============ ================================
Register files                    M5 straps     drop at the register file
                                  (VDD, VSS)
================================= ============ ================================
columns at x 21.4, 70.6, 107.7 um 2, 2          VDD 0.64 to 0.68%, VSS 0.63 to
                                                0.68%
columns at x 13.1, 50.2, 99.3 um  1, 1          VDD 0.88 to 1.049%, VSS 0.76 to
                                                1.009%
header columns at x 41.8, 79.0 um 1, 1 or 2     VDD 0.70 to 1.04%, VSS 0.64 to
                                                0.94%
================================= ============ ================================

The three attempts of run record 16 added straps of the register files'
own. This one keeps the core grid's straps where they are and makes them
0.216 um wide (the next width the kit allows after 0.12), so that each
crossing of a register file's bars has more cuts and each strap less
resistance.

============================== ========================================
Item                           Figure
============================== ========================================
global route                   21 edges over (20 before), setup -19.4 ps
                               (+5.1 before)
router                         368, then 0 violations
final report                   setup -32.7 ps (12 ends: the channel
                               outputs ``ch_chunk[511]`` and others, and
                               4 pass-throughs), hold +5.2 ps
IR drop (``--only ir``)        VDD 0.693% at a clock buffer
                               (11.4, 121.2 um), VSS 0.867% at a clock
                               buffer (89.0, 154.4 um): both pass
ECO with area priced at 10%    no change (repair stopped: "gained less
of period                      than they cost")
ECO by the router-aware repair setup -8.7 ps (7 channel outputs), hold
command of the tools           +10.1 ps
============================== ========================================

The worst path, from the output select copy ``select_copy[46]`` to
``ch_chunk[511]``, lost 75 ps in one wire of 35 fF between a rebuffer and
its NAND: the wider straps take 3.5% more of M5, and the repair after the
tree placed that rebuffer far from one of its two loads. The bank meets
setup only with the core grid's thin straps, so this attempt did not land:
the drop stays a listed miss, now with four attempts, and this one is the
best figure of IR drop with timing missed by 8.7 ps.

4 Top setup trials
==================

4.1 The flow's bound on the test controls
-----------------------------------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
shift paths get hold repair, and bounded them by one core period. Each
sign-off mode holds both constant: in func they never switch, and in shift
``scan_en`` has the shift period less the tester's 1000 ps. The bound of a
core period asked more than either mode, and the worst end of every setup
repair at the top was ``u_bank3/scan_en`` (-165.5 ps at global route,
-185.8 ps in the final report of ``00e0a96``); the repair gave up there.
The bound is now 4000 ps (the shift period less the tester's share).

ECO stage on the routed top of ``00e0a96`` (its ``5_3_fill`` database),
4 threads, each read by the final report in its own session:

======================================== ============== ======================
ECO                                      final setup    result
======================================== ============== ======================
as landed, with setup repair turned on   -185.8 ps      repair made no change:
                                                        worst end
                                                        ``u_bank3/scan_en``
new bound, area priced at 20% a 1% of    -91.5 ps,      repair taken back
period, setup repair on                  hold +1.2 ps   ("ended worse than it
                                                        began"); worst end
                                                        the banks' error
                                                        returns
new bound, router-aware repair command   -164.0 ps,     its first round kept,
of the tools                             hold +10.1 ps  later rounds undone
======================================== ============== ======================

Under the new bound the same layout reads -91.5 ps: the rest of the 185.8
was the test controls. The worst real ends on it are the banks' error
returns into the register block (``ret_out_corr`` -91.5 ps,
``ret_out_uncorr`` -84.3 ps), the upper row's channel outputs
(``ch_chunk`` -74.4 ps, 94 ends) and the io path's slot registers into
``parity_event`` (-76.0 ps).

4.2 Area priced at 20% through the whole top flow
-------------------------------------------------

The same bound, with the area price of 20% in every stage of the top (its
core has four times its cells' area free), from synthesis at 6 threads:
global route -154.7 ps (-167.2 before), router 3,466, 1,310, 0; final
setup -166.1 ps with 2,785 ends missing (TNS -121.3 ns, against -5.7 ns
before), hold +0.2 ps. Worse; not landed.

4.3 The bound alone
-------------------

The bound alone, from synthesis at 4 threads: global route left 27 edges
over and setup -237.1 ps at ``u_io_path.u_read.parity_event`` (115 ends,
TNS -4.7 ns after repair, against -165.5 ps at ``u_bank3/scan_en`` and 67
ends at ``00e0a96``). Its detailed route was stopped in the first call to
free the cores for the release run, so its final figure is not known. The
bound is right for the sign-off modes, but this run did not show that the
flow gains by it, and it did not land.

The flow's own readings of one database differ: the ECO session read the
routed top of ``00e0a96`` at -164.0 ps on the error returns, where a fresh
session read -84.3 ps on the same path (the ECO stage's comment names up
to 80 ps). The sign-off's figures are the ones that count.
