Runs
====

One row per run of the flow that decided something. Slack figures are at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, from the stage's own timer (ideal clocks before the tree), in ns. Area is the standard-cell
area in um2 without macros. A run's record names the commit of the scripts and RTL it used.

===== ============================ ============ ======== ====== ====== ======== ===== =========== ==============
Run   What                         Stage        WNS      TNS    Hold   Overflow DRC   Cell area   Record
===== ============================ ============ ======== ====== ====== ======== ===== =========== ==============
r01   first synthesis, NSLOT 8, 6  synthesis    .        .      .      .        .     .           r01_synthesis
r02   NSLOT 8 outline              clock tree   +0.089   0      +0.050 .        .     .           r03_nslot6
r03   NSLOT 6 outline              clock tree   +0.069   0      +0.050 0        .     535,341     r03_nslot6
r04   own clock tree               clock tree   +0.027   0      +0.052 .        .     561,547     r04_clock_tree
r05   routed, whole sign-off       GDS          -0.654   -15.87 -0.012 0        0     860,353     r05_route
r06   route stage in one session   GDS          -0.373   -7.71  +0.038 0        0     .           below
r07   trials on r06 databases      clock tree   .        .      .      .        .     .           r07_trials
r08   closure run, fresh clone     global route +1.094   0      +0.165 0        .     630,242     r08_closure
r09   clock balance at global rt.  global route +1.145   0      +0.154 0        .     635,932     r09_closure
r10   closure run, whole sign-off  GDS          +0.530   0      +0.091 0        0     917,360     r10_closure
r11   fresh clone, whole sign-off  GDS          +0.876   0      +0.131 0        0     939,201     r11_closure
r12   ECO margins on r11 routing   ECO          -4.208   -121.9 +0.114 .        0     .           r12_eco_trial
t-*   trials on r11 databases      ECO          +0.926   0      +0.097 .        0     .           r13_trials
r13   closure run, release 1.1     global route +1.354   0      +0.103 0        .     655,056     r14_closure
r14   release 1.1                  GDS          +1.397   0      +0.086 0        0     913,230     r14_closure
r15   release 1.1 repeated         GDS          +1.397   0      +0.086 0        0     913,230     r15_repeat
r16   ctm, two-block flow library  GDS          +1.397   0      +0.086 0        0     913,230     r16_trials
t-*   ctm8 placement, trees, grt   global route +1.581   0      +0.145 0        .     .           r16_trials
r17   release 1.2, ctm             GDS          +1.397   0      +0.086 0        0     913,230     r17_release
r17   release 1.2, ctm8            GDS          +1.644   0      +0.101 0        0     695,769     r17_release
t-*   clock edges, trees, ECO      ECO          +1.678   0      +0.052 .        0     .           r18_trials
r18   release 1.3, ctm             GDS          +1.967   0      +0.050 0        0     859,084     r18_release
r18   release 1.3, ctm8            GDS          +1.249   0      +0.048 0        0     942,697     r18_release
t-*   spare cells, ctm             clock tree   +2.845   0      .      .        .     591,888     r21_spare_trials
t-*   spare cells, ctm8            clock tree   +2.587   0      .      .        .     662,062     r21_spare_trials
t-*   clock layers, decap, RC      route        +1.408   0      .      0        0     .           r21_trials
r21   release 1.4, lost            route        +1.419   0      .      0        0     .           r22_release
r22   release 1.4, ctm             GDS          +1.349   0      +0.045 0        0     875,458     r22_release
r22   release 1.4, ctm8            GDS          +0.678   0      +0.044 0        0     951,630     r22_release
r22   metal-only rehearsal, ctm8   metal ECO    +0.689   0      +0.049 .        0     951,630     r22_release
r23   r22 rebuilt, ctm             route        +1.407   0      .      0        0     .           r23_trials
r23   r22 rebuilt, ctm8            route        +0.793   0      .      0        0     .           r23_trials
t-*   margins, sizing, ctm         global route +1.660   0      .      0        .     .           r23_trials
t-*   margins, sizing, ctm8        global route +1.202   0      .      0        .     .           r23_trials
t-*   nets across macros, ctm      global route +1.754   0      .      0        .     .           r24_trials
t-*   nets across macros, ctm8     global route -0.635   -2.40  .      0        .     .           r24_trials
t-*   RC table route t-r2, ctm     route        +0.424   0      .      0        0     .           r24_trials
r25   ready level mend, ctm        route        +1.579   0      -0.174 0        0     894,791     r25_release
r25   second start from ECO, ctm   GDS          +1.348   0      +0.046 0        0     882,254     r25_release
r25   ready level mend, ctm8       GDS          +0.959   0      +0.049 0        0     971,785     r25_release
r25   second start from ECO, ctm8  GDS          +0.941   0      +0.046 0        0     971,790     r25_release
r26   tree trial t1, ctm           route        +1.552   0      -0.167 0        0     894,218     r26_trials
r26   tree trial t2, ctm           route        +1.694   0      -0.189 0        0     891,890     r26_trials
r26   tree trial t3, ctm           route        +1.583   0      -0.211 0        0     894,836     r26_trials
r27   ECO with the trunk held, ctm GDS          +1.694   0      +0.040 0        0     892,749     r27_release
r28   diodes as diffusion, ctm     GDS          +1.816   0      +0.043 0        0     894,887     r28_antennas
r28   diodes as diffusion, ctm8    GDS          +1.300   0      +0.044 0        0     968,413     r28_antennas
r29   met4 straps 2.4 um, ctm      route        -0.946   -10.72 -0.117 0        .     .           r28_antennas
r30   met4 pitch 54.3 um, ctm      GDS          +1.301   0      +0.045 0        0     895,515     r28_antennas
===== ============================ ============ ======== ====== ====== ======== ===== =========== ==============

r06 ran the route stage as now committed (global route with 0.3 ns setup margin, then detailed route, antenna
repair and extraction in one session, because routing a saved database again left a clock-trunk net open). It
ended with no router marker and no antenna violation, and ``signoff run --only routing,antenna,drc,lvs,placement,grid``
passed all six on its GDS. Setup at ss on extracted parasitics is -0.373 ns (TNS -7.71 ns), from
``u_config.chi2_cut`` into the match engines with 0.84 ns of adverse clock skew; timing checks were not run on it.

r06's extracted figure is low: 1,014 nets that shared an instance's name, every clock-tree net among them, lost
their parasitics in its SPEF (STA-1652). Extracted again with those nets renamed, r06 reads -0.654 ns, sign-off's
r05 figure (record r07).

r08 stopped in the route stage on DRT-0206 after the antenna split of its third round; its figures are the global
route's. Its tree reads 3.486 ns insertion and 0.627 ns skew at ss on the global-route estimate.

r09 balanced the clock tree again on the global-route estimate (0.321 ns of skew there), and the global-route step's
next route took it to 3.720 ns insertion and 0.758 ns skew at ss; it was stopped in the route stage. r10 is the
closure run: the route stage routed with no marker and no antenna violation, the ECO stage stopped on its own check
of the clock trunk, and the block was finished from the route stage. Its cell area counts the 26,598 decap cells;
sign-off's ``cell_area_um2`` without fill and decap reads 585,912 um2. The whole sign-off gave SIGNOFF FAIL
before the pending list was brought to it and SIGNOFF OPEN after (open: routing, lvs, parasitics, clocks,
electrical); the release run gave SIGNOFF FAIL.

r11 is the closure run from a fresh clone with an empty ``build/``, one ``make signoff`` from synthesis to the
project checks. The route stage's check routed the antenna split's open net again, the ECO stage's check routed
its open clock trunk net again, and the block was finished from the ECO stage. The whole sign-off gave SIGNOFF
OPEN (28 passed; open: electrical, 55 slew pins at ss); routing, LVS, parasitics and clocks passed. The project
checks failed on the clock skew at ss (0.655 ns), one endpoint over its stage margin and the RC table's score.
The release run on its result is recorded in ``r11_closure``.

r12 ran the ECO stage alone on r11's routing with the global route's slew and capacitance margins in its repair.
The repair moved resized registers up to 246 um, and the extraction read -4.208 ns of setup at ss and 560 slew
pins; the margins were taken out again (``r12_eco_trial``).

The trials judged release 1.1's changes on r11's databases; the row gives t-eco1, the whole new ECO stage on r11's
routing, on its own extraction (``r13_trials``). r13 stopped in the route stage when its fourth antenna round split
a net a second time (DRT-0206); its figures are the global route's. r14 repeated r13 to the global route with the
fix and routed with no marker and no antenna violation (setup +1.416 ns, hold +0.086 ns on the route stage's
extraction). Its ECO stage balanced the clock and repaired the last slew pins on its own extraction; its row gives
sign-off's figures, and its cell area, from the ECO stage, counts the decap cells. The whole sign-off with
``--record`` failed only on the pending row of the slew miss that no longer named one, and the release run, after
the pending list was brought to the result, gave SIGNOFF PASS, as did the whole sign-off run again. The RC table's check failed (8.19%, 1 path beyond
5%); the other project checks passed (``r14_closure``).

r15 was one uninterrupted ``make signoff THREADS=14`` in a fresh clone of 7635606 on a newly installed flow
machine. Every stage's figures, sign-off's figures and the project checks' figures equal r14's; the whole sign-off
passed on its first run (29 passed) and the release run on its result passed (30 passed). Its ECO stage ran
b992896's code as a whole, with one clock round (``r15_repeat``).

The trials of release 1.3 ran on r17's ``ctm8`` databases: the walk of both clock edges cell by cell, tree-only
trials on its placement, the hold need of one endpoint, the clock guard on its databases and the new ECO stage on
its routing; the row gives t-eco3, the ECO stage's repair and route after t-eco2's balance, on its own extraction
(``r18_trials``). r18 is the closure run of release 1.3, both blocks from a fresh clone, with both ECO stages
started again partway in the clone at a later commit; both whole sign-offs passed (29 passed) and both
release runs (30 passed). Its cell area is the ECO stage's and counts the decap cells (``r18_release``).

The trials of release 1.4 ran on r18's ``ctm8`` databases: the clock nets' layers traced net by net, the lift of
their runs to met3 and met4 with and without trimmed access guides, the root buffers spread along CA, the decap
refill and the RC table's estimate of local nets; the row gives t-l2, the route with the lift and the trim, on its
own extraction (``r21_trials``). The spare-cell trials ran the placement and tree stages with the spares on r18's
floorplans (``r21_spare_trials``). r21, the first closure run of release 1.4, was lost with its machine while
``ctm`` was in its ECO stage; its row gives ``ctm``'s route stage. r22 repeated it from a fresh clone, started four
times from the floorplan for the spare flip-flops' leaves and a fifth time from the finishing stage for their
placement status. Both blocks reached GDS and ``SIGNOFF PASS``; the rows give the ECO stage's extracted figures,
which sign-off repeats, and its cell area with decap. The rehearsal row is the metal-only ECO stage on a copy of
``ctm8``'s final database, on its own extraction, which passed the sign-off command as ``ctm8_eco``
(``r22_release``).

r23 rebuilt r22's stages up to the route stage after r22's build folder went with its machine, and the trials on
it traced the stage margins' causes (``r23_trials``). The r24 trials carry that on from r23's floorplans: the rows
give t-g7 and t-g7b, the placement stage with a buffer at a macro's end for each net across it, to the global
route, and t-r2, ``ctm``'s route stage with the attempt-2 RC table on t-g4's global route, on its own extraction
(``r24_trials``).

r25 is the first run of the RTL that holds the core's ready level low through the settle window, from a fresh
clone. ``ctm8`` reached its GDS and ``SIGNOFF PASS`` with every stage margin held and the RC check passing; its row
gives sign-off's slack and the ECO stage's cell area with decap. ``ctm``'s ECO stage crashed twice in OpenROAD's
incremental global route, so its row gives the route stage on its own extraction (``r25_release``).
Its second start ran both blocks again from the ECO stage, with the stage's clock steps each in a session of their
own (1895781): ``ctm`` reached its GDS, but its sign-off fails on 150.98 ps of clock slew at tt on three
spare flip-flops, and its clock insertion at ss reads 3.653 ns; ``ctm8`` passed the whole sign-off and the release
run. Its rows give sign-off's slack and the ECO stage's cell area with decap.

r26 ran ``ctm`` again from the tree stage on r25's placement with ``ctm8``'s tree (no large level) and variants of
its trunk's end and root spread, to the route stage. t2, with three last trunk inverters, read 3.429 ns rising
insertion at ss on its own extraction and was committed (3c32a96); its ECO stage's clock slew step took that to
3.736 ns, partly through a trunk net that the step's route and antenna round rerouted with 2.2 mm more wire, and was
stopped. Spreading the root buffers (t3) took the root nets' slew down and the trunk's up to 1.324 ns. The rows
give the route stage on its own extraction (``r26_trials``).

r27 took t2's route database through ``ctm``'s ECO stage with the clock trunk held out of its detailed routes and
antenna repairs behind routing obstructions (56e146a, ca12a61). The clock slew step then left the rising insertion
at ss at 3.424 ns on the stage's extraction, against 3.736 ns without the hold, and ``ctm`` passed the whole
sign-off (29 passed) with the clock report within its limits (3.426 ns rising insertion at ss, clock slew 141.3 ps
at tt). Its row gives sign-off's slack and the ECO stage's cell area with decap (``r27_release``).

r28 built both blocks from a fresh clone with the flow's cell LEF, which counts a diode as diffusion only; release
1.5's GDS had broken the antenna rules on nets that ``check_antennas`` passed. ``ctm8`` passed the whole sign-off
(29 passed) and the GDS antenna check; ``ctm`` passed the GDS antenna check but failed sign-off on 3.057% of static
drop on VDD, in the channel where the clock root buffers stand, whose one VDD strap is too narrow for a via to met5.
r29 widened every grid strap to 2.4 um, which joined that strap to met5 but lost 2.8 ns of setup to the narrower
met4 routing (``r28_antennas``).
r30 moved ``ctm``'s met4 grid to a 54.3 um pitch, which puts a 1.6 um VDD strap joined to met5 into that channel:
the whole sign-off passed (29 passed) with 1.24% of drop on VDD, and the GDS antenna check found no piece over.
Its release run passed (30 passed) and its views were written; with r28's ``ctm8`` it is release 1.6.
