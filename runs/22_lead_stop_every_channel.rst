.. --------------------------------------------------------------------------
   22_lead_stop_every_channel.rst : run record 22
.. --------------------------------------------------------------------------

===================================================================
Run record 22: the io path's lead stop against every channel's head
===================================================================

1 The change that passed every run
==================================

In ``rtl/rx_steer.sv``, line 657, the change

.. code-block:: systemverilog

   assign bank_head_snap  = {row_head_snap[1], row_head_snap[1]};

(row 1's head snapshots returned for row 0 as well) made banks 0 and 1
report the head snapshots of banks 2 and 3. The io read side then judges
its lead stop (interface specification, section 5.4) for a waiting head of
bank 0 or 1 against another bank's snapshot. Built from a copy of the RTL
with that change, the twelve sign-off runs of the bench at ``ec1c5cd``
all ended with BENCH PASS (Verilator, each run once, at
``+period_ns=1.0``).

Reading of the cases: the only part that lets the io path run ahead of a
held channel under marked io flits was the first part of
``order_channel``, which holds ch2. Bank 2's lead reads its own snapshot
with or without the change, so the lead stop was never exercised for
banks 0 and 1 (or 3).

2 The added parts
=================

``order_channel`` (``model/gen_cases.py``, ``394162f``) now ends with the
first part again for ch0, ch1 and ch3 in turn: the held channel not ready
for 700 core cycles under 240 marked io flits, with an unmarked header to
the held bank and one header to each of the other three banks in turn
every third io flit, so that their heads carry recent io snapshots while
the held bank's head keeps an old one. The earlier parts of the case are
unchanged (their case words are the same). The case grew from 912 to 2,843
commands (1,021 io flits, 670 headers).

Runs on the RTL with the change (build of ``394162f``'s bench with line 657
changed):

* ``+test=order_channel``: ``BENCH FAIL drain: ch0 still owes token 0200
  (test order_channel, 12351.600 ns)``. With the io path stopping on bank
  2's recent snapshot, it ran 240 marked flits past ch0's held head, half a
  window or more, and that head then waits for an io count that no later
  flit brings.

``make bench-known-mutants`` (``32faafd``) keeps the change as a row of
``tests/cases/known_mutants.tsv`` and fails unless the bench still catches
it. Runs:

* at ``aca97d8``: ``known mutants: 1 of 1 caught`` (the same BENCH FAIL
  line as above);
* the same script and list on the cases of ``ec1c5cd``: ``row 1 ...:
  FAIL, survived every run``, ``known mutants: 0 of 1 caught`` (exit 1);
* ``make bench-known-mutants-bad`` (a change to a comment): the check
  reports the row as survived and fails, as it should.

3 The sign-off's function checks on the changed bench
=====================================================

``signoff run`` of each level with ``--only lock,design,bench`` (2 cores),
``--only mutants`` (4 cores) and ``--only coverage`` (1 core), each with
its own ``--out``, in a clean worktree of ``aca97d8``; the RTL is that of
the head run.

========= ================== ============================= ==========================
Level     Bench              Coverage (lines, branches)    Mutants (all, control)
========= ================== ============================= ==========================
rx_bank   12 of 12 runs pass 99.2%, 99.4%                  27 of 30, 18 of 20
                             (bench RTL simulation 3.1 s)  (one more proved equivalent)
rx_steer  12 of 12 runs pass 99.4%, 98.4%                  27 of 30, 20 of 20
                             (bench RTL simulation 3.5 s)
========= ================== ============================= ==========================

The survivors are those of the head run (bank 9, 12, 28, 100, 108; top 5,
22, 27), each listed with its reason in the testbench README, section 8.
The sign-off's own draw does not hold the change of section 1.

A first set of these runs, started before the case files were written
again with their new summary line, gave the top 29 of 30: mutants 5 and 22
were "caught" by runs that read a case file while it was being written
(``BENCH FAIL unknown command 0`` and ``unexpected io flit after a reset``).
Those figures are not used; the runs above read unchanged files.

On the RTL, ``order_channel`` takes 0.40 s of the twelve runs' 5.2 s (one
Verilator build, the machine under load), less than ``core_reset``
(1.21 s) and ``wrap`` (0.90 s).

4 CI and the sign-off's other runs on the CI layout
===================================================

``.ci/run`` in a clean clone of ``3a548b1`` with an empty HOME: ``ci: 32
passed, 0 failed`` (13:50 to 14:27, 37 minutes), the two new steps
``known_mutants`` and ``known_mutants_bad`` among them. The clone's bank
GDS has the head's checksum (``42314713...``); its top layout is CI's own
(the router's result is not repeatable from run to run) and is not the
head layout.

In that clone, after CI:

* the bank's full ``signoff run`` (10 cores, 1,071 s): SIGNOFF OPEN, 26
  passed, open IR (VDD 1.0471%, VSS 1.0069%) and the die-area goal, as in
  the head run. Its gate-level simulation (24 of 24 items) ran the twelve
  runs, the new ``order_channel`` among them, on the bank's synthesized and
  final netlists, and passed; mutants 27 of 30 and 18 of 20, power
  190.2 mW;
* the top's RTL check (``--only rtl``, a ``tool:`` row, tried again): the
  same error as before (``$mem_v2`` in no Liberty file, then
  ``rx_pkg.sv:92: syntax error, unexpected '!'``);
* the top's ``--only power,ir,levels`` (10 cores, 1,007 s; a ``tool:``
  row, tried again): power 939.86 mW with each bank at its own run's
  190.2 mW; IR VDD 5.6234% at ``u_bank3`` and VSS 5.6157% at ``u_bank1``,
  the figures and places of run record 21 on another top layout; levels
  OPEN (the bank is OPEN).

Not run: the top's gate-level simulation of the new case on its netlists
(the top's full run); the top's other checks on the CI layout.

No RTL, constraint or layout script changed, so the layout figures of the
head run (run record 21) stand.
