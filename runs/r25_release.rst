r25: release 1.5, both blocks
=============================

r25 is the closure run of release 1.5: a fresh clone of ce29a0c with ``build/`` a link to an empty cache folder,
and ``make signoff THREADS=7``, which built the technology set-up and then ``ctm`` and ``ctm8`` side by side, each
to its GDS with its ECO stage, its whole sign-off with ``--record`` and its project checks. The clone was pulled to
55428c9 before the sign-off step, which changed only the testbench, the sign-off configurations' extra bench and
the documents; no stage input changed, so no stage ran twice.

In that first start ``ctm``'s ECO stage crashed (section ECO stage of ``ctm``). The second start, in the same
clone pulled to 1895781, ran both blocks again from their ECO stage, with the stage's clock steps each in a session
of its own, to the GDS, the whole sign-off with ``--record`` and the project checks, and then the release run and
the views of ``ctm8`` (section Second start from the ECO stage). The sections up to that one give the first start.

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

Second start from the ECO stage
-------------------------------

Change (1895781): the ECO stage runs its clock slew step and each clock balance in a session of its own, each
opened on the database that the step before saved, and reads back the last database through
``reports/6_eco_clock_*.result`` (flow guide, section ECO stage).

A first version of the change (commit 26f6365, amended into 1895781 before it landed) also touched ``flow/lib/clock_eco.tcl``, which every stage's stamp
hashes, so ``make signoff`` ran the floorplan stage of both blocks again and began placement; it was stopped
within two minutes, before any placement database was written. The change was then made in
``flow/scripts/eco.tcl`` alone (1895781), which only the ECO stage's stamp hashes. The floorplan stage ran again on
both blocks and wrote databases byte-identical to those of the stopped start (sha256 ``2cc1c9a4...`` for ``ctm``,
``dca4f6ba...`` for ``ctm8``), so the stage repeats exactly on these inputs and the first start's placement ran from
the same content. The placement stamps were written again by ``make BLOCK=... build/BLOCK/stamps/place.sha256``
and dated back by hand to before the placement databases, so that make kept placement and the stages after it.
Every later stamp matched its inputs by content, and only the ECO stage and the stages after it ran.

ECO stage, from each block's own log and ``reports/6_eco_clock_balance.txt``:

=================================== ========================================= =========================================
Step                                ``ctm``                                   ``ctm8``
=================================== ========================================= =========================================
routed, before ECO (setup ss / ff   +1.579 / -0.174 ns                        +1.500 / -0.076 ns
hold)
clock slew step                     1 ``clkbuf_16`` on ``clock_root_6_net``   nothing to buffer
                                    (10 pins over 0.70 ns on 3 nets), 1,573 s
clock balance, round 1              388 padding cells out, 75 ``clkbuf_2``    0 out, 74 in (71 ``clkbuf_2``, 3
                                    in, 156 nets routed again, 2,429 s        ``clkdlybuf4s18_2``), 136 nets, 2,181 s
balance at ss, own extraction       **3.610/0.596** rising, 3.360/**0.528**   3.261/0.455 rising, 3.015/0.381 falling;
                                    falling; **targets 3.40/0.50 missed**     targets met
second clock slew step              nothing to buffer                         nothing to buffer
ECO, extracted (setup ss / ff hold) +1.359 / +0.046 ns                        +0.941 / +0.046 ns
slew rounds on the saved routing    1 ``buf_8`` in round 1, then none over    none over
cells added; stage time             363; 9,486 s                              255; 5,998 s
=================================== ========================================= =========================================

The balance round that had crashed twice in the first start passed in its own session on ``ctm``. Finishing took
83 and 110 s, the GDS 22 and 29 s.

``ctm``: sign-off and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ctm.toml --record`` (as ``make signoff`` runs it) ended ``SIGNOFF FAIL ctm (not signed off):
27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 431 s
           fail slew/func/tt_025C_1v80: 150.98 ps (at most 150), spare_102_sdfrtp_0/CLK; 3 of 9806 pins over
           fail slew/shift/tt_025C_1v80: 150.98 ps (at most 150), spare_102_sdfrtp_0/CLK; 3 of 9806 pins over

Its other figures: setup +1.348 ns at ss (shift +4.337 ns), hold +0.046 ns at ff, static drop 2.33% on VDD and
1.19% on VSS, 110.3 mW on the workload at tt (57.9 mW in the SRAMs, 23.5 mW in the clock network); drc 2,987 s,
lvs 1,640 s. ``ctm``'s rows of ``runs/signoff.csv`` were not renewed from this failed run; they stay release
1.4's.

The project's clock report on the final database misses at ss: rising insertion **3.653 ns** against 3.5 ns
(latest ``u_cluster_finder.pick[4][4]``), skew 0.596 ns rising and 0.528 ns falling (falling insertion 3.402 ns);
typical 2.107/0.334 and 1.981/0.296 ns and fast 1.408/0.236 and 1.360/0.198 ns are within the limits. The clock
layer check misses with 22 nets over 10 um of met1 and met2 a pin and 0.713 ns of clock slew at
``clock_large_4/A`` (limit 0.70 ns). SRAM read paths hold +4.272 ns at ss. The stage margins and the RC check read
the stages up to the route stage, which did not run again, so their first-start figures stand (tree to global
route 4.490 ns against 1.8 ns, the other pairs held; RC check PASS, worst 3.93%, 95th percentile 2.17%). Scan
flush 8 of 8 chains, reset simulation passed, floorplan check passed, decap 841.8 pF before the refill and 7,366.7
pF after, spare check passed (106 clusters, 2.17% of the standard-cell area, worst register 135.6 um) and its
self-test passed. ``make signoff`` for ``ctm`` ended ``signoff ctm: failed: signoff clock-report clock-layers
stage-margins``.

Causes, read on the databases of this start:

- Clock slew at tt. ``clock_leaf_523`` (``clkbuf_16`` at 2016.2, 848.6 um) drives only three spare flip-flops, of
  clusters 101 and 102 at y 1651.0 um (x 1989.5 to 2182.2 um), some 800 um north of it, and three antenna diodes.
  The pins read 151 ps at tt and 0.248 ns at ss. The tree stage gives a spare flip-flop far from every leaf a leaf
  of its own, one stage higher where the tree allows, and places that leaf at its driver, not at its spares. On
  r22 the worst pin read 141.5 ps (``spare_102_sdfrtp_1``).
- Insertion at ss. The latest branch runs from the trunk through ``clock_root_6`` (1213.0, 845.9 um) to
  ``clock_large_4`` (311.0, 1093.4 um), 1,149 um apart: on the route stage's extraction that net loads the root
  buffer with 0.428 pF, its delay is 0.856 ns and its slew 0.713 ns at ``clock_large_4/A`` (OpenSTA with the
  sign-off derates, ``report_checks -format full_clock_expanded``). The clock slew step put ``clock_eslew_117106``
  on it, which took ``clock_middle_17``'s output from 3.448 to 3.300 ns on those derated figures. The balance only
  removes or adds padding, and the latest branch carries none, so it could not bring the branch to 3.40 ns; the
  round took the earliest branches up and left the skew at 0.596 ns. Release 1.4 read 3.452 ns.

Both causes are where the tree stage places buffers: a root buffer 1.1 mm from the large buffer it drives, and a
spare leaf 0.8 mm from its spares. The mend therefore reruns ``ctm`` from the tree stage; it was not started in
this session, since that run takes some five hours.

``ctm8``: sign-off, project checks, release run and views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off with ``--record`` ended ``SIGNOFF PASS ctm8: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`` (drc 4,032 s, lvs 2,131 s), and renewed ``ctm8``'s rows of ``runs/signoff.csv``: setup
+0.941 ns at ss (shift +4.562 ns), hold +0.046 ns at ff, clock slew 124.4 ps at tt, static drop 1.52% on VDD and
1.49% on VSS, 132.6 mW on the workload at tt (72.1 mW in the SRAMs, 27.5 mW in the clock network), cell area
657,566 um2. In the first start they read +0.959 ns, +0.049 ns and 657,561 um2.

Project checks: the clock report is within 3.5 and 0.6 ns at every corner (ss 3.236/0.475 rising, 2.988/0.399 ns
falling; tt 1.842/0.260 and 1.723/0.231; ff 1.227/0.183 and 1.172/0.155), SRAM read paths +4.244 ns at ss (the
access may grow 10.54 times), scan flush 8 of 8 chains, reset simulation passed, stage margins PASS, RC check PASS
(worst 4.55%), floorplan check passed, decap 912.8 pF before the refill and 9,075.9 pF after, spare check passed
(120 clusters, 2.21% of the standard-cell area, worst register 138.8 um), spare self-test passed; the clock layer
check misses as in the first start (31 nets, 0.654 ns), since it reads the route stage. ``make signoff`` for
``ctm8`` ended ``signoff ctm8: failed: clock-layers``.

``signoff run signoff/ctm8.toml --release -j 4 --out build/release/ctm8``, on the same results from a second
clone of the same commit whose ``build/`` links to the same folder (so that the lock is compared), after the record
had renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ctm8: 30 passed; not applicable: frozen, rebuilt, levels, faults

It listed the control mutants ``node_ready`` inverted and ``state == LOADED`` stuck at 0 in
``answer_reset`` as survivors of the design's own bench, which binds at a release; the second is caught only by the
extra ``settle`` bench at 51, 103 and 149 ns (section Why the RTL changed).

``make spare-map BLOCK=ctm8 RUN=r25`` wrote ``doc/spares_ctm8.rst``, and ``make views BLOCK=ctm8 THREADS=7`` the
views, one corner a session: the Liberty clock tree path of ``clk`` reads 2.51 to 2.98 ns slow, 1.44 to 1.70 ns
typical and 0.95 to 1.13 ns fast.

Pictures of the final databases of the second start, placement density by ``flow/scripts/image.tcl``:
``runs/r25_ctm_final.png`` and ``runs/r25_ctm8_final.png``.
