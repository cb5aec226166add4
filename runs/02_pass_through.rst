.. ---------------------------------------------------------------------------
.. 02_pass_through.rst : bank pass-through bounds after the tree
.. ---------------------------------------------------------------------------

=====================================
02 Bank pass-through after the tree
=====================================

1 Cause
=======

The broadcast (``msg_in`` to ``msg_out``) and the returns (``ret_in`` to
``ret_out``) cross the bank without a register, and were bounded by a
set_max_delay from the input's arrival. Once the tree was built and the
constraints read again with ``::clock_tree_built``, every port delay counted
from a reference pin. The timer then adds that pin's latency to the input's
arrival but leaves it out of the bound's required time, so every
pass-through failed by the clock latency. The sign-off timer (OpenROAD, on
the DEF of the first tree) read the same as the layout tool:

::

    Endpoint: msg_out_chunk_word[551] (output port)
      4.1  168.5 ^ u_write.g_two_lanes.chunk_word[1136]$_DFF_P_/CLK
    260.0  428.5 ^ input external delay
    400.0  400.0   max_delay
   -153.8   slack (VIOLATED)

    Endpoint: ret_out_dispatched[16] (output port clocked by clk_core)
    -190.0  217.7   output external delay
   -286.4   slack (VIOLATED)

With -ignore_clock_latency the reference latency stays in the arrival.

2 Fix
=====

The pass-through outputs get an output delay against the same clock and
reference pin as their inputs, of period - uncertainty - due time, where the
due time is the input's arrival plus the pass-through budget. Both ends then
count from the mean clock arrival and the path is an ordinary setup check.
The max_delay commands are gone.

The reference pin costs the derates on its latency at both ends (about 10%
of it), and the returns' path also passes an AO22. The re-timed chains and
the global routes of the bank showed that neither 140 ps (broadcast) nor
130 ps (returns) could be met, so both budgets are 160 ps, and the
broadcast's arrival at a bank grew from 260 to 290 ps (budget notes,
section 1.4). The top's budgets do not change.

The broadcast and return inputs also got a minimum delay of 40 ps in place
of 0 ps: they leave a register through an output buffer, 47 ps at the fast
corner. With 0 ps the worst hold ends after the tree were the broadcast's
capture registers (``u_write.g_two_lanes.chunk_word[591]/D``, -31 ps) and
hold repair put in 4,301 buffers; with 40 ps the worst ends are scan shift
paths (``SI`` pins) and it put in 2,563, on the larger outline of run 04.

The figures before and after are listed below (bank, first tree, SS).

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
broadcast pass-through slack    -156.6 ps      -16.5 ps
returns pass-through slack      -285.4 ps      -30.8 ps
hold buffers after the tree     4,301          2,563
=============================== ============== ==============

3 What is unchecked
===================

The "after" slacks were read on the database of the first tree, with the
old budgets of 140 and 130 ps; the new budgets are judged in later runs.
The output delays give back the setup uncertainty, on the reasoning that
the capturing register takes its own; sign-off has not seen them yet.
