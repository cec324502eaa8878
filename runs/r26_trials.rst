r26: trials of ``ctm``'s clock tree
===================================

r26 runs ``ctm`` again from the tree stage on r25's floorplan and placement, with new tree settings in
``flow/ctm/clock.tcl``, to mend the two clock misses of r25's ``ctm`` (rising insertion 3.653 ns at ss against
3.5 ns, clock slew 150.98 ps at tt against 150 ps; ``runs/r25_release.rst``). ``flow/ctm/clock.tcl`` is read from
the tree stage on and by ``ctm`` alone, so r25's ``ctm8`` results stand, and ``ctm``'s floorplan and placement
stamps do not change.

Each trial is a clone of 49e8afa with ``build/`` a link to a cache folder of its own, which held copies of r25's
``ctm`` synthesis, floorplan and placement results with their stamps, and with ``flow/ctm/clock.tcl`` changed;
``make BLOCK=ctm THREADS=7`` then ran the tree stage first and went on from there (``grt``, then ``route``), two
trials side by side. The settings of trial t2 were committed as 3c32a96 once t1 and t2 had been routed. t5 ran in
t4's clone and folder, from the tree stage again, after t4 was stopped. No trial reached an ECO stage's end, a
GDS or sign-off.

In trials t3 and t4 make was started once with a probe's environment, whose technology set-up path named r25's
folder: it ran synthesis again and began the floorplan stage, and was stopped before the stage wrote a database.
The synthesis output and the stamps of synthesis and floorplan were copied back from t2's folder, the floorplan
databases compared equal to t2's, and make then went on from the global route.

The trials
----------

Each trial keeps the levels, cells and balance of ``ctm8``'s tree (no large level, root buffers of up to 8
children within 1,200 um, gates that drive a single leaf themselves, ``clkbuf_2`` balance steps on both edges,
``clkbuf_4`` below 25 fF) and differs in the trunk's end and the root buffers' spread:

===== ======================== ================= =============== ===============================================
Trial Last trunk inverters     Root buffers      Last trunk      Routed
                               within, x by y    inverters moved
===== ======================== ================= =============== ===============================================
t1    2                        100 by 20 um      no              to the route stage
t2    3                        100 by 20 um      no              to the route stage, then ECO stage (stopped)
t3    3                        300 by 20 um      no              to the route stage
t4    2                        300 by 20 um      no              stopped at the tree stage
t5    3                        300 by 20 um      300 um nearer   route stage stopped by the router
                                                 the root
===== ======================== ================= =============== ===============================================

Clock of ``clk`` at ss, insertion and skew in ns (``scripts/clock_report.tcl``, derates at 1.0), on the tree
stage's placement estimate and on the route stage's own extraction (``5_route_slow.spef``); worst clock slew at ss
on a tree buffer's or gate's clock input, in ns, on the same parasitics; r25 for comparison:

===== ================== ================== ================== ================== ========== ==========
Tree  Estimate, rise     Estimate, fall     Routed, rise       Routed, fall       Slew, est. Slew, rt.
===== ================== ================== ================== ================== ========== ==========
r25   3.512 / 0.418      3.377 / 0.488      see r25's record
t1    3.305 / 0.532      2.975 / 0.401      3.490 / **0.886**  3.206 / **0.779**  .          .
t2    3.322 / 0.506      2.989 / 0.409      3.429 / **0.752**  3.154 / **0.663**  0.623      **0.811**
t3    3.404 / 0.520      3.162 / 0.393      **3.684 / 0.854**  **3.537 / 0.809**  0.667      **1.324**
t4    .                  .                  not routed                            **0.747**  .
t5    3.360 / 0.510      3.116 / 0.408      not routed                            0.596      .
===== ================== ================== ================== ================== ========== ==========

The estimate's tree balance (``clock balance`` lines of the tree stage's log) read its latest sink at 3.351 (t1),
3.373 (t2), 3.450 (t3), 3.403 (t4) and 3.462 ns (t5) rising, against 3.646 ns on r25's tree. The latest branch on
every estimate is a gated one, through a root buffer at the root and a gate of the arbiter about 1,040 um east of
it (t2: first trunk inverter 0.51 ns, last trunk inverter 0.44 ns, root buffer 0.69 ns, gate 0.56 ns, gate
driver 0.62 ns, gated leaf 0.50 ns). The worst register clock slew at tt on the estimate is 0.214 ns at
``spare_103_sdfrtp_1`` in every trial, against 0.239 ns on r25's tree, which read 150.98 ps on sign-off's
extraction; the spare leaves stand beside middle buffers, 303 to 769 um from their spares (r25: beside large
buffers, 391 to 860 um).

Stages of t1, t2 and t3, setup at ss and hold at ff in ns from each stage's own timer, the route stage on its own
extraction:

========================= ================ ================ ================ ==========================================
Stage                     t1               t2               t3               Note
========================= ================ ================ ================ ==========================================
clock tree                +2.919 / -0.097  +2.782 / -0.044  +2.773 / -0.078  342, 357 and 312 s
global route              +0.426 / -0.198  +1.699 / -0.170  +1.360 / -0.213  no overflow; 1,781, 1,922 and 1,347 s
detailed route, extracted +1.552 / -0.167  +1.694 / -0.189  +1.583 / -0.211  0 router markers, 0 antenna violations;
                                                                             5,407, 4,414 and 3,464 s; cell area
                                                                             894,218, 891,890 and 894,836 um2
========================= ================ ================ ================ ==========================================

t5's global route held +1.898 / -0.115 ns (1,067 s); its route stage stopped in the detailed route after the
third antenna round with DRT-0206 (``checkConnectivity``: ``net14492``, one pin not visited), and wrote no
database. The stop was not traced.

t2's stage margins (``make stage-margins``): floorplan to placement 3.701 ns (margin 5.0), placement to tree
1.618 ns (1.8), tree to global route **2.266 ns** (1.8; 46 endpoint and mode pairs over, slots 4 and 5's SRAM
``addr1``, ``track_momentum[3]`` and the table's ``addr1[0]``; r25: 4.490 ns), global route to route 0.596 ns
(1.3). The clock layer check on t2's route stage (``scripts/clock_layers.tcl``) reads 23 clock nets over 10 um of
met1 and met2 a pin and a worst clock slew of 0.811 ns at ``clock_middle_12/A``.

Root nets on the routed tree
----------------------------

The tree's slew misses on t2's routing are root nets that run from the root to a single far load: 0.811 ns at
``clock_middle_12/A`` (``clock_root_10`` at 1185, 892 um to a middle buffer at 141, 1015 um), 0.791 ns at
``clock_delay_39/A`` on ``clock_root_15_net``, 0.709 ns at the output queue's gate ``g_entry[0]`` (``clock_root_48``
at 1213, 876 um to 2552, 922 um), 0.698 and 0.688 ns on ``clock_root_13_net`` and ``clock_root_28_net``. The
sign-off limit is the SDC's 0.75 ns; the ECO stage's clock slew step buffers every clock net over 0.70 ns. The
root buffers all stand within 100 um of the root, so a load 1.0 to 1.3 mm away is driven over the whole distance
by one buffer, whatever the root span. The placement estimate reads these nets at 0.56 to 0.62 ns.

t3 and t5 let the root buffers move up to 300 um towards their loads. On the estimate that takes every root net
below 0.56 ns, but lengthens the last trunk inverters' nets: 0.667 ns at the root buffers' inputs with three of
them (t3) and 0.747 ns with two (t4, which was therefore not routed). t5 moves the last trunk inverters 300 um
along the trunk towards the root, so that the first trunk inverter drives more of the trunk and the last ones
less: 0.596 ns at the root inputs on the estimate.

Routed, t3 bears this out for the root nets (no tree input outside the trunk nets over 0.631 ns) and refutes it
for the trunk: the three last trunk inverters' nets carry 0.765, 0.556 and 0.733 pF on the slow extraction
against t2's 0.354, 0.328 and 0.281 pF, the root buffers' inputs read up to 1.324 ns of slew, over the SDC's
0.75 ns, and the latest branch 3.684 ns. Spreading the root buffers trades each far root net for trunk wire
that every root buffer behind that inverter shares, so it is given up; t2's settings stay committed.

ECO stage of t2
---------------

t2's ECO stage (``make BLOCK=ctm THREADS=7 gds``) was stopped in its balance round, after its clock slew step:

.. code-block:: text

   clock slew: 38 pins over 0.700 ns on 7 nets, 3 clock nets repaired with 3 buffers, 4 nets of the other kind
     left, 8 decap cells removed, furthest from its spot 20.0 um (limit 50.0 um)
     6 nets routed again: clock_root_10_net clock_root_15_net clock_root_48_net clock_eslew_net_117254 ...
     route: 0 DRC markers, 0 antenna violations, 1 nets open after the first route
     clock slew round took 1336 s
   routed, before balance: ss rise insertion 3.736 ns skew 1.062 ns, fall insertion 3.577 ns skew 1.089 ns
     predicted after removal: rise 2.674 to 3.736 ns, fall 2.488 to 3.577 ns

The clock slew step took the latest branch from 3.429 to 3.736 ns, with no padding on it for the balance to
remove, so the stage could not have met the 3.5 ns limit; it was stopped. Traced on the step's database and
extraction against the route stage's (probe of every sink's chain, arrivals at ss, derates at 1.0):

- The step's first detailed route left the trunk nets with less wire than the route stage had given them:
  ``clock_trunk_0_net`` 742.5 um against 1,018 um, open at its driver, ``clock_trunk_end_1_net`` 1,622 um against
  1,927 um and ``clock_trunk_end_2_net`` 1,484 um against 1,607 um. Its antenna round (diodes on two nets, then a
  detailed route again) then routed ``clock_trunk_end_2_net`` to 3,820 um (met3 1,885.1 um and met4 1,570.9 um,
  against 1,011.5 and 472.6 um), 0.489 pF against 0.281 pF on the slow extraction; the open-net repair after it
  restored ``clock_trunk_0_net`` (1,018 um) and left the others. No edit touched a trunk net. The wire delay from
  that inverter to each of its root buffers grew from 0.097 to 0.364 ns, so every branch below a third of the
  root buffers arrives 0.27 ns later (``clock_root_42`` from 3.196 to 3.649 ns, ``clock_root_45`` from 3.182 to
  3.639 ns). The lengths between the routes come from a probe: the step run alone on a copy of t2's route
  database, with the trunk nets' routed lengths printed after each route (not committed); it gave the same
  3,819.6 um as the stage.
- The slew buffer on ``clock_root_48_net`` stands 675 um along the net and drives the gate's remaining 664 um:
  the root buffer, the new buffer and the gate now take 1.69 ns where the root buffer and the gate took 1.35 ns.
  The buffer on ``clock_root_10_net`` made its branch 0.09 ns earlier, the one on ``clock_root_15_net`` 0.31 ns
  later.

The check after the step's route confirms that the trunk nets keep their rule and width, but not their length.

What the trials leave
---------------------

- t2 (3c32a96) is the best tree routed: 3.429 ns and 0.752 ns rising at ss on the route stage's extraction,
  against r25's tree, which the same ECO stage took to 3.653 ns at sign-off. Its skew is for the ECO stage's
  balance, which on t2's routing planned to pad the earliest branches up to 3.059 ns.
- Two things keep it from the 3.5 ns limit, both in the ECO stage's clock slew step: its detailed route and
  antenna round reroute a last trunk inverter's net with a detour, and its buffer on a long root net to a single far
  load adds a stage to what is often the latest branch. The root nets over 0.70 ns (0.811 ns the worst, five
  nets over 0.68 ns) are those to single loads 1.0 to 1.3 mm from the root.
- Next, on t2's route database: keep the trunk nets' wiring through the ECO stage's clock steps (check each
  trunk net's length and capacitance against the route stage's after every route, and keep the detailed route
  from cutting them), and repair
  the far root nets without an extra stage on the latest branch, then the ECO stage, sign-off and the release
  run. A change in ``flow/lib`` reruns every stage of both blocks, one in ``flow/scripts/eco.tcl`` both blocks'
  ECO stages, since each stage's stamp hashes them.

Picture: ``runs/r26_ctm_t2_route.png``, t2's route database, placement density by ``flow/scripts/image.tcl``.
