r24 trials: nets across the macros, and the RC table's first scores
====================================================================

These trials carry on from ``runs/r23_trials.rst``. Each ran in a clone of its own with a build folder of its own,
from r23's floorplan databases (built at f8bb9ee, the same floorplan scripts as now) unless it says otherwise,
with the stage scripts named and the attempt-2 RC table (6c0946b). Figures are the stages' own, at ss; the stage
margins are ``scripts/stage_margins.py`` on the trial's endpoint files, both modes.

The RC table on a route made with it (t-r1, ``ctm8``)
-----------------------------------------------------

t-r1 (``runs/r23_trials.rst``) ran ``ctm8``'s route stage to its end. It stopped on the flow's own check after the
fourth antenna round: ``detailed route leaves 0 DRC markers and 1 antenna violations``, on ``fanout_net_945``
(a read-data net, met3 side-area ratio 3,548.57 against 3,312.80), a neighbour of ``fanout_net_941``, which that
round had split. The stage kept ``5_route_failed.odb``, fully routed. It was extracted at the slow corner with the
route stage's rules and timed with ``scripts/rc_paths.tcl`` and the table, as ``make rc-check`` does
(``scripts/rc_fit.py --check`` without ``--stamps``, since a trial folder has no stamps):

.. code-block:: text

   rc_fit: estimate against extraction: 200 paths, mean +0.75%, worst 4.05%, 95th percentile 3.61%, 0 beyond 5.0%
   rc_fit: worst path as timed ends at u_ctm.u_match_array.g_slot[0].g_engine.ay[4]$_SDFF_PP1_/D: 9.948 against 9.561 ns
   rc_fit: PASS at 5.0%

r23 read 5.81% with the previous table. This is a trial figure on a database with one antenna violation left, not
the release score; ``ctm``'s score on a route with the table is t-r2 below. Attempt 3 was not started.

Two flow faults came up and are fixed in 57be6b7: the antenna rounds go on to the sixth (each round's incremental
route can push a neighbour over, as here), and the spare clusters' held tie nets are freed around
``repair_antennas``, which stopped with ``ODB-0373 Attempt to connect iterm to dont_touch net spare_104_hi`` in
t-g3 when it gave a spare cluster in the table gap a diode.

``ctm``: where the crossings go round (t-g3)
--------------------------------------------

``scripts/route_detours.tcl`` routes a stage database from scratch with the global-route stage's settings and
lists the nets whose guides run more than 250 um and 1.5 times beyond their pins' half perimeter. On t-s3's
``ctm`` placement (``runs/r23_trials.rst``) 471 nets do; of those with up to five pins, 114 have their pins' box
over the extrapolation table, with 84 mm of guides beyond their boxes, 32 over the gain RAM (27 mm), and the
slots' fewer. Only 116 nets have pins both south and north of row T within its width, so the table's crossing
nets are about all of them, and each goes round.

t-g3 widened row T's gap between the two tables from 60 to 180 um (a new floorplan setting), to give the crossing
nets room nearer the middle. On its placement 100 table nets still went round (72 mm), and the pairs read:
floorplan to placement 5.003 ns (``u_track_input.ev_close_event``, a 3.6 mm round trip along channel CA, over
the 5.0 ns margin), placement to tree 1.534 ns, tree to global route **2.700 ns** (22 endpoints over 1.8 ns, in both modes),
setup +0.424 ns after the global route. The worst, slot 5's ``ay[4]``, runs through an adder chain whose cells
alternate south and north of the table at x 880 to 910 um: five crossings of 460 to 540 um each on the tree
stage's estimate. The wider gap is not kept, and its setting was not committed.

Logic on one side of a macro (t-g4, t-g5)
-----------------------------------------

A pass after global placement moved the cells within 80 um of a macro's north and south edges between the sides
where that lowered the count of nets with pins on both. Single moves that gain did nothing (5 cells in all): the
chain's cells lie in groups, and moving one cell of a group only cuts the nets inside it. A bipartition with
TritonPart (``triton_part_hypergraph``, the pins beyond the bands as two fixed vertices, each side's share of
area within 1%) then moved 271 cells on ``ctm`` (table crossings 82 to 73, gain RAM 40 to 36); on slots 0 and 4
it put both fixed vertices in one part and was left out.

=============================== ===================== ===================== =====================
Pair, worst (endpoints over)    t-g4 ``ctm``          t-g4b ``ctm8``        t-g5 ``ctm``, gap 180
=============================== ===================== ===================== =====================
floorplan to placement          2.827 ns              3.890 ns              5.003 ns (over 5.0)
placement to tree               1.539 ns              **3.807 ns** (1)      1.534 ns
tree to global route            **2.517 ns** (10)     2.169 ns (margin 2.3) **3.174 ns** (20)
setup after the global route    +0.625 ns             **-0.740 ns**         **-0.480 ns**
=============================== ===================== ===================== =====================

On t-g4 the adder chain into slot 4's ``ay[6]`` lies south of the table, entered and left by one crossing each,
both taken round the table's west end through the west column at the global route (about 900 um more each). The
partition counts nets, not crossings along a path, and its balance trades cells that have nothing to gain:
``ctm8``'s slot 4 ``chi2`` chain zigzagged across the gain RAM after it. A Fiduccia-Mattheyses pass with a
balance slack of 1% of the bands' area, tried on t-g3's tree database, cut the table's crossing nets from 92 to 87
and left the chain split. None of the three is kept, and their code was not committed.

A buffer at the macro's end (t-g6, t-g7)
----------------------------------------

``buffer_macro_crossings`` (``flow/lib/macro_crossings.tcl``, 8327c6d) gives every net whose driver lies north or south of
a macro within its width, and sinks on the other side, a buffer in the gap at one of the macro's ends driving
those sinks; each net takes the end that adds the least wire, while that gap has room for one net per um of its
width. It runs in the placement stage before ``repair_design``, so the estimate and every repair from placement on
see the way round, and the global router follows the buffer.

t-g6 put all of a gap's buffers at one spot in its middle. On ``ctm`` 237 nets got one (the table 107: 78 at its
west end, 29 in its gap to the gain RAM, which the gain RAM's 30 filled): floorplan to placement 3.178 ns,
placement to tree 1.541 ns, tree to global route **2.116 ns** (20 endpoints over 1.8 ns), setup +1.566 ns after
the global route (t-s3 +1.660 ns). The table's chains no longer miss. The worst is now the cluster finder's
``pick_dropped[0]`` to ``[3]`` (2.00 to 2.12 ns): the 78 buffers stacked at the table's west end crowded the
cluster finder beside it, and its nets went round them through the west column; then slot 4's
``y_square_carry`` (1.94 ns) and ``buf_wr_words[171..190]`` (1.78 to 1.87 ns).

t-g7 (8327c6d) spreads each gap's buffers over a grid beside the macro's edge, 10 um apart across the gap (at most
80 um of it) and along the edge, alternately above and below its middle. It ran on both blocks at 4 threads:

=============================== ============================ ============================
Pair, worst (endpoints over)    t-g7 ``ctm``                 t-g7b ``ctm8``
=============================== ============================ ============================
nets given a crossing buffer    237                          292
floorplan to placement          3.158 ns                     4.420 ns (t-s3 3.767)
placement to tree               1.541 ns                     1.597 ns
tree to global route            **2.358 ns** (15)            **3.030 ns** (4, margin 2.3)
setup after the global route    +1.754 ns                    **-0.635 ns** (t-s3 +1.202)
=============================== ============================ ============================

On ``ctm`` no chain across the table misses any more, and the setup after the global route is the best of all
trials; the pair now misses on row B's SRAM inputs (slots 4 and 5's ``addr1[2]`` 2.36 and 2.31 ns, ``din0``
1.85 to 1.90 ns), ``u_track_input.track_momentum[4]`` (2.21 ns) and the table's ``addr1[1]`` (2.10 ns). Slot 5's
read address (``scripts/path_drivers.tcl`` on t-g7's tree and global-route databases) now crosses the table by its
crossing buffer ``fanout_buffer_1119`` at the west end (465, 895 um), and the router takes the next net, 609 um to
``place12597`` in channel CB (969, 1232 um), not east along CB but up the west column past slot 4, over row B and
down east of slot 5 (about 2.4 mm, three repeaters): the crossing traffic now loads CB's west part. The west end's
room (459 nets for its 459 um) counts the column, not the channels that the nets enter. A global route of each
tree database (``flow/scripts/congestion.tcl``, ``scripts/congestion_boxes.py``) shows where the use went:

=================================== ======================= =======================
Box (grid cells), mean use          t-s3, no buffers        t-g7, crossing buffers
=================================== ======================= =======================
gap between the tables (480)        91.7%, 46 at 100%       89.2%, 3 at 100%
channel CA under the table (2,058)  90.0%, 89 at 100%       90.0%, 39 at 100%
channel CB over the table (2,548)   76.3%, 65 at 100%       77.5%, 19 at 100%
west column beside row T (7,085)    73.1%, 97 at 100%       73.6%, 31 at 100%
gap between slots 4 and 5 (456)     70.6%, none at 100%     82.2%, none at 100%
=================================== ======================= =======================

Channel CA under the table stays the fullest box at 90%: the buffers take the detours out of the router's hands,
but the channels round the table carry the same traffic. On ``ctm8`` the 60 um gap between the tables took its room of 59 nets (52 from the gain RAM, 7 from the
table), and with the logic beside its mouths it overfilled: slot 4's weight path, whose cells lie at the gap's
south mouth, went round the gain RAM's east end on ``or2_4 _51914_`` and ``place11923`` (about 1.5 mm each way at
the global route), and four endpoints lost up to 3.030 ns. The room of a gap needs the logic in and beside it
counted, which these trials did not do.

The buffers are kept where they were shown to help: ``crossing_room`` is a block setting, 1.0 net per um on
``ctm`` and 0 (no buffers) on ``ctm8``, whose pairs held without them in t-s3 and t-r1. Finding G4 stays open with
t-g7's figure, after four attempts at its cause (t-g1, t-g3, t-g4 and t-g5, t-g6 and t-g7).

.. figure:: r24_ctm_crossings_place.png

   ``ctm`` after placement in t-g7, placement density. The buffers of the nets across the extrapolation table
   (the wide macro left of centre) stand beside its west end and in its gap to the gain RAM.

Trial route of ``ctm`` with the table (t-r2)
--------------------------------------------

t-r2 ran ``ctm``'s route stage with the attempt-2 table on t-g4's global-route database (7 threads, the route
script of 57be6b7). The antenna rounds read 335, 19, 4, 1 and 0 violations, the stage ended with no marker and no
antenna violation, and its extraction reads setup +0.424 ns at ss; the global-route-to-route pair holds (worst
0.457 ns against 1.3 ns, slot 2's ``ax[1]``). ``make rc-check``'s two steps on its route database (without
``--stamps``, as for t-r1):

.. code-block:: text

   rc_fit: estimate against extraction: 200 paths, mean -1.61%, worst 5.15%, 95th percentile 3.75%, 1 beyond 5.0%
   rc_fit: worst path as timed ends at u_match_array.g_slot[1].g_engine.weight_carry[18]$_DFF_P_/D: 9.503 against 10.019 ns
   rc_fit: FAIL at 5.0%

So attempt 2 trades the blocks, as finding F5 foresaw: ``ctm8`` from 5.81% to 4.05%, ``ctm`` from 3.12% to 5.15%.
Of the worst path's 0.516 ns, 0.175 ns of wire delay lies on one net, ``net12905`` (``place12906``, the
``wy_multiple`` fanout in slot 1's engine): 3.4 mm of wire, 1,265 um of it on met1 and 1,577 um on met2, whose wire
C the table reads at 0.509 pF against 0.581 pF extracted. Attempt 2 lowered met1 C by 13% for ``ctm8``'s paths,
and ``ctm``'s dense met1 nets now read short. The RC check stays listed (``ctm8_rc_fit``, and ``ctm`` with it);
attempt 3, at the routing side (long nets kept off met2 by the global route's layer assignment), was not started.
It would act where the error now lies: on the 200 paths of t-r2 the 15 nets with more than 300 um of met2 in their
guides carry 14.97 ns of the paths' 35.15 ns summed error (all five worst paths run through the ``wy_multiple``
fanout nets of slot 1), while on t-r1 the 8 such nets of ``ctm8`` carry 0.97 of 20.55 ns.

Met3 beside the clock pins
--------------------------

``scripts/clock_layer_trace.tcl`` now also sums the met3 wire of the traced clock nets by its distance from the
nearest pin. On r23's route databases (the same 24 and 17 nets as in ``runs/r23_trials.rst``):

=========================================== ==================== ====================
Wire of the traced clock nets               ``ctm``              ``ctm8``
=========================================== ==================== ====================
met1 and met2 within 15 um of a pin         1,867.2 um           1,387.8 um
met3 within 15 um of a pin                  1,833.2 um           672.1 um
met3 farther                                4,802.3 um           2,728.6 um
=========================================== ==================== ====================

The nets do reach their pins on met3 as well: beside the pins ``ctm``'s lay as much met3 as met1 and met2, and
the short leaves (``clock_gated_leaf_202_net`` 89.0 um of met3 near its pins, ``ctm8``'s
``clock_gated_leaf_119_net`` 95.1 um) carry met3 right to their pins' neighbourhood. met3 beside the pins is not
closed to them, so the remaining met1 and met2 stays the detailed router's own pin access and jogs, and the
clock-layer rows stay listed without a fourth attempt.

