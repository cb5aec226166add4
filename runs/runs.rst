.. ---------------------------------------------------------------------------
.. runs.rst : table of layout runs and their figures
.. ---------------------------------------------------------------------------

===========
Layout runs
===========

1 Table
=======

The figures of each level and stage are listed below, from the stage's own
report, setup at SS and hold at FF in ps (TNS in ns); the final row is read
afresh from the saved database. Overflow counts the gcell edges over the
adjusted capacity after the repair on global routes, DRC the router's
count, and area the utilization that the detailed placer reports. "Flow" is
the make flow of commit ``3881bbd``, whose bank and top databases the full
sign-off runs read (run record 11). Extraction reaches the timer at every
routed stage (run record 10).

======== ================== ========== ========== ======= ========= ======= ========
Level    Stage              Setup WNS  Setup TNS  Hold    Overflow  DRC     Area
======== ================== ========== ========== ======= ========= ======= ========
rx_bank  detailed placement -109.6     -19.5      7.4     n/a       n/a
rx_bank  placement repair   -2.9       -0.02      21.7    n/a       n/a     64.0%
rx_bank  clock tree         -179.7     -9.0       0.8     n/a       n/a
rx_bank  global route       -186.0     -45.1      1.6     18        n/a
rx_bank  detailed route     -171.6     -40.2      2.4     n/a       0
rx_bank  ECO (final)        -171.8     -39.7      2.4     n/a       0       66.5%
rx_steer detailed placement -610.8     -68.3      -5.5    n/a       n/a     54.1%
rx_steer clock tree         -606.6     -204.9     2.0     n/a       n/a     54.4%
rx_steer global route       -216.3     -30.7      5.1     9         n/a
rx_steer detailed route     -234.0     -21.4      7.2     n/a       0
rx_steer ECO (final)        -229.8     -20.0      -3.0    n/a       0
======== ================== ========== ========== ======= ========= ======= ========

The bank's setup misses are ``ch_ready`` into the output clock-gate enables
and the message pass-through (run record 10). The top's are the upper row's
channel outputs after their M7 routes and the io path's ``io_ready`` cone.
The top's placement is for wire length, and setup repair waits for the
global routes (run record 08).

2 Runs that decided
===================

The runs behind the fixes of the run records are listed below, with the
same figures at the stage they reached. Runs 04/1 to 05/14 give the timing
of their global route, since none of them routed clean. Top runs 08/1 to
08/4 give the timing after their tree and the overflow of their global
route, which stopped there.

Runs up to 08 timed routed stages without wires (run record 10).

========= ====== ================== ========= ========== ======== ============ ====== ======= =========================
Run       Level  Stage reached      WNS (ps)  TNS (ns)   Hold     Overflow     DRC    Area    Source
========= ====== ================== ========= ========== ======== ============ ====== ======= =========================
first     top    detailed placement -105.9    -0.3       not run  not run      n/a    54%     3681d61
04/1      bank   global route       -428.4    -476.8     -12.8    4,925 short  n/a    80%     working tree on 3681d61
04/2      bank   global route       not read  not read   not read 12,955 short n/a    n/a     working tree on 2c2d006
04/3      bank   global route       -388.5    -104.2     not read 991 short    n/a    67%     working tree on 2c2d006
04/4      bank   global route       -209.8    -39.6      1.9      110          n/a    n/a     working tree on 2c2d006
04/6      bank   global route       -210.1    -43.9      1.7      67           n/a    67%     working tree on 2c2d006
04/7      bank   global route       -191.3    -16.1      0.8      22           n/a    n/a     working tree on 2c2d006
05/10     bank   detailed route     -191.3    -16.1      0.8      22           622    n/a     working tree on cd23906
05/11     bank   detailed route     -188.1    -20.0      1.2      8            851    n/a     working tree on cd23906
05/14     bank   detailed route     -143.1    -212.4     0.8      14           1,003  n/a     working tree on fe68e71
05/16     bank   detailed route     -65.6     -58.4      -25.6    8            0      66%     working tree on fe68e71
07        bank   ECO, views, GDS    -65.6     -58.4      0.1      8            0      67%     working tree on 7939b1d
08/1      top    clock tree         -293.0    -367.2     5.6      14,570       n/a    n/a     working tree on cd23906
08/2      top    clock tree         -880.3    -1,026.3   10.0     456,199 sh.  n/a    n/a     working tree on 20a5fcb
08/4      top    clock tree         -1,750.2  -1,390.9   1.7      457,863 sh.  n/a    58%     working tree on 7939b1d
08/5      top    global route       -212.2    -25.3      10.1     649          n/a    57%     working tree on 7939b1d
10/6      top    global route       -209.5    n/a        10.0     28           n/a    n/a     working tree on d275813
10/10     top    global route       -216.3    n/a        10.0     1,095        n/a    n/a     working tree on d275813
10/12     top    global route       -237.4    n/a        6.4      17           n/a    n/a     working tree on d275813
10/13     top    detailed route     not read  not read   not read 17           173    n/a     working tree on d275813
10/18     top    ECO (final)        -229.8    -20.0      -3.0     9            0      n/a     3881bbd
14/1      bank   ECO (final)        -34.0     n/a        8.5      11           0      n/a     de249ef
14/2      top    global route       -253.6    n/a        n/a      1,303        n/a    n/a     9705c87
15/1      bank   ECO (final)        +7.6      0.0        7.7      n/a          0      n/a     23979cc
15/2      top    ECO (final)        -141.6    -8.8       1.9      18           0      n/a     working build of 06562f9
15/3      top    global route       n/a       n/a        n/a      864          n/a    n/a     CI clone of 06562f9
15/4      bank   ECO (final)        +2.0      0.0        8.7      n/a          0      n/a     f2c75aa
15/5      top    detailed route     n/a       n/a        n/a      16           1,106  n/a     f2c75aa
16/1      bank   ECO (final)        +2.7      0.0        8.9      20           0      n/a     08ac08f, 6 and 8 threads
16/2      bank   ECO (final)        -97.4     -0.2       4.2      20           0      n/a     working tree on 77b1dc6
16/3      bank   global route       n/a       n/a        n/a      125          n/a    n/a     working tree on 77b1dc6
16/4      bank   ECO (final)        +9.5      0.0        8.9      13           0      n/a     working tree on 77b1dc6
16/5      top    detailed route     -180.7    -1.5       10.7     16           1,799  n/a     working tree on 77b1dc6
16/6      top    detailed route     -168.1    -1.6       11.8     13           1,096  n/a     working tree on 77b1dc6
16/7      top    ECO (final)        -187.3    -5.5       1.3      34           0      n/a     working tree on 77b1dc6
16/8      top    ECO (final)        -185.8    -5.7       1.2      34           0      n/a     00e0a96, 8 threads
17/1      bank   ECO (final)        +2.7      0.0        8.9      20           0      n/a     87cdd30 (release run)
17/2      top    ECO (final)        -186.0    -5.6       1.2      34           0      n/a     87cdd30 (release run)
17/3      bank   ECO (final)        -32.7     -0.07      5.2      21           0      n/a     working tree on 87cdd30
17/4      bank   ECO (final)        -8.7      -0.05      10.1     21           0      n/a     working tree on 87cdd30
17/5      top    ECO (final)        -91.5     -4.7       1.2      34           0      n/a     working tree on 87cdd30
17/6      top    ECO (final)        -166.1    -121.3     0.2      20           0      n/a     working tree on 87cdd30
17/7      top    global route       -237.1    -6.6       n/a      27           n/a    n/a     working tree on 87cdd30
18/1      top    ECO (final)        -185.8    -5.5       1.1      34           0      n/a     working tree on 1c3882a
18/2      bank   global route       -53.0     -3.3       10.0     158          n/a    n/a     working tree on 1c3882a
18/3      bank   ECO (final)        -41.0     -0.45      4.8      0            0      n/a     working tree on 1c3882a
18/4      top    global route       -304.5    -21.6      10.8     72           n/a    n/a     working tree on 1c3882a
18/5      top    global route       -275.0    -13.7      10.0     25           n/a    n/a     working tree on 1c3882a
18/6      top    global route       -356.8    -15.3      10.5     44           n/a    n/a     working tree on 1c3882a
19/1      bank   ECO (final)        +5.9      0.0        9.2      10           0      n/a     working tree on 1981085, 8 threads
19/2      top    ECO (final)        -226.0    -7.0       -0.5     13           0      n/a     working tree on 1981085, 8 threads
19/3      top    ECO (final)        -219.1    -6.7       0.9      29           0      n/a     working tree on fba75ae, 8 threads
19/4      top    ECO (final)        -218.2    -6.6       5.3      29           0      n/a     working tree on 2a92569, 8 threads
20/1      top    ECO (final)        -198.3    -8.9       5.3      24           0      n/a     working tree on 25978ff, 8 threads
20/2      top    ECO (final)        -197.8    -8.7       5.1      24           0      n/a     working tree on c2e50e6, 8 threads
20/3      top    ECO (final)        -217.3    -6.1       5.8      29           0      n/a     working tree on a3d49b6, 8 threads
========= ====== ================== ========= ========== ======== ============ ====== ======= =========================

Rows 16/1 to 16/8 come from run record 16: 16/1 is the bank of
``e280a09`` and ``08ac08f``, 16/8 the top of ``00e0a96``, run from
synthesis in a clean build folder; 16/2 to 16/4 are the bank's three IR
attempts, which did not land, 16/5 and 16/6 give
the top's timing at global route and the router's count when the run was
stopped in its second call, and 16/7 is the row channel's M7 share at 6
threads (the overflow of 16/7 and 16/8 is that of their global route).

Rows 17/1 to 17/7 come from run record 17: 17/1 and 17/2 are the layout
of ``make signoff`` in a clean clone of the release commit ``87cdd30``;
17/3 and 17/4 the bank with 0.216 um M5 straps (the fourth IR attempt),
with the ECO as committed and with the tools' router-aware repair; 17/5
the ECO on the routed top of ``00e0a96`` under the flow's new bound on the
test controls; 17/6 the top flow with that bound and an area price of 20%
in every stage; 17/7 the bound alone at global route (its detailed route
was stopped to free the cores for the release run).

Rows 18/1 to 18/6 come from run record 18: 18/1 is the release layout's
route stage run again with the router's time limit at 3600 s, from the
release's global route database; 18/2 and 18/3 the bank with tighter
return budgets (pass-through 130 and 170 ps); 18/4 to 18/6 the top with
the register block's capture flops moved beside the west banks (18/4 also
with the packed arrays of section 3, 18/6 also with the error counters).

Rows 19/1 to 19/4 come from run record 19: 19/1 and 19/2 are both levels
with the reset, crossing and hand-over changes alone; 19/3 the top after
the io read side's release was judged for both pairs in parallel and the
error counts were registered beside the west banks (the bank as 19/1);
19/4 the same top laid out again from its floorplan with the ECO stage's
slew limit and hold floor, the head layout of run record 19.

Rows 20/1 to 20/3 come from run record 20: 20/1 is the top laid out again
from its floorplan with the channel input taps and the ECO stage's channel
routes (the bank as 19/1); 20/2 the ECO stage of 20/1 run again with the
start buffers; 20/3 the layout of 19/4 up to fill with the ECO stage of
``a3d49b6`` (taps, channel routes, start buffers, three rounds), the head
layout.
