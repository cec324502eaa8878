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
