r15: release 1.1 repeated in one uninterrupted run
==================================================

r15 ran ``make signoff THREADS=14`` once, in a fresh clone of 7635606 whose ``build/`` was a link to an empty
cache folder, on a newly installed flow machine (OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d). Nothing was
restarted or pulled during the run. Then ``signoff run signoff/ctm.toml --release -j 12`` ran on the same result,
with its own ``--out``.

7635606 differs from r14's flow only by b992896: the clock balance's legalization of a round that adds no cell no
longer stops the stage, and the ECO stage's last line counts the repair's cells. The CTM runs one balance round,
so the first fix was not exercised; the second was (``11 cells added``).

Stages
------

Every stage repeated r14's figures exactly (setup at ss, hold at ff, from the stage's own timer):

=============================== ============ ======== ============ =========================================
Stage                           Setup ss     Hold ff  Ended        Note
=============================== ============ ======== ============ =========================================
synthesis                       .            .        14:22        35,547 cells
placement                       +0.891       +0.052   14:25        79,446 instances
clock tree                      +2.873       +0.051   14:27        81,029 instances
global route                    +1.354       +0.103   14:39        90,465 instances, no overflow
detailed route, extracted       +1.416       +0.086   14:58        antenna rounds 238, 9, 2, 0 nets; decap
                                                                   cleared 2,656, 74, 0; 0 markers
ECO, extracted                  +1.404       +0.086   15:14        clock balance 3.455/0.610 to 3.416/0.432 ns
                                                                   at ss; 11 cells added, 5 resized or moved,
                                                                   furthest 8.2 um; 6 nets routed again; 992 s
=============================== ============ ======== ============ =========================================

The whole flow to the GDS took 54 minutes (r14's stages took longer on the earlier machine: global route 2,035 s
against 12 minutes here). As in r14, the route stage's check routed the antenna split's open input again
(``antenna_split_221481/A``), and the clock balance's route left one clock net open, which the stage routed again.
The balance again missed its 3.40 ns insertion target by 0.016 ns at ss; the latest branch carries no padding
(trunk, root, clock gate, gated driver, gated leaf), so removing padding cannot bring it in.

Sign-off
--------

``make signoff``'s whole sign-off, ``signoff run signoff/ctm.toml -j 12 --record``::

    SIGNOFF PASS ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` with the same figures as r14's (the clone's copy was unchanged): setup +1.397 ns at
ss, hold +0.0855 ns at ff, 107.37 mW, 2.821 m of wire, 35,547 cells after synthesis.

The release run on the same result::

    SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` group compared the run's 17 figures with the committed ``runs/signoff.csv`` and passed.

Project checks, in the same ``make signoff``: ``clock-report`` pass (3.415/0.432 ns at ss rise, 1.936/0.239 and
1.872/0.245 ns at tt, 1.287/0.156 ns at ff, as r14), ``scan-shift-sim`` pass (8 of 8 chains, 60 s),
``reset-xsim`` pass, ``stage-margins`` pass (4.878, 1.626, 1.718 and 0.871 ns against 5.0, 1.8, 1.8 and 1.3 ns),
``check-floorplan`` pass, and ``rc-check`` FAIL, as r14: 8.19% worst, 3.68% at the 95th percentile, 1 of 200
paths beyond 5% (to ``u_track_input.track_close_after``, 8.636 against 9.406 ns). ``make signoff`` therefore
ended ``signoff: failed: rc-check``; that miss stays in ``signoff/pending``.

What r15 decided
----------------

Release 1.1's result is reproduced by one uninterrupted ``make signoff`` from a fresh clone at one commit, with
b992896's ECO fixes in a whole ECO stage, and passes the whole sign-off on its first run and the release run. The
databases of r15 are in the cache folder that its ``build/`` linked to, not in the repository; ``make signoff``
rebuilds them from committed files.
