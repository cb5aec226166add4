.. ---------------------------------------------------------------------------
.. 06_bench_and_mutants.rst : testbench and mutation runs on the RTL
.. ---------------------------------------------------------------------------

=====================================
06 Testbench and mutants on the RTL
=====================================

1 First bench run
=================

The testbench, written from the interface specification, was first run on
the complete RTL through the sign-off command (``--only lock,design,bench``,
RTL of commit ``aac1243``). Eight of ten runs passed. The two failures were
faults of the top's RTL:

::

    fail run/test=axi_reset: BENCH FAIL register 0x10 reads 00000001, expected 00000000
    fail run/test=malformed: BENCH FAIL message differs: ch0 slot 1: got token 0123 ...
         expected token 0124

Register 0x10 is ERR_CORR0. The injection request toggle lived in the
clk_axi domain and fell to 0 under an AXI reset alone, which the bank took as
a new request. The request is now a level that the link side turns into its
own toggle, so a reset of the register block makes no edge. The second
failure was the limit of eight writes waiting for chunks, judged at the start
of a half flit instead of in slot order. The design check also failed on a
parameter override of the hardened bank, and ``DATA_LANES`` moved into the
package. All ten runs passed at commit ``d7fd077``.

2 Mutants
=========

Mutants were first drawn once the bench passed (RTL of ``d7fd077`` and
``0499643``). The results are listed below; the bars are 26 of 30 for the
draw over all modules and 14 of 20 for control logic.

=========== ============= ================ ================ ========
Level       Run time      All modules      Control logic    Verdict
=========== ============= ================ ================ ========
rx_steer    12 min 57 s   26 caught, 4     17 caught, 3     PASS
                          survived, 1 set
                          aside
rx_bank     4 min 8 s     28 caught, 2     17 caught, 3     PASS
                          survived, 1
                          proved equal
=========== ============= ================ ================ ========

The top's draw over all modules passed with no margin. Each survivor was
answered with a better test: ``test=error_latched``, ``test=write_data_first``
and new phases of ``link_reset``, ``core_reset``, ``errors``,
``error_latched`` and ``order_channel``. The draw after them (RTL of
``589e8bb``, bench of ``6472fbb``) is below.

=========== ================ ================ ====================================
Level       All modules      Control logic    Left
=========== ================ ================ ====================================
rx_steer    29 of 30 (1 set  20 of 20         ``toggle_seen`` never reset: loaded at
            aside)                            every link edge under the same reset,
                                              so equal in behaviour
rx_bank     28 of 30 (1      20 of 20         an east bank's pass-through of slot 0
            proved equal)                     (overwritten by the west bank), and a
                                              header decoder column that no
                                              injected error reaches
=========== ================ ================ ====================================

The two bank survivors cannot be seen at the top's ports: the first changes a
value that the west bank replaces, and INJECT flips only header bits 110 and
111, whose syndromes never equal the changed column.

3 Ordering fault found by the message model
===========================================

The message model's seeded variant without the output-stage condition of the
uncorrectable release reached a state in which a marked message latched on
one path's port was overtaken. The RTL gained the condition (commit
``0499643``), and ``test=error_latched`` was written for it. Run on copies of
the RTL without each part of the fix, it fails:

::

    ch1 token 003e delivered before marked io token 003d
    io 004c delivered before ch3 004b
    io 0058 delivered before ch0 0057

4 Draw on the revised RTL
=========================

The RTL of ``64e79d1`` adds two-register output stages on the bank's channel
port and the top's io port, and reset synchronizers with a ``test_mode``
bypass. The default draw at both levels passed its bars, with five survivors
at the bank level and four at the top, four of them in control logic. The
bench of ``4b33601`` answers the two control survivors of the top with new
cases, both run after an existing case so that the bench keeps twelve runs.

* ``held_parity`` (after ``errors``) holds an io flit on the port while the
  next flit, which has an injected sideband parity error, is released in the
  other output register. ERR_IO_PARITY must count that flit once.
* ``discard_rate`` (after ``malformed``) spends every header and chunk
  credit on writes to one bank behind its channel and applies a core reset.
  ``flit_ready`` must be high again within 125 link cycles of the end of the
  reset. That bound is 128 core cycles for a discard that steps both lanes of
  a class together, plus an allowance of 30 link cycles. The design takes 92.

All twelve runs passed at both levels on ``4b33601`` (``--only
lock,design,bench``, 97 s for the bank's 16 items and 87 s for the top's 17).

Each of the two mutants was first run alone, with the new bench, on the
draw's mutated netlist (``+signoff_mutant=N``):

::

    top 104, held_parity:  BENCH FAIL register 0x30 reads 00000020, expected 00000001
    top 101, discard_rate: BENCH FAIL flit_ready not back 125 link cycles after the core reset
                           (182 link cycles with the bound lifted, 92 without the mutant)

The draws before and after the new cases are listed below. Both use the
default seed and the RTL of ``64e79d1``.

=========== ============== ============= ============= ============= =============
Level       Bench          All modules   Control logic Run time      Verdict
=========== ============== ============= ============= ============= =============
rx_bank     ``64e79d1``    27 of 30      18 of 20      236 s         PASS
rx_bank     ``4b33601``    27 of 30      18 of 20      193 s         PASS
rx_steer    ``64e79d1``    28 of 30      18 of 20      235 s         PASS
rx_steer    ``4b33601``    28 of 30      20 of 20      142 s         PASS
=========== ============== ============= ============= ============= =============

The bank's draw places each mutant in ``u_bank0`` of the top's bench, so its
survivors are judged at the top's ports. The survivors that remain, and the
reason why no port-level test reaches them, are listed below.

================ ==================================================================
Survivor         Reason
================ ==================================================================
bank 8           The mutated input feeds slot 0 of ``ret_out_delivered`` only in an
                 east bank. ``u_bank0`` is strapped west and takes its own count
                 there, and in an east bank the west bank of the row overwrites
                 the slot. Unreachable from the top's ports.
bank 12          The first stage of the synchronizer that brings lane 0's read
                 pointer to ``clk_link`` loses its reset. Its input is reset by
                 the same link reset, asserted at once, and ``link_rst_n`` is held
                 low for two more ``clk_link`` edges by its own synchronizer, so
                 the stage holds 0 before the release either way. Equal in
                 behaviour.
bank 28          The mutated compare is the column of header data bit 25 in lane
                 1's decoder (0x3E read as 0x3C). INJECT flips only header bits
                 110 and 111, whose syndromes are 0xEC and 0x03, so neither
                 value can arise. Unreachable from the ports.
bank 98          Adjacency of the header lanes' next entries always true in the
                 discard. It differs only while the lanes' read pointers are
                 more than one entry apart. Both lanes' write pointers reach the
                 core side in the same cycle in simulation, and the lanes are
                 read in link order, so the pointers never drift apart (P4 of the
                 design review). Equal in behaviour in any simulation.
bank 105         Lane 1 stops stepping with lane 0 when both hold entries and lane
                 0 is next. Lane 0 then steps alone for a cycle and the pair steps
                 together from the next, so the discard frees the same entries
                 in the same order, one core cycle later at most for each such
                 start. The interface specification sets no time for the
                 discard that a cycle would break.
top 4            ``toggle_seen`` never reset. It loads ``inj_toggle`` at every link
                 edge, and both are under ``link_rst_n``, which holds for at least
                 two link edges after its input rises. Equal in behaviour.
top 21           ``scan_en`` of one clock gate stuck at 0. Only scan shift raises it,
                 and the RTL has no scan multiplexers, so a bench that raised it
                 would judge behaviour that the netlist does not have. The bench
                 holds it at 0, and the shift is covered by the Scan shift
                 simulation run record.
================ ==================================================================

The claim for 98 and 105 was checked on a copy of the RTL outside the
repository with a counter in ``rx_bank_read`` over all twelve runs. In no
discard cycle were the header read pointers more than one entry apart. The
state that 105 changes, lead 0 with both lanes holding entries, occurred in
``core_reset``, ``stall_core_reset`` and ``discard_rate`` in every bank.
Those runs pass with the mutant, because the delay is one core cycle and the
bound of ``discard_rate`` holds with 33 link cycles to spare. A bound tight
enough for one core cycle would fix the design's own timing in the bench, so
105 is left as argued. The gate-level runs, coverage and the mutant draws
with other seeds were not run on this bench.
