.. --------------------------------------------------------------------------
   18_route_time_and_return_paths.rst : run record 18
.. --------------------------------------------------------------------------

=========================================================
Run record 18: router time limit and the top's return paths
=========================================================

1 Router time limit
===================

The CI run after the release (clean clone of ``1c3882a``) failed in the
top's detailed route, and with it the final check and the equivalence of
the top. Its log ended as below.

::

    [WARNING DRT-9910] 43 violations are left after 20 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the time limit ended a further start (327 to 390 in 16 passes).
    router violations after call 5: 43

The layout was that of the release run, where the same stage had closed
(885, 428, 721 and 0 violations in four calls, run record 17). Every call
ran with a limit of 900 s, and the release run's first two calls took 875
and 901 s, so both runs' calls ended on the clock, and how far a call got
depended on the load of the machine. In CI the top's early sign-off runs
beside the top flow.

The limit went to 3600 s, far above a call's run time, so that each call
ends by the router's own rule. The route stage of the release layout was
run again with it (working tree on ``1c3882a``, 8 threads, the release's
global route database, whose DEF is byte for byte the release's).

=========== ============================ ===============================
Call        900 s (release run)          3600 s
=========== ============================ ===============================
1           885 after 875 s (own rule)   832 after 950 s (own rule)
2           428 after 901 s (clock)      0 after 795 s
3           721 after 447 s (estimate)
4           0 after 81 s
final       setup -186.0 ps, hold +1.2   setup -185.8 ps, hold +1.1
=========== ============================ ===============================

The bank's route closes in its first call in about two minutes, well under
either limit, and its final DEF was the same byte for byte. A call that
takes more than three quarters of the limit stops routing late nets again,
so the top's route now repeats on a machine up to about 2.8 times slower
than this one.
