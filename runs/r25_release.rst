r25: release 1.5, both blocks
=============================

r25 is the closure run of release 1.5: a fresh clone of ce29a0c with ``build/`` a link to an empty cache folder,
and ``make signoff THREADS=7``, which built the technology set-up and then ``ctm`` and ``ctm8`` side by side, each
to its GDS with its ECO stage, its whole sign-off with ``--record`` and its project checks. The clone was pulled to
55428c9 before the sign-off step, which changed only the testbench, the sign-off configurations' extra bench and
the documents; no stage input changed, so no stage ran twice.

Why the RTL changed
-------------------

At release 1.4 the core's ready level (``core_ready`` in ``ctm_config``) was low only from a core reset to e3,
about 50 ns after a 3-cycle ``rst_n`` pulse, which is shorter than every allowed ring clock period. The ring node's
two-flop synchronizer could then miss the reset, load a packet on its view from before the reset and raise the
request after the core had armed, so the access ran on the reset state and was answered OK. The rewritten
``settle`` test shows it on the RTL of c2731bd:

=========== ======================================== ==================================================
Ring clock  Trials failed at c2731bd (of 308)        Signature of every failure
=========== ======================================== ==================================================
51 ns       2                                        reply C0 09 0000005A, ``TABLE_ADDR`` reads 1,
103 ns      33                                       extrapolation entry 0 reads 0x5A, gain entry
149 ns      136                                      unchanged
=========== ======================================== ==================================================

The mend (ce29a0c) holds ``core_ready`` low until the settle window ends, and the window is 28 cycles, so the
level is low for at least 400 ns (2.7 ring cycles at 150 ns). A request that the node raised before it saw the
reset is first sampled by the core at e24 at the latest (150 ns), five edges before the last stale edge e29. At
ce29a0c the ``settle`` runs pass at 51, 103 and 149 ns (40, 45 and 45 trials answered OK, the rest RESET, none
failed). With the longer window, ``ctm8``'s control mutant ``state == LOADED`` stuck at 0 in the node's RESET answer
only delays that reply by one ring cycle, and it survived the first rewrite (``signoff run signoff/ctm8.toml --only
lock,design,bench,coverage,mutants`` at 72563ab: survivors 102, ``node_ready`` inverted, and 108). The interface now
gives the ring edge of a RESET that the node answers itself, and the ``settle`` runs time every such reply
(5e7c416): 243 to 245 replies a period timed exactly, 67 to 90 of them with the node seeing the reset on the
second edge after the last byte. The mutant made by hand fails at all three periods (``the node's RESET left after
edge s + 4, not s + 3``), and the same function groups at 6f39aa4 catch it (30 of 30 general, 19 of 20 control,
``node_ready`` inverted the one survivor, as before).

Stages
------

Setup at ss and hold at ff from each stage's own timer; the route and ECO stages' figures are on their own
extraction. Synthesis gave 35,440 cells for ``ctm`` and 40,303 for ``ctm8`` (r22: 35,547 and 40,343).

=============================== ================ ================ ================================================
Stage                           ``ctm``          ``ctm8``         Note
=============================== ================ ================ ================================================
placement                       +0.525 / +0.052  +0.241 / +0.052  81,303 and 94,430 instances; 488 and 542 s
clock tree                      +2.881 / -0.137  +2.411 / -0.089  setup repair only; 416 and 371 s
global route                    +1.308 / -0.223  +1.426 / -0.085  no overflow; 1,892 and 1,468 s
detailed route, extracted       +1.579 / -0.174  +1.500 / -0.076  0 router markers, 0 antenna violations;
                                                                  5,726 and 6,192 s
ECO, extracted                  crashed          +0.955 / +0.049  ``ctm8``: 5,114 s
=============================== ================ ================ ================================================

Stage margins on the stage databases (``scripts/stage_margins.py``, worst loss against the margin, in ns):

=================== ==================================== ====================================
Pair                ``ctm``                              ``ctm8``
=================== ==================================== ====================================
floorplan to place  3.701 against 5.0                    3.847 against 5.6 (r22 6.397)
place to tree       1.587 against 1.8                    1.618 against 1.8
tree to global rt.  **4.490 against 1.8, 10 endpoints**  1.329 against 2.3
global rt. to route 0.538 against 1.3                    0.407 against 1.3 (r22 1.499)
=================== ==================================== ====================================

``ctm8`` holds every pair for the first time since r18: the long-wire sizing (ea1b610) took the floorplan pair from
6.397 to 3.847 ns, and timing the shift mode on the guides before the clock lift (f8bb9ee) the route pair from
1.499 to 0.407 ns.

``ctm``'s ten endpoints over are the cluster finder's ``pick[0..3][3]`` and ``pick[0..3][5]`` and slots 4 and 5's
SRAM ``addr1[2]``. The worst path, from ``col_seed[1]`` to ``pick[1][3]``, runs through ``_03207_``, a net of 93 um
and four sinks on the tree stage's placement (driver at 469.7, 1060.8 um, just west of the extrapolation table's
north-west corner at 489.4, 1084.1 um, loads at 524.9, 1098.9 um in channel CB). The global router takes it north
past slot 4's SRAM to y 1,700 um, east to x 1,517 um and back west along channel CB, and the stage's repair buffers
that wire with fourteen ``buf_6`` and ``buf_4`` cells (``wire16795`` to ``wire16808``): 4.49 ns lost, and setup at
the global route reads -6.139 ns before the repair. The corner where the west column, the table's west-end gap
(which the crossing buffers of 1b3d2bd use) and channel CB meet has no room left for the net's few tens of um. In
trial t-g7 (r24) on r23's floorplan the same setting had kept this pair to 2.358 ns; this placement of the new
netlist puts the finder's selection logic into that corner.

ECO stage of ``ctm``
--------------------

The stage crashed twice at the same point, in the first clock balance round: after 388 padding cells were taken
out and 75 ``clkbuf_2`` cells added, ``global_route -end_incremental`` for the 156 clock nets to route again ended
in a segmentation fault in several threads at once (``Signal 11 received``, address 0xC92D85 of
``openroad.bin``). The first run crashed 35 minutes into the stage; the second, started from the same route
database with the same settings, crashed at the same step. ``build/ctm/logs/eco_crash1.log`` holds the first log.

A session opened on the stage's own checkpoint after its clock slew step (``6_eco_clock_slew.odb`` with its SPEF),
which then ran only the balance (``clock_eco_balance``) with 4 threads, passed the same incremental route:
it went on through the detailed route of those nets and the antenna repair of the new wires (``check antennas: 3 nets
violate the antenna rules`` after the second mend round) without a fault. It then stopped at its extraction
child (ORD-0047), because the probe script, not ``flow/scripts/eco.tcl``, was run again as the child; the round's
figures were therefore not read. So the fault follows the session's
history of incremental routes, not the database. Running the balance in a session of its own, opened on that
checkpoint, is the next start's candidate; it changes ``flow/scripts/eco.tcl`` and so reruns ``ctm8``'s ECO stage
too, which was not done here.

``ctm8``: sign-off and project checks
-------------------------------------

The whole sign-off with ``--record`` ended ``SIGNOFF PASS ctm8: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`` (drc 4,092 s, lvs 2,099 s). Its figures, which renewed ``ctm8``'s rows of
``runs/signoff.csv``:

======================================= ============================================ ================
Figure                                  r25                                          r22
======================================= ============================================ ================
setup at ss / hold at ff                +0.959 / +0.049 ns                           +0.678 / +0.044
clock at ss, rising                     insertion 3.261 ns, skew 0.455 ns            3.319 / 0.467
clock at ss, falling                    insertion 3.015 ns, skew 0.382 ns            3.033 / 0.353
clock slew, worst register pin          124.4 ps                                     147.3 ps
static IR drop                          1.52%                                        1.53%
power on the workload at tt             132.6 mW, 72.1 mW of it in the SRAMs         132.7 / 72.1
======================================= ============================================ ================

The ECO stage's clock balance met its targets in one round (3.261/0.455 and 3.015/0.381 ns against 3.40/0.50 ns).
Setup at ss fell from +1.500 ns at the route stage to +0.959 ns in the ECO stage; not traced.

Project checks, run by ``make signoff`` after the sign-off:

============================ ============================================================================
Check                        ``ctm8`` on r25
============================ ============================================================================
clock report                 within 3.5 and 0.6 ns at every corner; ss 3.261/0.455 rising, 3.015/0.382 ns
                             falling
clock layers                 **31 nets over 10 um of met1 and met2 a pin** (worst ``clock_delay_30_net``
                             24.4 um a pin), worst clock slew 0.654 ns (limit 0.70)
SRAM read paths              +4.270 ns at ss, the access may grow 10.6 times
scan shift                   8 of 8 chains flush
reset simulation             passed
stage margins                PASS, every pair
RC check                     PASS: worst 4.55%, 95th percentile 2.11%, mean +0.26%, 0 of 200 beyond 5%
floorplan check              passed
decap bands                  912.8 pF before the refill, 9,075.9 pF after
spare check                  passed, worst register 138.8 um from a complete cluster
============================ ============================================================================

The spare check's self-test passed (both doctored copies failed). ``make signoff`` for ``ctm8`` ended ``signoff
ctm8: failed: clock-layers``, its one project check that misses (pending row ``ctm8_clock_layers``).

``make rc-check BLOCK=ctm`` on ``ctm``'s r25 route stage, run by hand after the crash: 200 paths, mean +0.18%,
worst 3.93%, 95th percentile 2.17%, 0 beyond 5%, PASS. With ``ctm8``'s 4.55%, the table fitted on r23's paths
(6c0946b) holds both blocks on this run's routes, where trial t-r2 had read 5.15% on ``ctm``.

Not done in this run: ``signoff run --release`` on either block, the hand-off views and any ``ctm`` stage after
the route stage. The metal-only rehearsal ``eco/sync-lost`` runs at e317efc on r22's final ``ctm8`` database; its
gate mapping names that netlist's nets, so it does not apply to r25 and was not run on it.
