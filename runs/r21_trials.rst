r21 trials: clock layers, decap refill and the RC estimate
==========================================================

These trials read release 1.3's databases (run r18) and judged release 1.4's changes before its closure run r21.
Each ran one stage or one script in a build folder of its own, with the stage scripts of the commit named.
The spare cells have their own record (``r21_spare_trials``).

Clock nets on met3 and met4
---------------------------

A global route of r18's ``ctm8`` tree database (``3_cts.odb``, the route stage's layer range and adjustments, no
repair) was read net by net: each clock net's guides on met1 and met2 against its pins. A net whose guides on met1
and met2 are equal in length has only via stacks there. 905 of the 926 leaves and gated leaves carried runs on
met1 and met2 (297 mm of guides over 10,709 pins), and so did 56 of the 66 root nets (21 mm), whether or not they
reach a clock gate (12 of 12 that do, 44 of 54 that do not). The trunk, middle, gate-driver and gate-output nets had
via stacks only, but for 12 of 164.

Three global routes tell the router's rule:

* With the clock range set to met2-met4, ``clock_root_1_net`` took 1,304 um of met1, so the root nets are not held
  to the clock range where met3 and met4 are taken, while the trunk and middle nets kept to stacks on met1.
* With met1-met2 or met2-met3 as the clock range, the router stopped on the SRAM clock pins (GRT-0029), which lie
  on met4: the nets to them count as clock nets of the range.
* Routed alone (``set_nets_to_route``) with met3-met4 as the only layers, the 1,517 clock nets routed with no
  overflow (4.3% of met3 and 4.1% of met4). With met1 to met4 open to them, ``clock_root_10_net`` and
  ``clock_root_31_net`` still took 662 and 511 um of met1 and met2.

The router gives the clock layer range to clock nets that reach no register clock pin (the timer counts a clock
gate's ``CLK`` as none), so every leaf is routed as a signal, and it gives way to met1 and met2 where met3 and met4
are full. On r18's route stage extraction 660 clock nets read more than 10 um of met1 and met2 wire a pin (worst
``clock_root_58_net``, 563 um a pin) and the worst clock slew at ss was 1.158 ns (``clock_middle_21/A``).

Trials on r18's ``ctm8`` global-route database (``4_grt.odb``), route stage's detailed step only, 6 threads:

======= ================================================ ========= ========== ========== ============== ==============
Trial   Change                                           Markers   Clock met1 Nets over  Worst clock    Skew at ss
                                                                   and met2   10 um/pin  slew at ss     rise / fall
======= ================================================ ========= ========== ========== ============== ==============
r18     as routed                                        0         175.4 mm   660        1.158 ns       0.761 / 0.815
t-l1    runs lifted to met3 and met4                     0         93.3 mm    78         0.846 ns       0.662 / 0.642
t-l2    t-l1, with the access guides trimmed to the pins 0         65.0 mm    18         0.710 ns       0.652 / 0.631
======= ================================================ ========= ========== ========== ============== ==============

t-l1 moved 12,684 runs (246 mm) on 984 clock nets before the first detailed route, and 558 and 28 runs again after
the antenna rounds. The router converged as before (27,000 markers after the first pass, none after the antenna
rounds). What stayed on met1 and met2 was of two kinds. Leaves joined neighbouring registers through the
whole-gcell access guides (``clock_leaf_178_net``, 14.7 um a pin), and ``clock_root_10_net`` ran 374 um of met1 in
pieces along the row below the table macros, where met3 was full (0.846 ns at ``clock_middle_18/A``).

t-l2 trimmed each clock net's guides below met3 to its pins' boxes widened by 2 um and removed them from gcells
without a pin (65,344 guides). The clock nets then reached their pins straight from met3, the first detailed route
left 438 antenna violations against t-l1's 376, and the stage needed three antenna rounds, 47 minutes from decap to
the saved database against t-l1's 32. Setup at ss on the stage's extraction read +1.408 ns (t-l1 +1.366 ns, r18
+1.298 ns). Of the 18 nets still over 10 um a pin, five of the ten worst are root nets
(``clock_root_10_net``, 38.7 um a pin, again along the row below the table macros), and some leaves left their met3 and met4 guides for met1 and met2 where
met3 was crowded (``clock_leaf_352_net``, 235 um of met1 and met2 wire against 38 um of met1 and met2 guides). The
worst clock slew, 0.710 ns at ``clock_middle_21/A``, is on such a root net. Both trials kept r18's tree, whose root
buffers stand in one cluster; the closure run has them spread along CA.

Root buffers along CA (t-c1)
----------------------------

The tree stage ran on r18's ``ctm8`` placement with the root buffers placed towards their loads, up to 100 um
from the root in x and 20 um in y (``root_spread``). The 66 root buffers then stood over 249 by 41 um where r18's
stood over 92 by 49 um. On the estimate at ss the tree read 3.064/0.428 ns rising and 2.834/0.358 ns falling,
against r18's tree stage at 3.094/0.407 and 2.884/0.381 ns. A global route of each tree database with the lift
applied was read over the 290 by 70 um around the root (met3 capacity about 9 wires a gcell, met4 about 6):

=============== ==================== ================= ==================== =================
Tree            met3 wires a gcell   gcells over 9     met4 wires a gcell   gcells over 6
=============== ==================== ================= ==================== =================
r18, as routed  7.14                 25                1.15                 12
r18, lifted     7.92                 96                1.93                 40
t-c1, lifted    6.78                 58                1.67                 13
=============== ==================== ================= ==================== =================

Neither global route overflows. ``ctm``'s root (1217.5, 873.4 um) lies outside the channels, with 0.4 met3 wires a
gcell around it in r18's route and the same lifted, so ``ctm`` keeps its cluster.

Decap refill (t-d1)
-------------------

The finishing stage ran on r18's ``ctm8`` ECO database with the refill (``filler_placement`` given the decap
cells ahead of the fill cells). A first version with the decap cells alone stopped on a one-site gap (DPL-0002).
The route stage inserts decap to its target of 1 nF where the static drop is worst, so r18 held decap only in
the central bands. By floorplan band, before and after the refill:

=========================== ================= ===================
Band                        Before the refill After the refill
=========================== ================= ===================
west column                 0                 83,956, 3,618 pF
C0                          0                 18,325, 805 pF
row A gaps and east         0                 7,705, 356 pF
CA                          9,728, 361 pF     23,107, 913 pF
row T east of the tables    3,413, 132 pF     24,143, 973 pF
row T gaps                  1,193, 51 pF      2,063, 91 pF
CB                          8,515, 334 pF     29,494, 1,240 pF
row B gaps and east         0                 7,745, 357 pF
C3                          0                 17,960, 789 pF
total                       22,849, 878 pF    214,498, 9,142 pF
=========================== ================= ===================

The decap cells' leakage in the kit's Liberty is 3.2 pW a cell, about 0.7 uW for the refill. The check of the
antenna rules on the final wiring found no violation, and the database kept 0 router markers.

RC table on ctm8's port paths (t-rc6)
-------------------------------------

r18's seven ``ctm8`` paths beyond 5% run from ``cand_ready`` through two fanout buffers, ``clone17854``,
``rebuffer19154`` and ``place12890`` to a pair of weak complex gates in front of each
``u_ctm.u_output_queue.cand_data`` register. They were timed again on r18's route database, once on the route
stage's slow extraction and once on the global-route estimate with the present table, with four-digit reports.
On the worst one (``cand_data[47]``) the path reads 2.489 ns estimated against 2.280 ns extracted (+9.16%; the JSON
report rounds arrivals past 10 ns to 10 ps, which gives the 9.20% of the check). Of the 0.209 ns, 0.162 ns sits in
the two weak gates, 0.092 ns in ``_55855_`` (``a221oi_1``) and 0.070 ns in ``_55856_`` (``a22oi_1``).

The input edge is not the cause. ``clone17854`` reads 0.518 ns against 0.508 ns, and the ``a221oi_1`` sees a
faster edge on the estimate (90 ps against 97 ps), because ``place12890``'s net reads 78 fF against 88 fF. The
gates' own output nets carry the error. Each joins two neighbouring cells, 1 to 2 um apart, and each reads more
than twice its extracted load. The pins of ``_26250_`` fall in two adjacent gcells of 6.9 um. The global-route
estimate wires each pin to its gcell's centre and joins the centres, which gives 18.6 um of met1. The detailed
route has 1.1 um of met1 on that net. The per-layer C is not at fault, since the extracted net has 0.19 fF per um
of met1 against the table's 0.144. Layer assignment is not at fault either, because guides and wires share met1.
The extra load raises the ``a221oi_1``'s output slew from 369 to 474 ps, which then slows the ``a22oi_1``.

The same offset is seen in both blocks. Over the nets of the 200 paths, the global route holds about 9 um more wire
than the detailed route on every net, mostly met1. Extracted against estimated wire C is 0.38 (``ctm``) and 0.42
(``ctm8``) on nets under 5 um, and 1.18 and 1.21 on nets over 500 um. A per-layer table scales C per um, so it
cannot remove a constant per net. ``ctm``'s long met1 paths need more C per um, and ``ctm8``'s port paths need
less wire on their short nets. No cause was found for one table per block.

Trial t-rc6 timed every signal net whose pins lie within one gcell each way (19,170 nets in ``ctm8``) again from
its pin positions with the signal wire RC (``est::estimate_parasitic_net`` with the placement source), after the
global-route estimate. ``make rc-check RC_LOCAL_GCELLS=1`` runs the same check. With the present table:

======= ==================== ======== ====== ====== ===========
Block   Estimate             Worst    95th   Mean   Beyond 5%
======= ==================== ======== ====== ====== ===========
ctm8    global route         9.20%    4.32%  +0.85% 7
ctm8    local nets from pins 4.45%    3.16%  -0.27% 0
ctm8    within two gcells    5.50%    4.64%  -1.07% 3
ctm     global route         4.44%    3.36%  +0.13% 0
ctm     local nets from pins 8.31%    5.01%  -1.50% 12
======= ==================== ======== ====== ====== ===========

Once the local nets are right, ``ctm`` reads short: its worst path (``u_output_queue.cand_data[46]``) reads
2.338 ns against 2.550 ns. The gcell offset had been making up for the coupling that long nets gain on
extraction. The table's C must therefore be fitted again on the corrected estimate, using both blocks' samples
together (``scripts/rc_fit.py`` now takes one JSON a run). The flow's own estimate must also change to match, so
the global-route stage and the check time the same wires. Both figures above are in-sample on r18.

Nets of ``cand_data[47]`` and its neighbours on r18 (slow corner, wire C in fF, R in ohm, lengths in um as met1/
met2/met3/met4):

============ ===== ============== ======= ============= ====================== ======================
Net          Loads Wire C est/ext Pin C   R est/ext     Global route           Detailed route
============ ===== ============== ======= ============= ====================== ======================
cand_ready   1     8.56 / 4.40    6.55    74 / 43       18.9/6.9/22.2/0        11.5/0.5/22.6/0
fanout_net_1 1     25.01 / 21.04  6.55    370 / 339     64.2/131.1/0/0         56.1/130.9/0/0
fanout_net_0 4     46.83 / 45.07  8.76    611 / 556     99.9/179.4/48.3/0      82.0/179.6/46.0/0
net17808     7     28.62 / 24.87  34.54   286 / 210     35.7/27.6/89.7/0       5.1/32.1/86.7/0
net19108     2     5.07 / 4.89    15.59   130 / 89      23.6/13.8/0/0          16.4/11.6/0/0
net12890     13    39.76 / 49.69  38.51   803 / 728     166.5/131.1/0/0        124.4/148.8/0/0
_26250_      1     2.68 / 0.22    2.19    67 / 21       18.6/0/0/0             1.1/0/0/0
_26011_      1     3.32 / 1.06    1.56    85 / 38       17.2/6.9/0/0           0.7/5.4/0/0
============ ===== ============== ======= ============= ====================== ======================

The seven paths, and their two weak gates (delay in ns and load in fF, estimated against extracted):

=============== ======== ======== ============================== ============================== ==========
Endpoint        Estimate Extract  First gate                     Second gate                    Local nets
=============== ======== ======== ============================== ============================== ==========
cand_data[47]   2.489    2.280    a221oi_1 0.516/0.425, 5.2/2.7  a22oi_1 0.310/0.240, 4.9/2.6   2.325
cand_data[85]   2.473    2.320    a221oi_1 0.520/0.457, 5.3/3.5  a22oi_1 0.288/0.245, 3.4/2.3   2.356
cand_data[55]   2.459    2.317    a221oi_1 0.495/0.451, 4.6/3.4  a22oi_1 0.300/0.249, 4.7/2.6   2.358
cand_data[54]   2.446    2.309    a221oi_1 0.490/0.444, 4.5/3.2  a22oi_1 0.294/0.250, 4.4/2.7   2.337
cand_data[87]   2.449    2.319    a221oi_1 0.501/0.443, 4.8/3.2  a22oi_1 0.282/0.256, 3.4/3.2   2.344
cand_data[83]   2.422    2.298    a221oi_1 0.471/0.440, 4.0/3.1  a22oi_1 0.289/0.244, 4.7/2.6   2.335
cand_data[45]   2.411    2.288    o21ai_1 0.167/0.135, 4.8/2.9   a22oi_1 0.241/0.206, 3.0/2.2   2.344
=============== ======== ======== ============================== ============================== ==========

The last column is the path's delay with the local nets timed from their pins. Note that the global-route stage's
repairs were not run with the corrected estimate, so their effect on the next run's sample is unmeasured.

Refit on the corrected estimate
-------------------------------

The global-route stage and the check now time with one procedure, ``estimate_global_route_parasitics`` in the
stage library. It runs ``estimate_parasitics -global_routing``, estimates every signal net whose pins lie within
one gcell each way again from its pin positions, and sets the parasitics source back to the global route. The
table was then fitted again on both blocks' r18 samples together (``make rc-paths`` on each block with the
perturbation step of 0.1 on every layer's R and C and on the vias' R, then ``make rc-fit RUN=r18``). Wire R stays
at the extraction rules, and the paths show no cause to fit it.

Two faults of the sample were found and removed on the way. First, the check timed the estimate through the
extracted path's pins but on whichever edge was worst there. On ``ctm``'s path to
``u_output_queue.cand_data[46]`` the extraction's worst path sets up a rising D, and the estimate's a falling D,
whose 0.461 ns setup time outweighs 0.18 ns of shorter data delay (the two slacks differ by 6.5 ps). The check
read that path at -7.84% with the first refit, while edge for edge it reads within 2%:

=============== ============== ============== ========
Launch edge     Estimated (ns) Extracted (ns) Error
=============== ============== ============== ========
rise            2.3527         2.3156         +1.60%
fall            2.5288         2.5515         -0.89%
=============== ============== ============== ========

``scripts/rc_paths.tcl`` now times the estimate to the extracted path's own edge at the endpoint. Second, the
local nets are estimated with the signal wire RC, which the table sets from met1 and met2, but the perturbation
steps changed only the layer RC. The steps now set the wire RC from the perturbed layers, so the first-order
prediction covers the local nets too.

The first refit (met1 C x1.138, met2 C x0.915, met3 C x1.025, met4 C x1.077, via R x0.948 on the r11 table) was
made before both changes. The second was fitted on samples timed with the first refit and both changes, and it
moves the first by met1 C x1.027, met2 C x0.935, met3 C x0.987, met4 C x1.053 and via R x1.075. Every figure
below is in-sample on r18, so none of them scores the table. The next release run does.

======= ================================= ======== ====== ====== ===========
Block   Table and check                   Worst    95th   Mean   Beyond 5%
======= ================================= ======== ====== ====== ===========
ctm     r11, router wiring                4.44%    3.36%  +0.13% 0
ctm     r11, corrected                    8.31%    5.01%  -1.50% 12
ctm     first refit, corrected            7.84%    3.65%  -0.40% 1
ctm     first refit, corrected, same edge 4.03%    3.63%  -0.37% 0
ctm     second refit, predicted           3.90%    3.61%  -0.37% 0
ctm     second refit, make rc-check       3.94%    3.63%  -0.38% 0
ctm8    r11, router wiring                9.20%    4.32%  +0.85% 7
ctm8    r11, corrected                    4.45%    3.16%  -0.27% 0
ctm8    first refit, corrected            5.38%    3.36%  +0.67% 1
ctm8    first refit, corrected, same edge 5.38%    3.36%  +0.67% 1
ctm8    second refit, predicted           5.41%    3.23%  +0.66% 2
ctm8    second refit, make rc-check       5.25%    3.29%  +0.66% 1
======= ================================= ======== ====== ====== ===========

``make rc-check`` itself fails on r18 in any case, because r18's stage stamps list the older table.

``ctm8``'s remaining miss is the ``cand_ready`` path to ``u_ctm.u_output_queue.cand_data[7]``, which reads long on
both edges with four-digit reports on the first refit, +4.69% rising and +5.07% falling (2.4426 against 2.3247 ns).
The JSON path report holds four significant digits, so arrivals past 10 ns are rounded to 10 ps, and the check
reads that path at 5.38% on the first refit and 5.25% (2.445 against 2.323 ns) on the second. On a 2.3 ns path the
rounding alone is worth up to 0.4%. ``ctm8``'s ``cand_ready`` paths read 4% to 5% long on the same table on which
``ctm``'s long met1 paths from ``u_match_array.xt[2]`` read 4% short, and the fit can only trade one against the
other. No cause for a table per block was found in the paths, and the cause of the ``ctm8`` port paths' remaining
excess was not traced.

The resizer was watched through ``repair_design`` inside ``global_route -start_incremental`` and
``-end_incremental`` on ``ctm8``'s r18 global-route database, with the corrected estimate made first. It
estimates again only the nets it changes, and it does so from the router's guides with each pin wired to its
gcell's centre. The 23 changed local nets went from 0.79 to 1.83 fF of wire C on average and the 2 new ones read
2.13 fF, which is the router's figure. The 19,144 local nets it did not touch kept their corrected estimate. The
stage must therefore call the procedure after every ``-end_incremental``. Within a repair, a changed short net
reads about 1 fF heavy, which errs towards more repair. The effect of the corrected estimate on the stage's
repairs is still unmeasured, because no global-route stage has run with it.
