.. ---------------------------------------------------------------------------
.. scan_shift.rst : scan shift simulation of both levels
.. ---------------------------------------------------------------------------

=========================
Scan shift simulation
=========================

1 Run
=====

``make scan-sim`` shifts every scan chain of ``rx_bank`` and ``rx_steer`` in
their scan-stitched placed netlists. Each netlist is written by the router
from a copy of the level's ``3_3_place_detail`` database, together with the
chain list of the same stitch run. The copy is refused while the flow is
between the stitch and that stage. At the top each bank instance is the
bank's own placed netlist, so chains 0 to 15 are shifted whole from the top's
``scan_in`` to its ``scan_out``.

The netlists ran in the simulator in four states from an unknown start, with
the kit's cell models (copied for the LVT and SLVT names, with 10 ps from
clock to output on flops and latches) and the project's register file model.
All three clocks ran together at 200 MHz with ``scan_en`` and ``test_mode``
at 1 and the resets held asserted. Each chain took an alternating run, a
single one among zeros, then a pseudo-random sequence, for the longest chain
plus 64 cycles (3,767 cycles). A model of each chain that shifts and inverts
at every flop, as SDFHx1 shows only QN, was compared with ``scan_out`` at
every cycle and with the QN pin of every chain flop at 80 cycles. A
``scan_out`` must stay unknown until exactly the chain's length.

The databases used are listed below.

========= ============================ ==================== =================
Level     Database                     Written              Chain list
========= ============================ ==================== =================
rx_bank   ``3_3_place_detail.odb``     2026-12-21 16:13:55  16:13:33
rx_steer  ``3_3_place_detail.odb``     2026-12-21 15:10:19  15:09:50
========= ============================ ==================== =================

2 Results
=========

Every chain passed at both levels. The chains are listed below; bank N
(N = 0 to 3) carries the top's chains 4N to 4N+3.

========= ========== ========== ======== ======================== ======
Level     Chains     Domain     Flops    ``scan_out`` known from  Result
========= ========== ========== ======== ======================== ======
rx_bank   0, 1       clk_link   1,665    cycle 1,665              pass
rx_bank   2, 3       clk_core   3,703    cycle 3,703              pass
rx_steer  4N, 4N+1   clk_link   1,665    cycle 1,665              pass
rx_steer  4N+2, 4N+3 clk_core   3,703    cycle 3,703              pass
rx_steer  16, 17     clk_link   3,284    cycle 3,284              pass
rx_steer  18, 19     clk_core   2,048    cycle 2,048              pass
rx_steer  20         clk_axi    0        tied low                 pass
========= ========== ========== ======== ======================== ======

The bank's 10,736 scan flops and the top's 53,608 (its own 10,664 and four
banks) were each compared at every sampled cycle. The bank took 4 s in the
simulator and the top 10 s; the whole target took 20 s, and the faulty
inputs of section 3 another 11 s.

An earlier bank run of the same flow, from its ``4_1_cts`` database (16:10:18)
with 929 clock tree leaf buffers, also passed in 5 s. Bank runs with the
kit's models left without the clock-to-output delay passed as well, at both
stages, so the delay is a margin against the order of zero-delay clock cells
and changes no result here.

3 Faulty inputs
===============

``make scan-sim-bad`` runs the bank bench on two faulty copies, and passes
only if both runs fail. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Result
   * - Netlist: the flop at position 800 of chain 1 takes its scan input
       from the net that feeds position 799, which drops out of the chain.
     - Chain 1 ``scan_out`` known from cycle 1,664, and positions 800
       onwards wrong. FAIL.
   * - Chain list: positions 800 and 801 of chain 1 swapped, netlist
       unchanged.
     - ``scan_out`` correct, and the two flops wrong at 35 of 80 samples.
       FAIL.

The first lines of each report follow.

::

    MISS cycle 1664: chain 1 scan_out is 1, expected x
        1  clk_link    1665  cycle 1664           FAIL
    scan-shift: FAIL (1092 cycles or chains in error)

    MISS cycle 848: chain 1 position 800 holds 0, expected 1
    MISS cycle 848: chain 1 position 801 holds 1, expected 0
    scan-shift: FAIL (36 cycles or chains in error)

4 Not covered
=============

In the runs of sections 1 to 3, flops with an asynchronous set or reset
have no scan twin and are in no chain: 469 in each bank and 1,407 at the
top. Every clk_axi register has a reset, so chain 20 is empty and its
``scan_out`` stays tied low, which the run checks. Section 6 puts those
flops into the chains. The top's database predates the bank database it was
run with by an hour. The bank's ports did not change between them. Shift was
simulated without delays, so hold on the shift paths is left to timing
analysis, and capture was not simulated.

5 Final netlists
================

``make scan-sim`` now reads each level's final database (``SCAN_STAGE``
defaults to ``final``). On the flow of ``3881bbd`` every chain shifts: the
bank's four chains (1,665 and 3,701 flops), and at the top the banks' 16
chains shifted whole through the top's ports, chains 16 to 19 (3,284 and
2,048 flops) and the empty chain 20, 3,765 cycles with 53,592 flops compared.
``make scan-sim-bad`` fails on the bypassed flop and the swapped links as
before.

6 Flops with a set or reset
===========================

6.1 Scan logic
--------------

The kit has no scan flop with an asynchronous set or reset. The scan stage
keeps each such flop (DFFASRHQNx1) and puts an AO22x1 of the flop's
threshold ahead of its D input, named ``scan_mux_N``. Input A1 takes the
functional data, B1 the chain, B2 ``scan_en`` and A2 its complement from one
shared INVx2 (``scan_mux_select``). The kit's libraries have no 2:1 mux
cell, and AO22x1 is the smallest non-inverting AND-OR cell that forms one
and that the flow's dont-use list leaves. The mux keeps the polarity, so a
chain inverts at these flops as it does at the SDF flops, which show QN
alone, and the bench's shift model holds for both.

Shift also needs every set and reset released, while the reset
synchronizers' own stages carry chain data. With ``test_mode`` and
``scan_en`` at 1 and the reset ports released, the scan stage evaluates
every set and reset pin. Where a pin depends on a flop, the flop is a reset
synchronizer's last stage, and its output gets a bypass (``scan_reset_N``,
a NAND2xp5 and an AND2x2), so that with ``test_mode`` at 1 the output
follows the synchronizer's reset pin. This is the behaviour of the
``test_mode`` bypass planned for the RTL's reset synchronizer. On a netlist
that already has it, every pin passes the test and no bypass is added. With
``scan_en`` and ``test_mode`` at 0 both additions pass the functional values.

The stitch takes each chain through B1 of the mux. A reset synchronizer's
stages are kept together like those of a data synchronizer. Its first
stage is recognised by a constant D that it passes to a next stage on the
same reset. At the top the banks' ``ret_out_ready`` pins count as
asynchronous inputs, so the first stages of ``u_ready_sync`` are found.
Each clock port's chains are cut to within one flop of each other. The
stitch fails if a chain ends on a first stage.

6.2 Runs
--------

The flow of ``9c1b3bb`` was run up to the scan stitch at both levels
(``make bank-scan``, ``make top-scan`` with ``THREADS=4``), on the
synthesized netlists of the RTL before the planned bypass. The top took
the bank's existing views. The chains were then shifted in the stitched
netlists (``make scan-sim SCAN_STAGE=3_1_scan_stitch``), followed by
``make scan-sim-bad`` and both reset simulations. The placement stages
after the stitch were not run.

The flops in each chain are listed below, before the change (the flow of
``1ff8274`` on the same netlists) and after it.

========= ===== ========= ====== ====== ========================
Level     Chain Domain    Before After  After, behind a scan mux
========= ===== ========= ====== ====== ========================
rx_bank   0     clk_link  1,665  1,773  20
rx_bank   1     clk_link  1,665  1,773  196
rx_bank   2     clk_core  3,701  3,834  16
rx_bank   3     clk_core  3,701  3,833  249
rx_steer  16    clk_link  3,284  3,609  170
rx_steer  17    clk_link  3,284  3,609  480
rx_steer  18    clk_core  2,048  2,378  32
rx_steer  19    clk_core  2,048  2,377  627
rx_steer  20    clk_axi   0      101    101
========= ===== ========= ====== ====== ========================

Before the change 481 flops of the bank and 1,410 of the top were in no
chain. After it every flop is in a chain: 11,213 in the bank and 12,074 in
the top's own chains. The stitch found 94 first stages in the bank, each
with its next stage after it, and 59 at the top, 58 of them with their next
stage. The exception (``u_regs.axi_phase_core``) has no single next stage
in its domain. No chain ends on a first stage at either level.

The cells added are listed below.

========= =========================== ========= ==========================
Level     Scan muxes (AO22x1 R/L/SL)  Inverter  Reset bypasses
========= =========================== ========= ==========================
rx_bank   481 (419/19/43)             1         3 (6 gates)
rx_steer  1,410 (1,382/28/0)          1         4 (8 gates)
========= =========================== ========= ==========================

In the bank they add 63.6 um2 to 6,085 um2 of standard cells (1.05%), and at
the top 185.7 um2 to 6,943 um2 (2.7%), without the banks. The bypasses sit
behind the link, core and link-to-core reset synchronizers in the bank, and
at the top also behind the AXI one.

6.3 Results
-----------

Every chain shifted at both levels, chain 20 too, with ``scan_out`` known
from exactly the chain's length. Some lines of the report follow.

::

    rx_bank: 4 chains, 11213 flops, longest 3834, 3898 cycles
    rx_steer: 21 chains, 56926 flops, longest 3834, 3898 cycles
       20  clk_axi      101  cycle 101            pass
    3898 cycles shifted, 56926 flops compared at 82 cycles
    scan-shift: PASS

The bench now shifts with the resets released and ``test_mode`` at 1, and
fails a netlist with a flop in no chain. Two runs outside the make targets
showed what the reset logic does. The same bank netlist failed on all four
chains with ``test_mode`` at 0, and failed again with the resets held
asserted.

``make scan-sim-bad`` fails on all three faulty inputs. The new one is a
bank netlist in which the flop at position 813 of chain 1
(``u_lane.write_gray[1]`` of header lane 0), the first behind a scan mux
from position 800 on, takes its mux's B1 from the net that feeds the flop
before it. Its run reported chain 1 ``scan_out`` known from cycle 1,772 and
1,102 cycles or chains in error. The bypassed scan flop and the swapped
links fail as before.

``make reset-sim`` passed with no misses on the RTL and on the synthesized
netlists, which the scan stage does not change. ``make reset-sim-bad``
failed as it should (10,882 misses).

The bank was also synthesized from a copy of the RTL whose reset
synchronizer has the planned bypass (``rst_out_n`` follows ``rst_in_n``
while ``test_mode`` is 1), in a scratch folder. The scan stage added no
bypass, the chains came out at the same lengths, and the bank's shift run
passed.

6.4 Not checked
---------------

Timing of the new paths, the buffering of the shared inverter's net (481 and
1,410 loads) and hold on the shift paths wait for the placement and repair
stages. Functional equivalence with ``scan_en`` and ``test_mode`` at 0 was
not run. The sign-off crossings check was not run on these netlists. In
``shift`` the bypasses take the reset ports straight to the flops, which the
sign-off configuration's reset crossings, listed for ``func`` alone, do not
cover. The floorplan check of the layout (``make bank-check``) stopped in
its chain section on the first flop without an SI pin. ``make scan-sim``
with the default ``SCAN_STAGE`` refuses the final databases until the flow
is run to its end again, because they predate the new stitch.
