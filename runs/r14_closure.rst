r13 and r14: closure runs of release 1.1
========================================

Both runs were one ``make signoff`` in a fresh clone of the repository whose ``build/`` was a link to an empty
cache folder, with the changes of release 1.1 that the trials on r11's databases had judged
(``r13_trials.rst``).

Changes since r11
-----------------

* The tree counts the root span from the root (1,200 um), which gives 28 root buffers where r11 had 18, and
  drives the ring clock's root buffers from one clkbuf_16 beside the ``ring_clk`` pin.
* Before the tree, the clock gates' clock pins get the insertion estimate less 1.45 ns, the stages they skip, and
  the SDC clears those pin latencies when the tree stage reads it again.
* The placement stage buffers the SRAM outputs that legalization left beyond 40 um and fails when a read-data
  pin has no load within that reach.
* The tree stage's setup repair keeps the full sum of the margins still to come (3.1 ns), and the margins are set
  from their r11 causes (5.0, 1.8, 1.8 and 1.3 ns).
* The global-route stage routes from scratch with the SRAMs' pin-row slivers cleared, and fails on a macro output
  net whose guides detour.
* The RC table holds the wire R of met1 to met4 at the extraction rules' value, twice the old one.
* The ECO stage balances the clock on its own extraction first, clears the decap beside the cells it adds or
  resizes, repairs slew locally on extraction before its route and again in up to two rounds after it, and passes
  its child sessions' settings on the command line.
* Antenna rounds clear the decap beside the violating pins before adding diodes, and never split a net twice.

r13
---

r13 ran ``make signoff THREADS=10`` at fbf10fe. Before its ECO stage was reached, 78007f8 was pulled into the
clone to fix the ECO stage's child sessions (trial t-eco1); no stage that had run read a changed file. r13 built
every stage to the global route and stopped in the route stage:

=============================== ============ ======== ============ =========================================
Stage                           Setup ss     Hold ff  Time         Note
=============================== ============ ======== ============ =========================================
placement                       +0.891       +0.052   416 s        79,446 instances, read-data reach 36.8 um
clock tree                      +2.873       +0.051   278 s        repair to the full 3.1 ns
global route, before repair     +1.262       -0.006   .            no overflow, no read-data detour
global route, final             +1.354       +0.103   2,201 s      90,465 instances
detailed route                  .            .        stopped      DRT-0206 in the fourth antenna round
=============================== ============ ======== ============ =========================================

The global route before repair read +1.262 ns at ss where r11's read -1.240 ns, because the tree stage now
repairs to the full margin still to come. After the first detailed route 238 nets broke the antenna rules, and
the diode rounds left 9, then 2. The third round split both nets by a buffer beside the driver, which left one,
``antenna_split_net_221461``, the split's own output net, with a met1 side-area ratio of 946 against 400 at the
D pin of ``u_cluster_buffer.buf_rd_words[190]``. The fourth round split that net a second time, and the router
stopped on its own connectivity check::

    [ERROR DRT-0206] checkConnectivity error.
    Error: route.tcl, 275 DRT-0206

The route stage fills the free rows with decap before routing, so the diodes of each round found no site at the
pins. 95545c2 clears the decap within 5 um of every violating pin before each diode round, and never splits a net
that a split buffer drives.

r14
---

r14 ran ``make signoff THREADS=14`` at 95545c2 in a new fresh clone. It repeated r13's figures exactly up to the
global route (2,035 s). In the route stage the antenna rounds went from 238 nets to 9, 2 and none; the decap
beside 613, 23 and 5 cells was cleared for the diodes (2,656, 74 and 0 decap cells). The third round split two
nets, the router again left one split buffer's input unjoined without a marker, and the stage routed that net
again in the same session. The check of every net then passed, with no router marker and no antenna violation
(2,900 s).

=============================== ============ ======== ============ =========================================
Stage                           Setup ss     Hold ff  Time         Note
=============================== ============ ======== ============ =========================================
placement                       +0.891       +0.052   343 s        79,446 instances
clock tree                      +2.873       +0.051   270 s        81,029 instances
global route, final             +1.354       +0.103   2,035 s      no overflow, no read-data detour
detailed route, extracted       +1.416       +0.086   2,900 s      0 markers, 0 antenna violations
ECO, clock balance round 1      .            .        1,055 s      skew 0.610 to 0.432 ns, insertion 3.455
                                                                       to 3.416 ns at ss (stage's extraction)
=============================== ============ ======== ============ =========================================

Project checks on r14
---------------------

``scripts/stage_margins.py`` on r14's reports of both modes, from the floorplan to the detailed route, passed at
every endpoint (``make stage-margins`` runs the same command)::

    1_floorplan   2_place   21226   0.033   1.126   1.939   3.748   4.878   5.000   0   0  PASS
    2_place       3_cts     30583   0.092   0.360   1.411   1.596   1.626   1.800   0   0  PASS
    3_cts         4_grt     30583   0.175   1.294   1.429   1.589   1.718   1.800   0   0  PASS
    4_grt         5_route   30613  -0.014   0.202   0.367   0.516   0.871   1.300   0   0  PASS
    stage_margins: PASS

The columns are the pair, the endpoints, the median, 95th, 99th and 99.9th percentile and the worst loss, the
margin, and the endpoints over it. ``u_cluster_buffer.buf_rd_words[49]``, r11's outlier, is no longer among the
worst; the largest loss from the tree to the global route is ``u_output_queue.cand_data[1]`` (1.718 ns).

The RC table of release 1.1 was scored on r14's own 200 worst setup paths, the same commands as ``make rc-check``
(``scripts/rc_paths.tcl`` and ``scripts/rc_fit.py --check`` on the route stage's extraction, with the stamps of
the placement, tree and global-route stages): it failed the 5% criterion on one path::

    rc_fit: estimate against extraction: 200 paths, mean +0.24%, worst 8.19%, 95th percentile 3.68%, 1 beyond 5.0%
    rc_fit: worst path as timed ends at u_track_input.track_close_after$_DFF_P_/D: 8.636 against 9.406 ns
    rc_fit: FAIL at 5.0%

With the r05 table r11 had read worst 8.52%, 4.25% at the 95th percentile, 0.30% low on average and 2 paths
beyond 5%. The table with the extraction rules' wire R brings the 95th percentile and the mean in, but the worst
path, which ends at ``u_track_input.track_close_after``, still reads 0.77 ns (8.2%) short on the
estimate. That path was not analysed net by net. This is the second table scored on a run that did not make it,
after r05's, and it misses the criterion again.

``make check-floorplan``, ``make reset-xsim`` and ``make scan-shift-sim`` ran on r14's placed database and netlist
while the ECO stage ran, and passed: the floorplan, pins, layers and scan chains hold, the netlist's reset
simulation matches the RTL's, and all eight chains flush (139 s).

ECO stage
---------

r14's ECO stage balanced the clock in one round: 10 padding cells removed and 9 clkbuf_2 added, the changed clock
nets routed with no marker and no antenna violation after the open trunk net was routed again, and the
extraction read::

    clock eco: routed, before balance:  ss insertion 3.455 ns skew 0.610 ns (earliest 2.845 ns); ff skew 0.179 ns
    clock eco: after round 1:           ss insertion 3.416 ns skew 0.432 ns (earliest 2.984 ns); ff skew 0.156 ns

The skew met its 0.50 ns target and the insertion missed its 3.40 ns target by 0.016 ns, so a second round ran. It
found no padding to remove from the latest branch and no branch to pad, and the legalization of no new cell
stopped the stage on an empty move list (``expected floating-point number but got ""``). b895738 limits the CTM to
one round, and ``make signoff`` ran again in the same clone: only the ECO stage's inputs had changed, so it started
from the route stage's saved database. That run was in progress when this record was written.

What was not run
----------------

The ECO stage's repair and slew repair, the finish and GDS stages, the whole ``signoff run`` with ``--record``,
the clock report on sign-off's parasitics and the release run had not finished on r14 when this record was
written, so release 1.1 is neither signed off nor released, and its figures on sign-off's own extraction are
unknown.

.. image:: r14_route.png
   :alt: r14 after the route stage, placement density
