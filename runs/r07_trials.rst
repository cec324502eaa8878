r07: trials on the r06 databases before the closure run
=======================================================

Each trial below started from a saved database of r06 or from the closure run's placement and changed one stage.
They decided the scripts that the closure run r08 used. Commits are those that carry the change.

Clock tree on the r06 placement
-------------------------------

The r05 tree read 3.964 ns insertion and 0.676 ns skew at ss on sign-off's extracted parasitics. Read again on the
fitted estimate it gives 3.676 / 0.509 ns, so 0.29 ns of insertion and 0.17 ns of skew are still lost between the
estimate and extraction, and the tree must reach 3.2 / 0.43 ns on the estimate. Each trial built the tree with
``flow/ctm/clock.tcl`` on a copy of r06's ``2_place.odb`` and measured it with ``scripts/clock_report.tcl``,
placement estimate with the fitted table, worse edge:

============================================================= ============= =========== ===============
Tree                                                          Insertion ss  Skew ss     Latest branch
============================================================= ============= =========== ===============
r06 tree                                                      3.676 ns      0.509 ns    7 stages, gated
root at the sinks' mean, gates on the root buffers (197de33)  3.448 ns      0.428 ns    6 stages
as above, trunk of two clkinv_16                              3.051 ns      0.428 ns    6 stages
as above, trunk of four clkinv_16                             3.297 ns      0.428 ns    8 stages
two clkinv_16, leaf pass with clkbuf_1 at 0.22 ns             3.290 ns      0.558 ns    .
two clkinv_16, leaf pass with clkbuf_2 at 0.28 ns (5552de2)   3.052 ns      0.317 ns    7 stages
============================================================= ============= =========== ===============

The latest branch of the first tree, stage by stage at ss: ``clock_trunk_0 0.448, clock_trunk_1 1.131,
clock_root_8 1.885, clock_large_12 2.449, clock_middle_33 3.024, clock_leaf_323 3.447``. The two trunk stages
cost 1.13 ns, of which a clkinv_16 saves about 0.2 ns each, since it is one stage where a clock buffer is two.
With the finer leaf pass, ``clock_trunk_0 0.436, clock_trunk_1 0.815, clock_root_15 1.434``, then a gate, its
driver, a clkbuf_2 and the gated leaf at 3.049 ns. A spine of root buffers along the trunk's last run gave 3.483 ns
and was dropped. Global route was not run on these trials.

Setup repair to the margins still to come
-----------------------------------------

With the stage margins of ``flow/margins.json`` (5.0, 2.4, 2.7 and 1.3 ns), placement would repair to 6.4 ns and
the tree stage to 4.0 ns of setup slack. On the closure netlist, ``repair_timing -setup -setup_margin 6.4`` at
placement reported ``Repairing 2534 out of 2534 (100.00%) violating endpoints`` and printed no second row of its
progress table in five minutes. At the tree, the 4.0 ns margin gave ``Repairing 1161 out of 1161`` and the same
stall. Both runs were stopped. The block now caps the repair margin at 1.3 ns (3c8da28), and placement does no
setup repair, with that shortfall stated in the specification.

ECO stage on the r06 routing
----------------------------

``make eco`` was run on a copy of r06's ``5_route.odb`` at four threads. Before it, the stage renamed the 1,014 nets
that shared an instance's name and extracted again, and then read exactly sign-off's r05 figures, -0.654 ns setup
at ss and -0.012 ns hold at ff, where the route stage had reported -0.373 ns (those nets had lost their parasitics
in SPEF, STA-1652). The repair reached +0.051 ns and +0.050 ns on the estimate with 153 added cells (141 hold
buffers) and 228 resized or moved, and 818 nets were unrouted. The ECO route then needed about 23 minutes to reach
no marker. The antenna check found 40 nets, one of them ``clock_trunk_0_net``, so the incremental route had
rerouted the trunk. Three rounds of diodes brought them to 2 and then stayed on ``u_track_input.busy_count[0]``,
the net that r05 also left, so the stage stopped on its own check. From the third round on the stage now splits
such nets as the route stage does (6b8cdf9).

A second ECO trial with that split, on the same copy, gave both remaining nets a buffer (``antenna split:
u_track_input.busy_count\[0\], 2 far sinks on eco_antenna_split_1``) and routed them, and the router then stopped
on a net it had rerouted: ``Error: _14716_ 1 pin not visited #guides = 4`` and ``[ERROR DRT-0206] checkConnectivity
error``. The stage therefore keeps the route stage's wiring when its repair changes no cell (d7c6f33), and the ECO
route stays a weakness of the flow: on a block that needs hundreds of ECO cells it can reroute the trunk and stop.

Global route with the wide rule on the root nets
------------------------------------------------

The closure run's first global route, with the double-width rule on the 18 root clock nets as well as the trunk,
ran its 100 extra iterations and started over three times, each time after ``[WARNING GRT-0273] Disabled NDR (to
reduce congestion) for net: clock_root_9_net`` and similar lines. The overflow lay in the central logic around the
root's cluster (x 1,000 to 1,400 um, y 600 to 1,000 um, 460 edges after five iterations, at most 2 on an edge).
After 55 minutes it was stopped. Without the rule on the root nets (79d5010) the same placement routed globally
with no overflow.
