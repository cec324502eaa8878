r08: closure run from a fresh clone, stopped in the route stage
===============================================================

``make signoff THREADS=8`` ran in a fresh clone with ``build/`` linked to an empty cache folder. It started at
commit 3c8da28 and was restarted once from the tree stage at 79d5010, after its first global route had looped for
55 minutes on the wide rule of the root clock nets (record r07). The ECO stage's later commits (6b8cdf9, d7c6f33)
were pulled before the run reached it. The run stopped in the route stage, so no GDS was written and the whole
sign-off run, the ECO stage and the project's checks on the routed block did not run.

.. image:: r08_grt.png
   :width: 600

Flow
----

Synthesis gave 35,555 cells at ``NSLOT`` 6 with the engines' cut copies and the new register names. The fixed
outline gives 46.14% starting utilization against the 46% target, and the floorplan check passes. The chains hold
1,317 or 1,318 flip-flops (chains 0 to 6) and 124 (chain 7).

=============================== ============ ========= ======== ============ ==============================
Stage                           Setup ss     TNS       Hold ff  Time         Note
=============================== ============ ========= ======== ============ ==============================
placement                       +0.738       0         +0.052   399 s        fanout trees, SRAM output buffers
clock tree                      +1.134       0         +0.052   244 s        repair to the 1.3 ns cap
global route, before repair     -1.216       -4.845    +0.009   .            no overflow
global route, with diodes       -0.251       -1.758    -0.012   .            709 diodes, 21 jumpers
global route, final             +1.094       0         +0.165   3,599 s      69 hold buffers
=============================== ============ ========= ======== ============ ==============================

Slack is the stage's own timer on its estimate, worst over the two modes. The placed setup slack rose from +0.246 ns
(r03) to +0.738 ns, most of it from the engines' copies of the cut. ``signoff run --early`` on the placed database
passed lock, placement, sdc, constrained and exceptions.

The route stage inserted 26,598 decap cells and routed with no marker left after its first pass and two antenna
rounds (267, then 9, then 3 nets). In the third round it split the three remaining nets with a buffer beside their
drivers, ran ``detailed_placement`` and routed again, and the router stopped::

    [ERROR DRT-0206] checkConnectivity error.
    Error: route.tcl, 258 DRT-0206

on ``net12604``, a net that the split did not name. The split legalizes the new buffers with every other cell free
to move, and a routed cell that moves keeps its old wires, which the router cannot join. The same stop ended the
second ECO trial of r07. A route stage that locks every other cell around that legalization was started as a trial
at the end of the session and had not finished when these records were written.

Clock tree
----------

On the tree stage's placement estimate the balancing pass ended at 3.189 ns for the latest sink. On the global-route
estimate of ``4_grt.odb`` (``estimate_parasitics -global_routing`` with the fitted table, then
``scripts/clock_report.tcl``):

=========== ========================== ===================== ============================================
Corner      clk insertion / skew       ring_clk              latest branch
=========== ========================== ===================== ============================================
slow        3.486 / 0.627 ns           1.770 / 0.130 ns      8 stages, two of them balancing buffers
typical     1.910 / 0.320 ns           0.933 / 0.070 ns
fast        1.260 / 0.214 ns           0.595 / 0.049 ns
=========== ========================== ===================== ============================================

The latest branch at ss reads ``clock_trunk_0 0.444, clock_trunk_1 0.839, clock_root_5 1.543, clock_large_2 2.251,
clock_delay_7 2.558, clock_middle_8 2.951, clock_delay_125 3.278, clock_leaf_86 3.486``. The root and large stages
cost 0.70 ns each on routed-length wires, against 0.62 and 0.44 ns on the placement estimate of the r07 trial, so
the skew of 0.32 ns at the tree grew to 0.63 ns. The tree is over its skew limit already on the global-route
estimate, and the insertion is 14 ps under its limit before extraction adds to it.

Stage margins
-------------

``scripts/stage_margins.py`` on this run's endpoint reports, from floorplan to global route, against the margins
measured on r06:

==================== ========= ========= ======== =======
Stage pair           Worst     p99       Margin   Result
==================== ========= ========= ======== =======
floorplan to place   4.318     1.956     5.0      pass
place to tree        2.303     1.472     2.4      pass
tree to global route 2.012     1.426     2.7      pass
==================== ========= ========= ======== =======

The margin of the detailed route (1.3 ns) was not measured, because the route stage stopped. The RC table was not
scored on this run for the same reason.

Not run
-------

The ECO stage, finishing, the GDS, ``signoff run`` with ``--record`` and ``--release``, the views, and the project's
scan-shift, reset, clock, RC and stage-margin checks on the routed block.
