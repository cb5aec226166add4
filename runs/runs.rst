.. ---------------------------------------------------------------------------
.. runs.rst : table of layout runs and their figures
.. ---------------------------------------------------------------------------

===========
Layout runs
===========

1 Table
=======

The runs that decided something are listed below, one row for each level and
stage. Slack is the worst at SS after the stage (setup WNS and TNS, hold WNS)
from the stage's own report, in ps. "CI" is ``tests/ci.sh`` on a clean clone
of commit ``077647a``. "Flow" is a run of the stage scripts of commit
``1b5dcc3`` in the working tree; the bank's stages after global route and the
top's stages after placement were last run with changes to the ECO script
that are not committed, so those figures are not yet reproducible from a
commit. The run records 01 to 05 give the causes and fixes behind them.

======== ================== ====== ========== ========== ======= ========== ======= ==============
Level    Stage              Run    Setup WNS  Setup TNS  Hold    Overflow   DRC     Area or use
======== ================== ====== ========== ========== ======= ========== ======= ==============
rx_bank  synthesis          CI     n/a        n/a        n/a     n/a        n/a     11,292.7 um2
rx_bank  detailed placement CI     -140.6     -153,056   5.3     n/a        n/a     64.3% placed
rx_bank  placement repair   Flow   -108.8     -122,843   17.2    n/a        n/a
rx_bank  clock tree         Flow   -142.4     -164,680   1.6     n/a        n/a
rx_bank  global route       Flow   -147.1     -195,185   1.0     8 edges    n/a
rx_bank  detailed route     Flow   -65.6      -58,402    -25.6   n/a        0
rx_bank  ECO                Flow   -139.3     n/a        1.3     n/a        0
rx_steer synthesis          CI     n/a        n/a        n/a     n/a        n/a     37,879 cells
rx_steer detailed placement CI     -1,319.9   -681,232   -327.0  n/a        n/a     57.2% placed
rx_steer placement repair   Flow   -272.0     n/a        n/a     n/a        n/a     views of the
                                                                                    bank's tree
rx_steer placement repair   Flow   -871.7     -1,008,284 12.5    n/a        n/a     views of the
                                                                                    final bank
rx_steer global route       Flow   -894.8     -544,280   -62.5   14,570     n/a
                                                                 edges
======== ================== ====== ========== ========== ======= ========== ======= ==============

2 Notes
=======

The top's slack moves with the bank's views: the views of the final bank
carry the bank's own channel and return timing into the top. Its global route
overflows near (254, 166) um, beside the notch corner where the broadcast of
the upper row, its returns and the AXI4-Lite route meet; the congestion
picture in the documents shows it. The bank's ECO stage repaired hold after
extraction at the fast corner at the cost of setup on the channel-ready
paths. No level has yet been through the full sign-off command.
