r22: release 1.4, both blocks
=============================

r22 is the closure run of release 1.4: a fresh clone of the project with ``build/`` a link to an empty cache folder,
and ``make signoff THREADS=7``, which built the technology set-up and then ``ctm`` and ``ctm8`` side by side, each
to its GDS with its ECO stage, its whole sign-off with ``--record`` and its project checks. ``signoff run
--release`` then ran for each block on the same result, with its own ``--out``. The trials behind its changes are
in ``r21_trials`` and ``r21_spare_trials``.

r21, the first closure run of release 1.4 (a7eda1f, then 47ed806 for ``ctm8`` after its placement stopped on the
SRAM output reach of 41.0 um), did not finish: the flow machine was replaced while ``ctm`` was in its ECO stage
and ``ctm8`` in its route stage, and its cache folder went with it. The figures quoted from r21 below were read
from its logs before then; nothing else of it remains.

Restarts
--------

r22 was started four times from the floorplan in the same clone, each time after a pull, because the tree stage's estimate of
``ctm``'s tree showed the spare flip-flops' clocking at fault. Each change was to ``flow/lib/clock_tree.tcl``,
which every stage reads, so each start ran the floorplan, placement and tree stages again. Synthesis and the
technology set-up ran once. The floorplan and placement of each start were identical (``ctm`` 81,394 instances,
setup +0.512 ns at ss after placement; ``ctm8`` +0.014 ns).

======== ============ ========================================================================================
Start    Commit       Spare flip-flops beyond a leaf's span (200 um) from every leaf, and why it was stopped
======== ============ ========================================================================================
1        acc8e71      On leaves of their own that joined the middle level's clustering. ``ctm``'s tree read
                      3.320/0.359 ns rising at ss on the estimate (r21, with every spare on the nearest leaf:
                      3.287 ns). The latest branch ran through ``clock_middle_60_net`` (461 um, three spare
                      leaves among its six loads), fed alone by ``clock_root_35_net`` over 1,656 um. Stopped in
                      the global route.
2        41391a1      On leaves of their own at their spares, hung on the nearest middle buffer once that level
                      stood: 500 to 756 um of wire more on some middle nets, 3.406/0.408 ns. Stopped in the global
                      route.
3        30abd98      The same leaves beside the nearest middle buffer, driving their own wire. A trial of the
                      tree stage on start 2's placement (4 threads) read 3.314/0.363 ns, with
                      ``spare_102_sdfrtp_1`` the latest sink: its leaf drives up to 756 um and no balance can make
                      a branch earlier. Stopped in ``ctm``'s tree stage.
4        3e41e32      Beside the nearest buffer two levels above the leaves (``ctm``'s large buffers; ``ctm8``,
                      with one branch level below its root, keeps the middle one). The branch skips a stage and
                      arrives early, and the balance pads it. The same trial read 3.285/0.385 ns rising and
                      3.120/0.392 ns falling, with a spare flip-flop as the earliest sink. This start ran through.
======== ============ ========================================================================================

``ctm8``'s tree is the same in starts 3 and 4; it ran again only because the library's content changed.

The fourth start ran both blocks to their GDS and through sign-off, which passed for both (29 passed). Its
``make check-spares`` failed on both final databases: 22 spare flip-flops of ``ctm`` and 16 of ``ctm8`` were
PLACED, not fixed. They had not moved. Each stood on a spare leaf's long net, and OpenROAD's antenna repair had
put a diode beside its clock pin in the global-route or route stage (``ANTENNA_4179`` beside
``spare_118_sdfrtp_0`` in ``ctm8``'s global route, the first of them) and then set the cells around the diode back to
PLACED after its legalization, fixed ones too. Every later legalization of the flow locks the placed cells, so the
flip-flops stayed where the spare placement put them (their places in the tree, route and ECO databases equal
those of the placement).

A fifth start at f372ada went on from the finishing stage, which now fixes the spare flip-flops again after
checking that each stands beside its cluster's tie cell, and stops otherwise (``refix_spare_flops`` in
``flow/scripts/finish.tcl``). ``scripts/refix_spares_probe.tcl`` ran it on a copy of ``ctm8``'s ECO database: 16
flip-flops fixed again, and with ``spare_13_sdfrtp_0`` moved one site west it stopped with FLW-0010 on that cell.
The start then ran the finishing stage (57 and 64 s), the GDS, the whole sign-off with ``--record`` and every
project check of both blocks. All figures below come from this fifth start; the stages before the finishing
stage are those of the fourth.

Stages
------

Setup at ss and hold at ff from each stage's own timer; the route stage's figures are on its own extraction.

=============================== ================ ================ ================================================
Stage                           ``ctm``          ``ctm8``         Note
=============================== ================ ================ ================================================
placement                       +0.512 / +0.051  +0.014 / +0.051  81,394 and 94,785 instances, spares included
clock tree                      +2.762 / -0.088  +1.986 / -0.074  setup repair only
global route                    +1.287 / -0.183  +1.004 / -0.130  no overflow; 1,471 and 1,437 s
detailed route, extracted       +1.407 / -0.138  +0.793 / -0.075  0 router markers, 0 antenna violations after
                                                                  4 and 3 rounds; 5,661 and 6,150 s
ECO, extracted                  +1.349 / +0.045  +0.678 / +0.044  242 and 253 cells added; 111,717 and 125,485
                                                                  instances, 875,458 and 951,630 um2 with decap
sign-off, extracted             +1.349 / +0.045  +0.678 / +0.044  the same figures on sign-off's parasitics
=============================== ================ ================ ================================================

Clock tree on the estimate and routed
-------------------------------------

Insertion and skew of ``clk`` at ss in ns, from ``scripts/clock_report.tcl``: on the tree stage's placement
estimate, and on the route stage's own extraction (``5_route_slow.spef``) before the ECO stage.

=========== ======================== ======================== =============================================
Block, edge Tree stage, estimate     Route stage, extracted   Latest and earliest sink when routed
=========== ======================== ======================== =============================================
ctm rise    3.285, 0.385             3.651, **0.639**         ``u_config.seed_threshold[7]``, 9 stages with
                                                              three padding cells; ``spare_14_sdfrtp_1``
ctm fall    3.120, 0.392             3.507, **0.619**         the same two
ctm8 rise   3.161, 0.446             3.268, **0.671**         ``spare_112_sdfrtp_1``; ``port_word[18]``
ctm8 fall   2.898, 0.349             2.980, **0.624**         the same two
=========== ======================== ======================== =============================================

The routed skew misses the 0.6 ns of the release's clock target on both blocks and both edges, and in both the
spare flip-flops' own leaves stand at an end of the window. ``ctm``'s spare leaves, beside the large buffers,
are its earliest sinks once routed (3.012 ns rising); ``ctm8``'s, beside its middle buffers, are its latest
(3.268 ns), as ``ctm``'s were on the estimate with that placement in start 3. The ECO stage's balance is left to
pad the early ones and cannot make the late ones earlier.

Clock nets on their layers
--------------------------

``make clock-layers``' script on the route stage's database and extraction:

=============================== =========================== ===========================
Figure                          ``ctm``                     ``ctm8``
=============================== =========================== ===========================
clock nets, wire                1,511 nets, 331.7 mm        1,631 nets, 352.4 mm
of it on met1 and met2          61.4 mm                     66.2 mm
nets over 10 um a pin           **24** (worst               **17** (worst
                                ``clock_root_10_net``,      ``clock_root_48_net``,
                                26.5 um a pin)              28.9 um a pin)
worst clock slew at ss          **0.757 ns** at             **0.714 ns** at
                                ``clock_delay_19/A``        ``clock_middle_25/A``
=============================== =========================== ===========================

Both blocks miss both targets. The nets over 10 um a pin are root nets of two to five pins and 1.2 to 1.9 mm,
with 40 to 133 um on met1 and met2, and leaf and gated-leaf nets of 4 to 16 pins with 55 to 190 um there. r18's
``ctm8`` route had 660 such nets (worst 563 um a pin) and 1.158 ns of slew; the trials t-l1 and t-l2 on r18's tree
reached 78 and 18 nets, and r21's ``ctm`` route 18 nets (worst 38.1 um a pin) and 0.726 ns. Where the remaining
met1 and met2 wire lies on the root nets was not traced in this run. The lift moved 1,429 runs of 48.2 mm on 121
``ctm`` clock nets in its last antenna round and 1,699 runs of 48.9 mm on 124 ``ctm8`` nets, so the antenna
rounds' incremental global routes put clock runs back on met1 and met2 each round.

ECO stage
---------

Figures of the ECO stage's own log, at ss on its extraction for the clock:

=================================== ================================== ==================================
Step                                ``ctm``                            ``ctm8``
=================================== ================================== ==================================
clock slew step before the balance  2 clock nets, 2 buffers (8 nets    1 clock net, 1 buffer (6 nets over
                                    over 0.70 ns, 6 of them data)      0.70 ns, 5 of them data)
routed, before the balance          3.605/0.586 rising,                3.358/0.672 rising,
                                    3.434/0.539 falling                3.072/0.620 falling
after balance round 1               3.472/0.453, 3.251/0.356:          3.317/0.472, 3.030/0.347:
                                    **insertion target 3.40 ns         targets met
                                    missed**
clock slew step after the balance   none                               1 clock net, 1 buffer; then
                                                                       3.319/0.473, 3.034/0.349
repair, on the estimate             +1.349 ns setup, +0.050 ns hold    +0.678 ns setup, +0.050 ns hold
                                    at ff; 242 cells added             at ff; 253 cells added
=================================== ================================== ==================================

The clock slew step was to add nothing once the clock ran on its layers. It added two buffers in ``ctm`` and two in
``ctm8``, on the nets that ``make clock-layers`` lists over 0.70 ns. ``ctm``'s balance removed padding until
the latest unpadded branch (3.469 ns predicted) set the insertion, 0.072 ns over the stage's 3.40 ns target and
0.028 ns inside sign-off's 3.5 ns. Its routed tree read 3.605 ns where r18's ECO stage started from a tree that
ended at 3.374 ns.


Sign-off and project checks
---------------------------

``signoff run --record`` of each block on the fifth start:

.. code-block:: text

   SIGNOFF PASS ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ctm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Clock figures of ``make clock-report`` on sign-off's parasitics, insertion and skew in ns:

============= ============================ ============================
Corner, edge  ``ctm``                      ``ctm8``
============= ============================ ============================
ss rise       3.452, 0.452                 3.319, 0.467
ss fall       3.236, 0.358                 3.033, 0.353
tt rise       1.970, 0.263                 1.890, 0.255
tt fall       1.884, 0.217                 1.767, 0.212
ff rise       1.313, 0.168                 1.250, 0.168
ff fall       1.288, 0.141                 1.197, 0.146
============= ============================ ============================

The worst register clock slew at tt is 141.5 ps (``ctm``, ``spare_102_sdfrtp_1``) and 147.3 ps (``ctm8``,
``spare_14_sdfrtp_1``), both on spare flip-flops at the end of a spare leaf's long wire, within 150 ps.

The project checks of ``make signoff``:

=================== ============================================ ============================================
Check               ``ctm``                                      ``ctm8``
=================== ============================================ ============================================
clock-report        pass, all three corners                      pass, all three corners
clock-layers        **fail**: 24 nets, 0.757 ns                  **fail**: 17 nets, 0.714 ns
sram-paths          pass, +4.293 ns (estimate)                   pass, +3.941 ns (estimate)
scan-shift-sim      pass, 8 of 8 chains flush                    pass, 8 of 8 chains flush
reset-xsim          pass                                         pass
stage-margins       **fail**: 3_cts to 4_grt, 17 endpoints,      **fail**: 1_floorplan to 2_place, 10
                    worst 2.095 ns against 1.8 ns                endpoints, 6.397 against 5.6 ns; 4_grt to
                                                                 5_route, 6 endpoints, 1.499 against 1.3 ns
rc-check            pass, 3.12% worst                            **fail**: 5.81% worst, 8 paths beyond 5%
check-floorplan     pass                                         pass
decap-bands         written                                      written
check-spares        pass, worst register 134.9 um                pass, worst register 135.9 um
spares self-test    both doctored copies fail                    both doctored copies fail
=================== ============================================ ============================================

Release runs and views
----------------------

``signoff run signoff/BLOCK.toml --release -j 5 --out build/release/BLOCK`` in the same clone, on the same
results, after the record had renewed the clone's ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ctm8: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views BLOCK=ctm THREADS=7`` and the same for ``ctm8`` then wrote each block's GDS, LEF, netlists, the SDC
of both modes, and Liberty and SPEF for each corner, one corner a session. No stage ran again. The fast Liberty
gives ``ctm8``'s ``cand_valid`` 1.634 ns of clock-to-output at the smallest load, against 4.500 ns in the slow one.

Decap
-----

``make decap-bands``: decap cells and their capacitance in pF per floorplan band, at the route stage's fill, after
its antenna rounds, before the finishing stage's refill and in the final database.

``ctm``:

========================= ================ ================ ================ ================
Band                      Route fill       Antenna rounds   Before refill    Final
========================= ================ ================ ================ ================
west column               51, 1.9          47, 1.7          47, 1.7          49,903, 2,103.8
C0                        0, 0.0           0, 0.0           0, 0.0           11,305, 493.3
row A gaps and east       211, 9.9         211, 9.9         211, 9.9         5,453, 253.5
CA                        9,842, 360.7     8,505, 310.4     8,422, 307.1     16,633, 653.4
row T east of the tables  6,327, 237.2     4,868, 180.3     4,799, 177.6     20,061, 767.0
row T gaps                1,678, 68.3      1,569, 64.2      1,565, 64.0      2,218, 96.0
CB                        8,388, 322.1     7,671, 294.2     7,578, 290.2     19,725, 815.6
row B gaps and east       0, 0.0           0, 0.0           0, 0.0           36,942, 1,650.7
C3                        0, 0.0           0, 0.0           0, 0.0           12,829, 564.8
total                     26,497, 1,000.0  22,871, 860.6    22,622, 850.4    175,069, 7,398.2
========================= ================ ================ ================ ================

``ctm8``:

========================= ================ ================ ================ ================
Band                      Route fill       Antenna rounds   Before refill    Final
========================= ================ ================ ================ ================
west column               0, 0.0           0, 0.0           0, 0.0           83,813, 3,610.6
C0                        0, 0.0           0, 0.0           0, 0.0           18,151, 797.8
row A gaps and east       0, 0.0           0, 0.0           0, 0.0           7,694, 355.3
CA                        11,526, 425.6    9,912, 364.6     9,679, 355.8     23,033, 906.4
row T east of the tables  3,825, 144.3     3,486, 130.9     3,478, 130.6     24,126, 966.6
row T gaps                1,263, 52.5      1,229, 51.0      1,219, 50.6      2,051, 88.6
CB                        9,564, 377.6     8,559, 338.1     8,218, 324.8     29,299, 1,230.4
row B gaps and east       0, 0.0           0, 0.0           0, 0.0           7,719, 356.6
C3                        0, 0.0           0, 0.0           0, 0.0           17,768, 780.5
total                     26,178, 1,000.0  23,186, 884.6    22,594, 861.8    213,654, 9,092.7
========================= ================ ================ ================ ================

Dynamic drop was not analysed: the sign-off command's ``ir`` check is static, and the project has no vectored
drop analysis. Static drop on sign-off's ``ir`` check: ``ctm`` VDD 2.34%, VSS 1.19%; ``ctm8`` VDD 1.53%, VSS 1.48%.

Figures against the record
--------------------------

The record step compares with ``runs/signoff.csv`` of release 1.3 (r18). Figures that moved beyond 2%, and why:

=========================== ============== ============== ====================================================
Figure                      r18            r22            Cause
=========================== ============== ============== ====================================================
``ctm`` cell area           565,881 um2    586,685 um2    +3.7%: the spare clusters' 13,795 um2; the other
                                                          7,009 um2 (tree, spare leaves, repairs) not split
``ctm8`` cell area          637,862 um2    650,946 um2    +2.1%: the spare clusters' 15,765 um2; the other
                                                          cells sum to 2,681 um2 less, not split
``ctm`` setup at ss         +1.967 ns      +1.349 ns      The worst path is new: ``u_cluster_finder.col_seed[7]``
                                                          to ``lane[3][41]``, ending in four wire repeaters.
                                                          The repairs stop at their stage targets (1.3 ns at
                                                          the global route), so the margin above them is not
                                                          held from run to run
``ctm8`` setup at ss        +1.249 ns      +0.678 ns      The worst path runs from ``u_match_array.yt[2]`` to
                                                          slot 6's ``ay[5]`` across long met2 nets, which the
                                                          global-route estimate reads 11 to 38% low in C (see
                                                          RC table), so the global-route repair left it short
``ctm`` hold at ff          +0.050 ns      +0.045 ns      The ECO stage repairs hold to 0.05 ns on its own
``ctm8`` hold at ff         +0.048 ns      +0.044 ns      extraction; sign-off reads 5 ps less on both
``ctm`` power at tt         107.2 mW       110.7 mW       +3.2%: 210 spare flip-flops on the clock (0.79 mW in
                                                          the spare cells) and the spare leaves; clock power
                                                          24.1 mW. r18's per-cell power is not kept, so the
                                                          rest was not split
``ctm`` wire length         2.796 m        2.868 m        +2.6%: spare tie nets and leaves, and clock runs
                                                          lifted to met3 and met4
=========================== ============== ============== ====================================================

The other recorded figures moved less than 2%. ``runs/signoff.csv`` was renewed from this record.

Stage margins
-------------

The three misses were timed again segment by segment on r22's stage databases, with the parasitics of each stage.

``ctm``, tree stage to global route (1.8 ns): on slot 4's ``y_square_sum[8]`` (func, 7.058 to 4.964 ns) the net
``net13794`` runs 522 um straight across the extrapolator's table macro on the placement estimate. Its global route
goes round the table on 3,762 um of guides over five nets, and the stage's repair buffers the detour, so that
segment grows from 0.539 to 2.031 ns (2.005 ns once routed). Slot 3's ``ay[*]`` nets detour the same way. Why the
router takes these detours was not found. Neither the spares nor the clock layer rule is on these nets.

``ctm8``, floorplan to placement (5.6 ns): the loss on slot 7's ``addr1[7]`` (10.653 to 4.256 ns) lies in the
twelve-buffer chain that placement builds on ``buf_rd_addr[7]``. At 3.76 mm it equals the Manhattan distance
from the register to the pin, so it is not a detour. It runs at 1.84 ns a mm, with ``buf_2`` cells driving 579 and
663 um and two pairs of buffers back to back. The margin was derived from the whole address tree's wire. The RC
table is not the cause (r18's table reads 4.285 ns), and whether the spare clusters beside five of the chain's
buffers weakened it was not found.

``ctm8``, global route to route (1.3 ns): the 4_grt figure is wrong. The shift mode's slacks at the global-route
stage come from a second session that estimates from the saved guides, after the clock layer rule has lifted the
clock runs and trimmed their access guides. That session reads far too little wire on some clock nets
(``clock_root_4_net`` 0.002 pF against 0.216 pF extracted) and logs 1,000 EST-0026 warnings. The launch clock of
slot 5's ``addr0[3]`` was 1.243 ns early. In func mode, timed in the stage's own session, the same endpoint loses
0.685 ns. The same fault adds about 0.42 ns to ``ctm``'s shift misses.

No margin was changed: each figure needs the flow fixed at its cause first, and a change to the margins or the
library reruns every stage.

RC table
--------

``make rc-check`` on each block's route stage: ``ctm`` 3.12% worst, 2.81% at the 95th percentile, none beyond 5%;
``ctm8`` 5.81% worst, 3.05%, 8 of 200 beyond 5%. The table was fitted on r18's paths, so r22 scores it out of
sample. ``ctm8``'s eight paths are one cone, from ``u_match_array.yt[0]`` to slot 4's ``ay[*]``, and the estimate
reads them low (9.963 against 10.577 ns on ``ay[6]``). 94 to 101% of each path's error sits on five or six long met2
nets of 450 to 580 um, in their drivers, wires and receivers. On them the global route has the detailed route's
length and layers, but the table's met2 C (0.103 fF a um) reads 11 to 38% low against the extraction's 0.152 to
0.195 fF a um, two thirds of it coupling. With met2 C at 0.165 fF a um the worst path reads +0.06%. ``ctm`` has the
same shortfall on such nets, but none of its paths crosses more than about 1 mm of them, against 3.06 mm in
``ctm8``'s cone. The r18 paths that the table was fitted on read high on short nets, which pulled met2 C down;
that was not shown again on r18's samples, which are not kept. Listed as ``ctm8_rc_fit``.

Metal-only rehearsal
--------------------

The rehearsal ran in a separate clone (e317efc), on a copy of r22's final ``ctm8`` database
(``make metal-eco BLOCK=ctm8 THREADS=4 ECO_START=<the copy>``), then ``signoff run signoff/ctm8_eco.toml
--record``. The change ``eco/sync-lost`` adds a sticky sync-loss flag to STATUS: one flip-flop and six gates.

A first try on the final database (at f372ada) routed its 15 nets with no marker and no antenna violation, and its
sign-off run failed on four groups, each at a fault of the stage:

=============== ================================================================== ===============================
Group           What sign-off saw                                                  Cause and fix (e317efc)
=============== ================================================================== ===============================
routing,        ``clock_trunk_0_net``, ``clock_trunk_1_net`` and                   The stage's detailed route of a
parasitics      ``clock_trunk_end_1_net`` open at their drivers, two met4           saved database left the three
                Min_Area markers on the first                                       trunk nets open without a marker,
                                                                                    as the ECO stage once did; the
                                                                                    stage checked only its own nets.
                                                                                    It now checks every signal net
                                                                                    and routes the open ones again
electrical      4 pins over 0.75 ns at ss, worst ``spare_38_nand2_0/A`` and         The decode half ``_12974_``, on a
                ``_41254_/Y`` 0.816 ns                                              ``nor2b_1``, took 60 um more wire.
                                                                                    The change now reads both halves
                                                                                    after their placement buffers, and
                                                                                    the stage stops on any slew or
                                                                                    capacitance violation
lvs, drc        219,285 cells differ between the GDS and the database               The GDS was the previous
                                                                                    rehearsal's: the GDS rule followed
                                                                                    the DEF, a target without a recipe
                                                                                    whose old date make kept. It now
                                                                                    follows the database
=============== ================================================================== ===============================

The stage's new slew check was run on that first database with the report step alone and stopped with
``FLW-0010: the changed block has 4 slew and 0 capacitance violations``.

The second try, 2,544 s at 4 threads:

======================================= ==============================================================
Figure                                  Value
======================================= ==============================================================
spares used, all in cluster 38          ``sdfrtp_0`` (the flag), ``nor2_0``, ``nor2_1``, ``nand2_0``,
                                        ``inv_0``, ``inv_1``, ``a21oi_0``
nets routed again                       15 of the change, and the three clock trunk nets that the
                                        router left open
route                                   0 markers, 0 antenna violations, no signal net open
cells                                   344,703, none added, removed, moved, resized or turned
setup at ss, own extraction             +0.678 ns before, +0.689 ns after
hold at ff, own extraction              +0.044 ns before, +0.049 ns after
slew and capacitance violations         0 before, 0 after
======================================= ==============================================================

Its sign-off run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 246 s
   PASS  frozen       5 of 5 items passed, 512 s
   PASS  drc          3 of 3 items passed, 2875 s
   SIGNOFF PASS ctm8_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` group compares with ``start.odb``, the stage's copy of the release database: the base layers (the
same cells in the same places, fill too), the wires, vias and fill on met5 and via4 (the power straps), the pins
and the outline. The 15 figures of ``ctm8_eco`` that ``--record`` wrote were added to ``runs/signoff.csv``.
