.. ---------------------------------------------------------------------------
.. reset_sim.rst : four-state reset simulation of rx_steer
.. ---------------------------------------------------------------------------

=========================
Reset simulation
=========================

1 Run
=====

``make reset-sim`` runs ``rx_steer`` in the simulator in four states from an
unknown start, first as RTL (the files of its design description, with the
project's clock gate and register file models), then as the synthesized top
netlist with the synthesized bank netlist in each bank instance and the
kit's cell models. The clocks run at the periods of the interface
specification (section 2.1). Data inputs are unknown whenever their valid is
low.

The testbench builds its own traffic. io flits alternate at random with
cache/mem flits whose halves each hold a write header with its whole chunk
and a read header, and a flit starts only when the credits for both halves
are held. Channel and io readiness is random (75% high). An AXI4-Lite master
reads and writes the registers back to back, including error injections.

The sequence is listed below. Every reset is asserted and released off the
clock edges, and each phase after power-up runs 1,500 link cycles of
traffic.

======================== =======================================================
Phase                    Reset
======================== =======================================================
power-up                 all three from time 0 for 8 clk_axi cycles, readiness low
traffic                  none
link reset alone         ``rst_link_n`` for 6 clk_axi cycles, in traffic
core reset alone         ``rst_core_n`` for 6 clk_axi cycles, in traffic
AXI reset alone          ``rst_axi_n`` for 6 clk_axi cycles, in traffic
all resets in traffic    all three for 6 clk_axi cycles
======================== =======================================================

Judging starts 8 clk_axi cycles after the power-up release and stays on to
the end, through every later reset. At each rising edge of its clock, every
control output must be 0 or 1: ``flit_ready``, ``credit_*``, ``io_valid``,
``io_last``, ``chN_hdr_valid``, ``chN_chunk_valid``, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``. A data
output (``io_data``, ``io_token``, ``io_err``, a header or chunk slot with its
token and error flag, ``axi_bresp``, ``axi_rdata``, ``axi_rresp``) must be
known while its valid is high. Channel and io readiness stays low until 8
clk_axi cycles into judging, because a valid register without a reset would
otherwise be cleared by the first transfer before it was seen. A phase with
no transfer on any port, or with no credit returned, fails.

2 Results
=========

Both runs passed with no unknown output. The traffic of each phase is listed
below, RTL first and netlist in parentheses where it differs.

====================== ======= ============= ======== ========= ============
Phase                  Halves  Channel beats io beats Credits   AXI accesses
====================== ======= ============= ======== ========= ============
power-up               0       0             0        576       0
traffic                870     1,064 (1,063) 246      1,977     300
link reset alone       857     1,062         232      2,540     301
core reset alone       887     1,077         256      2,025     308
AXI reset alone        878     1,168 (1,171) 199      2,140     297
all resets in traffic  892     1,169 (1,170) 215      2,690     306
====================== ======= ============= ======== ========= ============

The 576 credits of power-up are the initial grant (256, 256 and 64). The RTL
run took 2 s and the netlist run 6 s; the whole target took 10 s, and the
faulty input of section 3 another 5 s.

The top netlist was written at 15:07, before the last edit of the io read
side (rx_io_read.sv, 15:44), so the netlist run is of an earlier top than
the RTL run, with the current bank netlist (16:09). Its beat counts differ
from the RTL's by up to three in a phase.

3 Faulty input
==============

``make reset-sim-bad`` runs the RTL bench with a copy of ``rx_bank_out.sv``
in ``build/checks/reset/bad`` whose reset branch no longer clears
``out_valid``, the register behind ``ch_hdr_valid`` and ``ch_chunk_valid``.
It passes only if the run fails and reports an unknown valid, which it did
(10,882 misses), from the first judged edge.

::

    MISS 23.310 ns (power-up): ch0_hdr_valid xx ch0_chunk_valid xx
    MISS 23.310 ns (power-up): ch1_hdr_valid xx ch1_chunk_valid xx
    reset-sim: FAIL (10882 misses)

With readiness random from power-up, the same copy passed, because the first
transfer loads ``out_valid`` before judging starts. Readiness has been held
low since.

4 Not covered
=============

Malformed flits, back-pressure beyond random readiness and the scan inputs
were not exercised, and ``scan_en`` and ``test_mode`` stayed at 0. The
register values read back were not checked, except the ID register. Outputs
between a reset's release and the first judged edge of power-up were not
judged, and neither was the placed netlist.
