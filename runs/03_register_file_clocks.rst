.. ---------------------------------------------------------------------------
.. 03_register_file_clocks.rst : register file clock pins and the bank tree
.. ---------------------------------------------------------------------------

========================================
03 Register file clocks in the bank tree
========================================

1 Cause
=======

The first tree followed the usual remedy for a tree builder that clocks
memories ahead of their registers: the 44 register file clock pins were
taken off before the tree was built and put on the nearest leaf net of the
registers' tree afterwards. Most clk_core registers sit behind clock gates,
so only a few ungated leaves were left. Up to seven register files hung on
one leaf, 45 to 78 um away, and their clocks came late:

::

    clk_link: registers 166.4 ps on average, register files 179.8 to 281.7 ps
    clk_core: registers 272.1 ps on average, register files 295.1 to 508.8 ps

Hold at the register files' inputs failed by up to 109 ps
(``g_hdr_lane[0].u_lane.g_macro[0].u_sram.u_macro/raddr_in[2]``), and hold
repair put in 5,733 buffers.

2 Fix
=====

This tree builder balances the register files with the registers when they
stay on the clock nets, as a trial without the detach step showed (clk_core
files at 276 to 299 ps, registers 232 to 300 ps). The detach step is gone,
and the tree stage now holds the result instead: every register file clock
pin must lie within 50 ps of its clock's mean register latency, or the stage
fails. The check failed on the first tree's database (27 pins off) before it
went into the flow.

The latencies before and after are listed below.

=================== ====================== ======================
Clock               Detached and hung on   Left on the tree
=================== ====================== ======================
clk_link registers  166.4 ps mean          173.4 ps mean
clk_link files      179.8 to 281.7 ps      172.7 to 183.9 ps
clk_core registers  272.1 ps mean          285.2 ps mean
clk_core files      295.1 to 508.8 ps      278.5 to 297.1 ps
hold buffers        6,104                  2,563
=================== ====================== ======================

3 What is unchecked
===================

The latencies are estimates from the placement with the clock wire on M5;
they are read again on the routed bank. The "left on the tree" column comes
from run 04's outline, the other from the first outline.
