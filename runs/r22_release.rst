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

r22 was started four times in the same clone, each time after a pull, because the tree stage's estimate of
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
worst clock slew at ss          **0.757 ns** at            **0.714 ns** at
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

RC table and metal-only rehearsal
---------------------------------

``scripts/rc_paths.tcl`` and ``scripts/rc_fit.py --check``, the scripts of ``make rc-check``, on each block's
route stage: ``ctm`` 3.12% worst, 2.81% at the 95th percentile, none beyond 5% (pass); ``ctm8`` 5.81% worst, 3.05%,
8 of 200 beyond 5% (fail, listed). The table was fitted on r18's paths, so r22 scores it out of sample.

The metal-only ECO stage ran in a separate clone on a copy of r22's ``ctm8`` route database, since the final
database was not ready before the hand-in. Its first try mapped the change onto cluster 38 but left the seven
touched nets open and stopped in the open-net repair (24dcd46 fixes both causes). The second try, 1,626 s at 3
threads: spares ``spare_38_sdfrtp_0``, ``nor2_0``, ``nor2_1``, ``nand2_0``, ``inv_0``, ``inv_1``, ``a21oi_0``; 15 nets
routed again, no marker, no antenna violation, none open; 125,594 cells, none added, removed, moved, resized or
turned. On its own extraction, setup at ss +0.793 to +0.623 ns and hold at ff -0.075 to -0.095 ns (the route
database has no hold repair yet). Its sign-off run was not made.

At hand-in ``ctm8`` had finished its ECO stage, finishing stage and GDS; ``ctm`` was in its ECO stage's last route.
Sign-off, the project checks and the release runs of r22 were not run.
