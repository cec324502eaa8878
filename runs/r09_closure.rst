r09: closure run from r08's clone, resumed at the global-route stage
=====================================================================

``make signoff THREADS=8`` ran again in the clone of r08, whose ``build/`` had been linked to an empty cache folder
at r08's start. Make's stamps hash every stage's inputs, so synthesis, the floorplan, placement and the tree stage
were kept from r08 (their inputs had not changed), and the run started at the global-route stage, whose script had
changed.

Changes since r08
-----------------

* The antenna split of the route and ECO stages locks every placed cell except its new buffers while it legalizes
  them (dcdcf30). r08's split let routed cells move, and the router then stopped on DRT-0206.
* The global-route stage balances the clock tree again on the global-route estimate (``flow/ctm/clock_balance.tcl``,
  402c862, placed in the stage by the commits below): it removes the tree stage's padding buffers and pads again
  from the top level down, each pass on the wires as routed after the last.

Clock balance trial on r08's global route
-----------------------------------------

The balance was first run on a copy of r08's ``4_grt.odb`` in a scratch session (4 threads), with the derates at 1.0,
the arrival of each sink's rising clock at ss taken from the global-route estimate:

=============================================== ============ ============ ===========
Step                                            Latest       Earliest     Skew
=============================================== ============ ============ ===========
as built by the tree stage                      3.511        2.887        0.625
without the tree stage's 296 padding buffers    3.430        2.406        1.024
after the root, large, middle and gate passes   3.402        2.596        0.806
after the clkbuf_8 leaf pass (37 padded)        3.402        2.797        0.605
after the first clkbuf_2 pass (375 padded)      3.402        3.025        0.377
after the second clkbuf_2 pass (396 padded)     3.409        3.123        0.286
=============================================== ============ ============ ===========

The tree stage's padding had made the latest branch: without it the latest sink is 81 ps earlier. Each pass re-
routes the changed clock nets incrementally before the next estimate. It took about six minutes.

Three false starts
------------------

* The first start ran the balance right after the first global route. Its overflow check reads the router's
  congestion table, which ``global_route -end_incremental`` prints only with ``-verbose``, so the trial of the
  hook on r08's database stopped at once (``FLW-0010 global_route printed no congestion table``). The run was
  stopped and restarted with ``-verbose``.
* The second start balanced the clock after the first global route (skew 0.858 ns before the passes, 0.321 ns after,
  latest sink 3.435 ns) and then stopped in ``repair_design``::

      [ERROR EST-0104] inconsistent parasitics state

  Repair after an incremental global route stops so, which is why the stage already routes from scratch after its
  antenna repair. The balance was therefore moved after the antenna repair, before that route from scratch.
* The third start balanced after the antenna repair. There the estimate read the tree 0.13 ns later than as built
  (3.638 ns), and 4.685 ns once the padding was removed, against 3.430 ns after a route from scratch; the passes
  then added 1,665 buffers and left 0.814 ns of skew. The route from scratch that followed did not help:
  ``repair_timing`` stopped on EST-0104 again. The odb edits of the balance, not only the incremental routes, leave
  the resizer's parasitics inconsistent for the rest of the session.

The balance therefore runs in a session of its own (``ROUTE_STEP=balance``, e3026d8): a global route from scratch,
the balance, and a database that the global-route step opens in place of the tree stage's. This costs one more
global route, about 22 minutes.

Because the balance's effect on the route and ECO stages was unknown, a second clone (``build/`` a copy of the same
cache up to the tree stage) ran the same commit at the same time with ``BLOCK_CLOCK_BALANCE=none``, which is the
r08 flow with the antenna split fixed: run r10.

Result: the balance did not hold
--------------------------------

The balance session took 1,253 s and ended at 3.435 ns latest and 0.321 ns skew (864 buffers added, 296 removed);
``scripts/clock_report.tcl`` on its saved database with the global-route estimate reads 3.401 / 0.315 ns. The
global-route step then took 2,266 s and ended at +1.145 ns setup (ss) and +0.154 ns hold (ff), with no overflow,
90,449 instances and 635,932 um2 of standard cells. On its ``4_grt.odb`` with the global-route estimate:

=========== ========================== =====================
Corner      clk insertion / skew       ring_clk
=========== ========================== =====================
slow        3.720 / 0.758 ns           1.775 / 0.130 ns
typical     2.046 / 0.411 ns           0.936 / 0.070 ns
fast        1.340 / 0.256 ns           0.596 / 0.049 ns
=========== ========================== =====================

The latest branch at ss reads ``clock_trunk_0 0.444, clock_trunk_1 0.847, clock_root_5 1.435, clock_large_10 2.205,
clock_middle_28 3.100, clock_gdelay_726 3.459, clock_leaf_267 3.717``: a branch that the balance had padded as early
is now the latest, with 0.90 ns on its large stage. The global-route step routes every net from scratch twice more,
with its repair buffers and diodes in place, and the clock nets took other paths than in the balance session; a
branch's delay moved by up to 0.4 ns between the two routes. Balancing on one global route is therefore no better
than balancing on the placement estimate while later routes may move the clock wires. This is the fourth attempt
on the tree; it is left in the flow but off (``BLOCK_CLOCK_BALANCE ?= none``).

r09 was stopped in its route stage. The closure run is r10, which ran at the same time in a second clone.
