.. --------------------------------------------------------------------------
   19_reset_assertion_and_crossings.rst : run record 19
.. --------------------------------------------------------------------------

====================================================================
Run record 19: reset assertion, register crossings and the hand-over
====================================================================

1 Resets of one domain alone
============================

A link reset alone or a core reset alone cleared its registers at the
instant the port fell, part-way through a cycle, while registers that the
reset keeps took data, load enables or clock-gate enables from them in the
same clock. Three cases were found in the RTL of ``643e641``.

* The bank's output stage (kept through a link reset) loaded a beat in
  slices whose gate enables and selects came from lane pipes that the link
  reset cleared, so a beat could leave with words of two messages.
* The io read side used the link reset's level as data into ``io_valid``,
  ``slot_valid``, ``released`` and ``land_slot``, so a valid could stay up
  over dropped slots.
* The lane read pointers, kept through a core reset, loaded on an enable
  built from pipe valids that the core reset cleared, so the 16 pointer
  flops could load or hold apart and the Gray code seen by the link side
  jumped (about 133 credits for 5 entries).

The reset synchronizer now has a clocked form (no clear in function mode,
so the reset takes effect just after the second edge of its clock). Every
register of the link and core domains is reset by that form, except the
port registers, which still fall at once: ``chN_*_valid`` and ``io_valid``
on the core reset, ``flit_ready`` and the credit ports on the link reset.
The logic inside reads clocked copies of those port registers
(``full_valid``, ``io_full``, ``accept``). A channel or io port can start a
beat up to the third core edge after ``rst_link_n`` falls.

A structural check was added (``make rdc-check``). It reads each level's
RTL flattened by Yosys and follows every register cleared by a reset that
asserts part-way through a cycle to the data, enable and gate-enable pins
of registers in the same clock, and fails on any that the reset does not
clear. On ``643e641`` it lists 645 faults in the bank and 2,747 at the top;
on the head RTL none, with one allowed entry at the top (the register
block's one-bit stage of the link reset on ``clk_axi``). A netlist
simulation with a delay drawn for each flop's reset, data and gate-enable
pin (``make reset-phase-sim``) sweeps the reset's fall over 45 phases of
the core cycle for 8 seeds. On ``643e641`` it fails in case A on 8 of 8
seeds, in case C on 7 and in case B on 4; with both delay spreads at zero
the same sweep passes there, so the failures come from the delays alone.

2 Error injection and the register crossings
============================================

Each bank kept one waiting injection request, which a later request of
another kind overwrote, and the io path disarmed on any bank request. The
register block reloaded BANK, TARGET and DOUBLE at every INJECT write while
an earlier request was still crossing. The first read of ERR_MALFORMED
after an AXI reset alone returned 0, because the AXI reset cleared its
synchronizer. CTRL.INTERLEAVE crossed as two binary bits, and the link
reset cleared the link-domain ERR_MALFORMED counts in all bits at once.

Now a GO write loads a copy of the fields that is held until its handshake
ends (a later GO waits for ready), the link side copies them when the
synchronized request rises and flips the toggle three link cycles later,
each bank keeps a waiting request for headers and one for chunks, and the
io path one. An AXI reset drops a request that the link side has not
taken. ERR_MALFORMED's synchronizer is not cleared by the AXI reset, and a
sample is used only when the link reset, seen on ``clk_axi``, was released
at that edge and the next. The link side takes CTRL.INTERLEAVE only when
two successive synchronized samples agree.

3 Ordering hand-over
====================

With every message marked and the paths alternating, each hand-over took
three core cycles and a pair of one io flit and one cache/mem flit about
6.75, against 5.4 at one flit per two link cycles. Both directions now
take two core cycles. Each bank returns its delivered count after the beat
it presents (``ret_out_delivered_after``) and the top registers the channel
readies beside the returns, and a bank head one io flit short of its
release waits in the output stage and is presented in the cycle that the
io count reaches it.

4 Tests
=======

The tests below were written from the interface specification, each run
on ``643e641`` and on the head RTL.

=============================================== ============================================= ==============================
Test                                            ``643e641``                                   Head RTL
=============================================== ============================================= ==============================
``+test=error_latched +then=inject_kinds``      FAIL, a write's header not flagged            BENCH PASS
``make bench-phases`` (``inject_phases``)       10 of 10 phases fail                          0 failed
``+test=axi_reset +then=axi_reset_count``       FAIL, read of 0x34 at edge 4 gave 0           BENCH PASS
``make bench-crossing``                         43 of 48 runs fail                            0 failed
``+test=workload +then=marked_pairs``           FAIL, 2.506 link cycles a flit, 1,011 stalls  2.000, no stall
``make reset-phase-sim``                        FAIL, case A seed 1 phase 210 ps              pass, 8 seeds (329 s)
``make rdc-check``                              FAIL, 645 bank and 2,747 top faults           pass
=============================================== ============================================= ==============================

The twelve sign-off runs, the bench items of both sign-off configurations,
mutants and coverage pass on the head RTL. ``make bench-crossing`` builds
the bench with a model of the two-flop synchronizer whose first stage takes
a bit that changed within 100 ps of the edge as 0 or 1 at random; with the
RTL's synchronizer the same cases pass on ``643e641``.

5 Layout runs
=============

Both levels were laid out from synthesis at 8 threads. The first run had
the changes of sections 1 to 3 alone. Its top missed by up to 147.1 ps on
the io read side's release logic (``io_full``, ``io_valid``,
``parity_event``) and by 160.8 ps on the error returns. Two changes
followed before the second run. The io read side now judges the release of
both flit pairs in parallel, the head pair selecting only the result
(proved equal to the previous module by Yosys's inductive equivalence,
5,740 of 5,740 points). The banks' error counts are registered beside each
row's west bank before the register block, which puts one more core cycle
on the counters.

============================ ======================== ========================
Stage                        First run                Second run
============================ ======================== ========================
bank global route            10 edges over            10 edges over
bank final                   +5.9 ps, hold +9.2 ps    +5.9 ps, hold +9.2 ps
top global route             -237.8 ps, 13 edges      -200.1 ps, 29 edges
top router                   0 after one call         1,439, then 0
top final                    -226.0 ps, hold -0.5 ps  -219.1 ps, hold +0.9 ps
top worst in clk_core        -160.8 ps corr_in[4]     -109.7 ps ch3_chunk[61]
top io read release          -147.1 ps io_full        -69.5 ps io_valid
============================ ======================== ========================

The flow's worst figure on both is the test controls' bound into the
banks' ``scan_en`` (-219.1 ps), which holds in the flow alone.

6 Sign-off of the second run
============================

``signoff run`` of the bank and then the top ran on the second run's
layout (working tree of ``fba75ae``, the bank at 6 cores, the top at 12,
each with ``--record``). The bank's first run had failed only the record
check, whose table still held the previous layout's figures.

============================ ============================================================
Item                         Second run
============================ ============================================================
bank verdict                 SIGNOFF OPEN, 26 passed; IR drop VDD 1.047%, VSS 1.007% and the die-area goal open
bank timing                  setup +10.6 ps func SS, +47.3 ps shift SS; hold +6.7 ps FF
top verdict                  SIGNOFF FAIL, 23 passed; electrical failed
top setup, SS                func -83.2 ps (83 ends, worst ch3_ready into u_bank3/ch_ready); output -58.7 ps (7 ends, ch3_chunk[61]), -4.5 ps at TT
top hold, FF                 -0.45 ps (1 end, u_unpack.data[565] into a register file's data pin)
top slew                     1 pin over, scan_mux_498/A1 at 0.333 ns (SS)
top crossings                15 of 15
top IR drop                  VDD 5.62%, VSS 5.62% at the bank terminals
top power                    939.8 mW with the banks (TT, workload)
============================ ============================================================

Against the head run of run record 18 (-145.3 ps on 75 ends), setup at
the top fell to -83.2 ps, and the error returns no longer miss. The slew
and hold misses were not in the flow's own final report (no slew over
320 ps, hold +0.9 ps at worst), so the ECO stage gained a slew limit and a
hold floor of its own for the top (``2a92569``: 300 ps, every end under
5 ps, two rounds), and the top was laid out again from its floorplan with
the same synthesis.

7 Head run
==========

The top was laid out again from its floorplan at ``2a92569`` with the same
synthesis, and the bank's stages after routing ran again with the changed
ECO script (same layout, new GDS). Its routing took three calls (1,288, 53
and 0) where the second run's took two (1,439 and 0) from the same global
route, since the machine was loaded by two sign-off runs beside it. The
ECO added 179 cells and resized 137 in its first round and one more cell
in its second. Then the bank's and the top's ``signoff run`` and the own
scripts ran on it.

============================ ============================================================
Item                         Head run
============================ ============================================================
bank verdict                 SIGNOFF OPEN, 27 passed (the record check now passes); figures as in section 6
top verdict                  SIGNOFF FAIL, 24 passed
top setup, SS                func -80.7 ps (79 ends, worst ch3_ready into u_bank3/ch_ready); output -69.7 ps (8 ends, ch3_chunk[61]), -11.0 ps at TT
top hold, FF                 +2.1 ps
top slew                     1 pin over, scan_mux_498/A1 at 0.333 ns (SS), unchanged
top IR drop                  VDD 5.62%, VSS 5.62% at the bank terminals; own terminals VDD 1.209%, VSS 1.130% (make ir-terminals)
top power                    939.9 mW with the banks (TT, workload)
flat timing                  setup func SS -114.3 ps (534 ends); hold FF +3.6 ps, SS +19.7 ps
latencies                    6 link cycles in every bank; credit return 6 to 7
============================ ============================================================

The ECO's hold floor cleared the hold miss. The slew miss stayed: the pin
is on the net from a channel ready port's buffer to its channel repeater,
which the flow's repeater step holds untouched, and which gained the io
path's registered copy of the channel readies (``returned_taken``) 80 um
away. No repair may buffer that net, so the load must move behind the
repeater in the flow's repeater step. This was not done.

8 Not run or unchecked
======================

* ``make views-check`` and ``make clock-report`` were not run on the head
  layout; the clock insertion figures of the README come from the layout
  metrics.
* The reset phase simulation draws its delays at random for each flop and
  does not use the layout's delays.
* The bench catches none of eight mutants that survive at the two levels;
  each is listed in the testbench README with a reason read from the RTL,
  and none was proved equivalent.
* The router's result depends on the machine's load (section 7), so a
  rebuild of the head commit need not give the same top layout.
