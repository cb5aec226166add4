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
