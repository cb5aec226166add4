.. --------------------------------------------------------------------------
   15_column_and_channel.rst : run record 15
.. --------------------------------------------------------------------------

=====================================================
Run record 15: the bank's ECO, the column, the channel
=====================================================

Flows of the commits named in each section, run in stages at the thread
count named, from the build folder of the section before.

1 Bank: clock pins and the ECO
==============================

The floorplan check failed on the bank of ``de249ef``: the ``clk_link`` area
pin, centred at x 59.400 um and 1.728 um wide, reached 22 nm over the east
edge of the register-file column that ends at x 58.558 um. Both clock pins
moved 1.728 um east (a multiple of the bank's placement grid and of M7's
pitch), into the channel between the columns, which runs from x 58.558 to
70.590 um.

The ECO stage then repaired setup as well, since after the output stages
only a few ends miss. Its first trial put three slew buffers in front of
routes of 160 to 230 um: judged on the placement's estimate they passed,
and the final report read 519 ps of slew at their loads. The ECO now runs
in rounds, each judged on the wires that the round before routed. The
final report, read in a session of its own, still found the bank 9.5 ps
worse than the ECO's own last reading, so setup repair aims 10 ps above
zero.

============================================ ========= ====== ============
Change (commit)                              setup     hold   limit misses
============================================ ========= ====== ============
``de249ef``, ECO repairs hold and limits     -34.0 ps  +8.5   0
clock pins moved, setup repair in one round  -4.0 ps   +7.7   5 slew (to
(working tree)                                                519 ps)
two rounds (``04bb195``)                     -9.3 ps   +7.7   0
10 ps setup margin (``23979cc``, 7 threads)  +7.6 ps   +7.7   0
============================================ ========= ====== ============

Every row routed with no router violation; the floorplan check passes 18
of 18 from ``04bb195``.

2 Top: the column under the notch corner
========================================

On the bank of ``04bb195`` the top's global route left 1,303 gcell edges
over (run record 14). Before the repair on global routes it left 112: the
repair made the difference. The crowded edges lay in a strip at x 233 to
237 um, y 114 to 151 um, around a block of 1,942 slew buffers in x 233 to
253 um, y 114 to 151 um (1,812 from placement, the rest from the global
route stage).

Each of the 1,420 nets of the steering's broadcast word drives one register
in each row's band, the lower one beside ``u_bank0`` (y 0 to 70 um) and the
upper one beside ``u_bank2`` (y 160 to 250 um). Filled at 0.55, both bands
stood in x 230 to 250 um, so every net's tree ran down the same 20 um strip
and branched between the bands, where the repairs put their buffers. Filled
at 0.30 the bands take x 224 to 248 um and the trees spread over the
column.

========================================= ================ ==============
Change (commit)                           overflow         setup at GRT
========================================= ================ ==============
fill 0.55 (``9705c87``)                   1,303 edges      -253.6 ps
fill 0.30, bank of ``de249ef``, 7 threads 4 edges          -238.8 ps
fill 0.30 (``2c76ab8``), 8 threads        11 edges         -115.4 ps
========================================= ================ ==============

3 Top: the upper row's channel routes
=====================================

The detailed route of the 4-edge layout of section 2 went from 202,743
violations to 30,596 after three iterations and stayed between 25,000 and
30,000, so it was stopped. 14,110 of the 16,112 violations in its report
were M7 shorts between channel routes of ``ch2`` and ``ch3``, each pair
overlapping along a whole track over the lower banks (306 reports per
track). The floorplan had put each upper-row port on the M7 track nearest
its bank pin, and 159 of the 1,281 ports of ``ch2`` stood on tracks that
an M7 strap or its spacing takes (1,841 tracks in the ports' span, 1,618
of them free of straps). Those routes had to step aside into tracks that
their neighbours held.

The power grid stage now moves each upper-row port to the nearest free
track, keeping their order (983 ports of both rows moved, the span
unchanged, none left near a strap).

The next global route (on the bank of ``04bb195``) left 95 edges over, 87
before the repair, nearly all at x 247.4 um, y 0 to 60 um, beside
``u_bank0``'s message inputs: 1,535 hold buffers stood in x 244 to 253 um,
y 0 to 60 um, in front of 401 of ``u_bank0``'s ``msg_in`` pins. The tree
stage had timed the east banks' ``clk_link`` pins at 321 ps on its global
route (182 ps on a fresh global route of the same database; target 194 ps),
and its hold repair buffered the paths that pass through ``u_bank0`` into
``u_bank1``. At the fast corner one such path,
``g_row[0].chunk_word_q[100]`` to ``u_bank0/msg_in_chunk_word[100]``, read
+98.3 ps of hold slack with its four hold buffers. The lower banks' clock
pins lie under the channel routes' span, so the tap's drop to them shares
M7 with the channel routes. The tracks over those pins (0.5 um either side)
are now kept free of channel ports too.

4 Top: the gaps between the banks
=================================

With the ports spread evenly over the free tracks above the whole lower
bank (74% of them) the global route still sent 31 to 57 channel routes down
the 1.3 um gap between the lower banks, or the strip east of ``u_bank1``,
on M3 and M5, and the router stacked them on one M7 track at x 384.13 um
(3,920 reports) and 513.02 um (4,907). Global routing now leaves M3 and M5
out of those gaps, in regions that reach two gcells into the banks (whose
obstructions take those layers anyway). The detailed route of that layout
went from 11,104 violations to 0 in its second call.

5 Reproducing from a clean clone
================================

The first CI run of the result above (commit ``06562f9``) failed at the
top's global route with 864 edges over. Its top netlist differed from the
one of the working build: the top's synthesis key named the bank's slow
view without its content, so the working build had kept a top netlist
synthesized at 17:44 against the bank of ``de249ef``. The key now counts
the view's content; synthesized again, the working build's top netlist is
equal to CI's (same checksum).

On that netlist the tree stage read ``u_bank1``'s and ``u_bank3``'s
``clk_link`` pins at 496.3 ps on its first global route (target 213.5 ps),
before it had legalized the tree's buffers; a global route of the same
stage's saved, legal database read 198.4 ps. Its hold repair put in 12,060
buffers, the global route stage 14,081 more, and 682 edges were over
before the repair at x 220 to 260 um, y 0 to 80 um, beside
``u_bank0``'s message inputs. The tree stage now legalizes before it routes.

On that netlist the global route stage without the tree stage's hold
repair still found -130.3 ps of hold at ``u_bank1``'s message inputs (the
pass-through from ``u_bank0``) and put 13,398 buffers in, and 1,000 edges
were over. The clock was the cause, not the session: on a global route of
the saved tree-stage database ``u_bank3/clk_link`` read 200.4 ps and
``u_bank1/clk_link``, on the same tap, 414.0 ps, with 67.7 fF of wire on
the tap's net against 23.7 to 26.7 fF on the others. The east bank's
``clk_link`` pin (x 444.312 to 446.040 um) lay under a pair of the top's M7
straps (VDD from 444.608 um, a pair every 10.8 um), so the route reached it
round the pair. ``clk_core``'s pin, 4.32 um east, was clear, and so read
234 ps.

6 Bank clock pins clear of the top's straps
===========================================

The bank's ``clk_link`` pin is now centred at x 68.040 um (was 61.128),
east of ``clk_core`` in the channel between the register-file columns.
Both pins, in both bank columns (origins 253.584 and 384.048 um), now lie
between the strap pairs. Flow of ``f2c75aa``, 8 threads:

================================= ===========================================
Figure                            value
================================= ===========================================
bank final (flow report)          setup +2.0 ps, hold +8.7 ps, no limit miss,
                                  floorplan check passes
top taps at the tree stage        ``clk_link`` 211.2 and 211.9 ps (target
                                  216.7), ``clk_core`` 252.3 and 254.3 ps
                                  (target 254.9)
hold buffers at the tree stage    12,460
top global route                  16 edges over the adjusted capacity
================================= ===========================================

The detailed route of that layout did not close: its three calls left
2,464, 1,871 and 1,106 violations, and the stage failed. In the first
call's third iteration (18,304 violations) nearly all were M7 shorts
between two upper-row channel routes along a whole track over ``u_bank0``
(945 reports on the track at x 256.45 um and on the one at 377.92 um, 315
on each of several others). Only 9 channel routes left M7 at global route,
all in the die's last gcell column east of ``u_bank1``. The cause was not
found in this session. The layout of the working build of ``06562f9``
(same settings but for the bank's clock pin, and a top netlist of an
older bank view) routed with none in two calls.

7 Bank sign-off
===============

``signoff run signoff/rx_bank.toml`` on the bank of ``06562f9`` (same
layout as ``23979cc``), 6 jobs: SIGNOFF FAIL, 23 checks passed. Excerpt:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail unlisted/func: 630 crossings with no [[crossing]] entry:
           rst_core_n (asynchronous) to u_read.uncorr[2] (clk_core), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: msg_in_chunk_word[655]
   FAIL  slack        48 of 49 items passed
           fail pending/*: nothing fails under the pending row
           rx_bank:slack: remove the row
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.0491 % (at most 1), 7.34 mV at
           g_chunk_lane[0].u_lane.g_macro[7].u_sram.u_macro (54.378, 106.044)
           fail drop/VSS: 1.0087 % (at most 1), 7.06 mV
   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 20336 (at most 18650)
   FAIL  record       10 of 16 items passed

Figures: setup slack +14.8 ps (func, SS), +42.2 ps (shift, SS); hold
+7.8 ps (FF, both modes); 33,822 synthesized cells; power 197.7 mW;
clock skew 39.1 ps; port skew 17.7 ps; coverage 100% lines, 99.3%
branches; mutants 90% and 90%.

The crossings: with func's case analysis (test_mode at 0),
``report_checks -from rst_core_n`` still times the port through
``_38396_`` (OA222x2) to ``u_read.u_out.select_copy[0]``'s reset pin.
Synthesis merged each reset synchronizer's test multiplexer
(``test_mode ? rst_in_n : stage2``) with the AND of the two resets into
complex gates, whose output a constant ``test_mode`` does not fix, so the
raw port's arc stays timed. Review row RV3 asks for a structure that the
case analysis cuts; not done.

The slack row was removed and the record table renewed
(``--record --only size,placement,routing,slack,exceptions,electrical,record``).

8 Five router calls
===================

Each of the three calls on the top of ``f2c75aa`` took 25 to 40% of the
violations away (2,464, 1,871, 1,106), so the detailed route stage now
makes up to five calls. That run was started from the global route of
``f2c75aa`` (the bank's detailed route, which closes in its first call,
gave the same bank) and had not finished when this record was written: no
result of it is recorded here.
