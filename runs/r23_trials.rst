r23 trials: stage margins, clock layers and the RC table
=======================================================

r22's build folder went with a replaced flow machine, so its stages were built again as r23: a fresh clone of
7279cef (the same stage scripts as r22's fourth start, 3e41e32, up to the ECO stage), ``build/`` a link to an empty
cache folder, ``make route THREADS=7`` for both blocks side by side. r23 repeats r22 figure for figure:

=============================== ============================ ============================
Figure                          ``ctm``                      ``ctm8``
=============================== ============================ ============================
placement                       81,394 instances, +0.512 ns  94,785 instances, +0.014 ns
global route, final             +1.287 ns                    +1.004 ns
floorplan to placement, worst   4.471 ns                     6.397 ns (10 over 5.6 ns)
tree to global route, worst     2.095 ns (17 over 1.8 ns)    1.421 ns
=============================== ============================ ============================

The trials below read r23's databases, each in a build folder of its own with the stage scripts of the working
tree named. Trial runs used 2 or 3 threads, which gave the same placement as r23's 7 (t-p0).

Shift mode at the global route (t-g0)
-------------------------------------

The global-route stage lifts the clock guides to met3 and met4 and trims their access pieces to the pins before
it saves its database. The shift mode was then timed in a second session with the global-route estimate made on
those guides, where the clock nets have almost no load left (r22: ``clock_root_4_net`` 0.002 pF against 0.216 pF
extracted, a launch clock 1.243 ns early). t-g0 ran the global-route stage again on r23's tree databases with the
stage writing ``4_grt_timing.odb`` before the lift and timing the other modes on it (f8bb9ee). A func session on
each database, against the stage's own func figures:

=========================== ================================= =================================
Database timed              ``ctm``                           ``ctm8``
=========================== ================================= =================================
lifted guides (r22's way)   19,787 endpoints off, worst 1.290 22,030 endpoints off, worst 1.361
                            ns                                ns
guides before the lift      within 0.9 ps                     399 endpoints off by 15.8 ps
=========================== ================================= =================================

The 399 are all port paths (``cand_data`` outputs, ``port_word`` inputs): the stage read its port budgets when it
opened the tree database, and the second session after its own estimate. The stage now reads the SDC again on
its final estimate. Its global-route stage at f8bb9ee, run again on r23's ``ctm8`` tree database (t-g0b), matches
a func session on its ``4_grt_timing.odb`` within 0.9 ps at all 22,205 endpoints. With the fix, the worst shift slack at the global route is 2.379 ns on ``ctm`` (r22 3.656 ns)
and 2.877 ns on ``ctm8`` (r22 4.211 ns); per endpoint the shift slack moved by -1.290 to +0.939 ns and -1.345 to
+0.856 ns. The tree-to-global-route pair then reads 2.095 ns worst on ``ctm`` (18 endpoints over 1.8 ns, now both
modes of the same paths) and 1.372 ns on ``ctm8``.

``ctm``: a net round the extrapolator's table
---------------------------------------------

``scripts/path_drivers.tcl`` lists the drivers of ``ctm``'s worst loss, slot 4's ``y_square_sum[8]``. On the tree
stage's placement estimate ``place13796`` (``buf_2`` at 960.0, 655.5 um, in the channel south of the table) drives
``net13794`` 503 um north to ``place13795`` at 976.1, 1158.7 um, straight over the table
(``u_extrapolator.u_table.u_macro``, 489.4 to 1172.5 um by 667.6 to 1084.1 um). The SRAM obstructs met1 to met4.
The global-route stage's repair then sized ``place13796`` to ``buf_12`` and hung four ``buf_12`` repeaters on the
route the router had taken (``scripts/net_guides.tcl``): west along the south channel to 740, 560 um, up the west
column to 328, 1039 um, on north past slot 4's SRAM to 589, 1682 um, and east and down the gap between slot 4 and
slot 5 to the load, 3,030 um of wire where the net's pins lie 522 um apart. The path went from 7.058 to 4.964 ns.

The short ways round the table are full. A global route of the tree database (``make congestion`` on
``3_cts.odb``, ``scripts/congestion_boxes.py``):

=============================================== ============ ======== ============= ==========
Box                                             Grid cells   Mean     90% or more   At 100%
=============================================== ============ ======== ============= ==========
gap between the table and the gain RAM          480          92.2%    391           42
channel south of the table                      2,058        90.0%    1,341         89
channel CA over slot 4                          1,924        77.3%    400           66
west column                                     7,085        73.1%    795           92
gap between slot 4 and slot 5                   456          70.0%    1              0
north of slot 4                                 1,248        56.1%    107           46
=============================================== ============ ======== ============= ==========

The router takes the long way through the emptier west column, and the estimate of every stage before it reads
the net straight. The cause is the same as r11's read-data repeaters and ``ctm8``'s tree margin at t-grt1: the
placement estimate sees neither the macro nor the congestion round it.

``ctm8``: slot 7's read address
-------------------------------

On r23's placement ``u_track_input.buf_rd_addr[7]`` reaches slot 7's ``addr1[7]`` through twelve repeaters that
``repair_design`` put in for slew, 3.4 mm from 648, 128 um along row A, up the channel at x 1,100 um and east along
the top rows, 6.9 ns at ss on the placement estimate:

======================= ========== =========== ========= ==========================
Driver                  Master     Net span    Delay     Note
======================= ========== =========== ========= ==========================
``place14292``          buf_4      588.3 um    0.643 ns  seven sinks
``place14283``          buf_2      578.8 um    0.597 ns  4.6 um from ``place14290``
``place14282``          buf_2      663.1 um    0.759 ns
``place14281``          buf_2      11.3 um     0.426 ns  drives ``place14280`` alone
``place14280``          buf_2      460.1 um    0.432 ns
``place14276``          buf_4      443.6 um    0.491 ns
======================= ========== =========== ========= ==========================

The spare clusters did not move them. The placement stage was run again with each buffer's place recorded
before legalization (t-p0): the chain's buffers moved 3.1 to 10.9 um, none from a spot that a spare cell covers;
of all 20,920 cells that legalization moved by 2 um or more, 449 had stood on a spare cell.

Clock nets' met1 and met2 wire on the route stage
-------------------------------------------------

``scripts/clock_layer_trace.tcl`` read r23's route databases. For every clock net over 10 um of met1 and met2 wire
a pin it sorts that wire by its distance from the nearest pin of the net, counts the net's antenna diodes, and
sums the net's met1 and met2 guide runs longer than a gcell in the global-route database and in the route
database (the guides of the last antenna round).

========================================== ====================== ======================
Figure                                     ``ctm``                ``ctm8``
========================================== ====================== ======================
clock nets over 10 um a pin                24                     17
met1 and met2 wire within 2 um of a pin    266.9 um               253.9 um
between 2 and 15 um from a pin             1,600.3 um             1,133.9 um
farther than 15 um                         263.7 um               152.7 um
nets with antenna diodes                   4 (10 diodes)          3 (3 diodes)
met1 and met2 guide runs over a gcell      none, either database  none, either database
========================================== ====================== ======================

No guide of these nets runs on met1 or met2 beyond one gcell, in the global route or after the last antenna
round, whose guides the route stage lifts again (``clock layers: antenna round 4, 1429 runs of 48169 um on 121
clock nets moved up`` in ``ctm``'s log). Three quarters of the wire lies between 2 and 15 um from a pin, where the
detailed router joins the pins of short leaves (gated leaves of 4 to 17 registers) on met1 and met2 outside the
trimmed access guides, in pieces of up to 40 um. The rest lies on a few root nets (``ctm``'s ``clock_root_10_net``,
92.8 um beyond 15 um of a pin, two diodes; ``ctm8``'s ``clock_root_48_net``, 55.0 um in pieces of at most
4.2 um). The trace shows no cause in the flow's guides: the remaining wire is the detailed router's own pin access
and jogs beside the pins, which the flow does not steer. Met3 use beside the pins was not measured. No fourth
attempt was made, and the clock-layer rows stay listed with this finding.

Long-wire buffers at placement (t-s3)
-------------------------------------

``size_long_wire_buffers`` (ea1b610) gives ``buf_8`` to every buffer whose net spans more than 250 um, and to every
weak buffer that drives one of them. A first version without the second rule (t-s1) still lost 5.695 ns on
``ctm8``'s ``addr1[7]``: the ``buf_2`` branch buffers between the long segments took 0.45 to 0.58 ns each, and
``place14281``, which drives ``place14280`` alone 11.8 um away, 0.50 ns behind a slow edge. t-s3 ran the placement,
tree and global-route stages on r23's floorplans:

=============================== ============================ ============================
Figure                          ``ctm``                      ``ctm8``
=============================== ============================ ============================
buffers sized                   1,690 long, 363 feeding      1,989 long, 458 feeding
cell area after placement       576,839 um2 (r23 559,588)    652,986 um2 (r23 632,654)
setup after placement           +0.597 ns (r23 +0.512)       +0.399 ns (r23 +0.014)
floorplan to placement, worst   3.428 ns (r23 4.471)         3.767 ns (r23 6.397)
placement to tree, worst        1.570 ns                     1.674 ns
tree to global route, worst     **3.045 ns** (68 over 1.8)   1.446 ns (margin 2.3)
setup after the global route    +1.660 ns (r23 +1.287)       +1.202 ns (r23 +1.004)
=============================== ============================ ============================

On ``ctm8`` every pair up to the global route now holds. On ``ctm`` the tree-to-route pair misses on other nets
than in r23: the cluster finder's ``buf_wr_words[160]`` to ``[191]`` lose 2.86 to 3.05 ns and slots 4 and 5's
``addr1[3]`` 1.98 ns, while ``y_square_sum[8]`` no longer stands among the worst. The sized placement moved
cells, and the nets that the router takes the long way round the macros changed with it. ``scripts/path_drivers.tcl``
on t-s3's databases shows the same crossing as r23's: ``_33618_`` (``nand4b_4`` at 863.4, 544.0 um, south of the
table) drives 662.7 um north to ``place12559`` at 880.0, 1194.1 um on the tree stage's estimate, and after the
global-route stage it drives ten repeaters west round the table, up the west column to 1,713 um, east above slot 4
and down the gap at x 977 um. Finding G4, on another net.

.. figure:: r23_ctm_place.png

   ``ctm`` after placement in t-s3, placement density. The extrapolator's table is the wide macro left of centre
   and the gain RAM the one beside it; logic lies both south and north of the table, and the nets between them
   must go round it.

Placement and the tree on a global route (t-g1)
-----------------------------------------------

To see the detours from placement on, t-g1 timed and repaired the placement and tree stages on a global route
(the global-route stage's layers, track reserves and sliver shifts, about one minute a route), with
``repair_timing`` at placement to the margins still to come, and the tree built in a session of its own. Three
faults of the tools came up on the way, and each shaped the trial:

* Routed before the tree, the unbuffered clock nets slowed the router's congestion passes. With
  ``-skip_large_fanout_nets 64`` the detailed placement inside the incremental route then stopped with a
  segmentation fault in ``grt::GlobalRouter::addDirtyNet``, when a moved flip-flop marked its unrouted clock net.
* With nets left unrouted, the saved guides do not load in a new session (``grt::have_routes`` 0, EST-0005), so the
  other mode at placement had to be routed again.
* A global-route estimate after the tree's odb edits in the same session stopped with EST-0104.

On the global route the placement read -0.537 ns on ``ctm`` and -1.831 ns on ``ctm8``, where the placement estimate
had read +0.512 and +0.014 ns, and the repair brought them to +2.222 and +1.037 ns. On ``ctm`` the tree-to-route
pair then passed (1.252 ns worst, 99th percentile 0.418 ns), but the losses moved to the pairs before it: 6.035 ns
from the floorplan to placement (12 endpoints over 5.0 ns, the read addresses) and 2.788 ns from placement to the
tree (37 endpoints over 1.8 ns, read addresses and ``buf_wr_words``), since the two global routes differ once the
tree takes its tracks. t-g1 had no long-wire sizing.

t-g2 put t-g1's global-route timing on top of the long-wire sizing, to see whether the strong buffers make the
pairs before the tree robust to the detours. It was stopped: with the sized placement, ``repair_timing`` on the
global route made no progress in 34 minutes at ``ctm``'s placement (1,795 endpoints under its 4.9 ns target, no
iteration printed after the first) and in 14 minutes at ``ctm8``'s tree stage (1,402 endpoints). No figure of it
is used.

RC table, attempt 2
-------------------

``make rc-paths`` took each block's 200 worst setup paths on r23's route stage, and ``make rc-fit RUN=r23`` fitted
one table on both (6c0946b). r23's samples already carry the local-net estimate, which r18's did not, and r23 reads
as r22 did with the previous table (``make rc-check``: ``ctm`` 3.12%, ``ctm8`` 5.81% with 8 paths beyond 5%, FAIL).

=========== =========== =========== ===========================================
Parameter   Previous    Attempt 2   Multiplier
=========== =========== =========== ===========================================
met1 C      0.1685      0.1460      0.866 (fF/um at ss)
met2 C      0.1029      0.1246      1.210
met3 C      0.2272      0.2585      1.138
met4 C      0.1644      0.1870      1.137
via R       .           .           0.944
=========== =========== =========== ===========================================

Its first-order prediction on the same paths, 3.02% on ``ctm`` and 3.69% on ``ctm8``, is not a score. The table is
scored only on a run made with it.

Trial route with the new table (t-r1)
-------------------------------------

t-r1 ran ``ctm8`` from r23's floorplan with the long-wire sizing and the attempt-2 table (6c0946b), 8 threads, to
score the table on a route made with it. Up to the global route every pair holds: floorplan to placement 3.888 ns
(margin 5.6), placement to tree 1.597 ns (1.8), tree to global route 2.107 ns (2.3, on slot 0's ``ay[7]``), with
setup +0.654 ns after the global route. Its route stage was in its third antenna round when this record was
written, so the table has no score yet and ``ctm`` has no run with it.
