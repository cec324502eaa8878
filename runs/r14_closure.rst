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

r14's ECO stage ran twice. The first time (at 95545c2) it balanced the clock in one round: 10 padding cells
removed and 9 clkbuf_2 added, the changed clock nets routed with no marker and no antenna violation after the open
trunk net was routed again, and the extraction read::

    clock eco: routed, before balance:  ss insertion 3.455 ns skew 0.610 ns (earliest 2.845 ns); ff skew 0.179 ns
    clock eco: after round 1:           ss insertion 3.416 ns skew 0.432 ns (earliest 2.984 ns); ff skew 0.156 ns

The skew met its 0.50 ns target and the insertion missed its 3.40 ns target by 0.016 ns, so a second round ran.
It removed one padding cell, ``clock_delay_36`` (0.359 ns at ss), from a branch at 3.397 to 3.399 ns that was not
the latest, found no early branch to pad, and predicted no change to the latest or the earliest sink. Its
legalization of no new cell then stopped the stage on an empty move list (``expected floating-point number but got
""``). b895738 limits the CTM to one round, and ``make signoff`` ran again in the same clone: only the ECO stage's
inputs had changed, so it started from the route stage's saved database.

The second time (at b895738, with acd6563's records pulled; the session of that run was stopped after its first
balance round, and ``make signoff`` was started once more in the same clone, which again reran only the ECO stage
and what follows it) the stage repeated the first round's figures exactly, then:

=========================================== ============================================================
Step                                        Result
=========================================== ============================================================
clock balance, round 1                      3.416 ns insertion, 0.432 ns skew at ss (targets 3.40, 0.50)
repair on the estimate                      setup +1.400 ns ss, hold +0.086 ns ff; no cell changed
slew repair before the ECO route            29 pins over 0.700 ns on 10 nets: 10 buffers, furthest
                                            10.4 um from its spot (limit 50 um), 8 decap cells removed
decap cleared for new and resized cells     73 decap cells beside 6 cells
legalization                                11 cells added, 5 resized or moved, furthest move 8.2 um
ECO route                                   6 nets routed again, 0 markers, 0 antenna violations,
                                            every net joined
extraction, func                            setup +1.404 ns ss, hold +0.086 ns ff, 0 slew or
                                            capacitance pins over
extraction, shift                           setup +2.348 ns ss, hold +0.086 ns ff
slew round 1 on the extraction              0 pins over 0.700 ns, nothing added
=========================================== ============================================================

The stage took 2,272 s. Its last summary line reads ``0 cells added``, because the slew rounds reuse the variable
that held the repair's count; the 11 cells are in the stage's log above it.

Sign-off
--------

``make signoff`` then built the finish and GDS stages and ran ``signoff run signoff/ctm.toml -j 12 --record``::

    SIGNOFF FAIL ctm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The only failing item was the pending row of the slew miss, which no longer named one
(``nothing fails under the pending row ctm:electrical: remove the row``): every slew, capacitance and fanout item
passed in both modes at every corner, worst 0.674 ns at ss on an SRAM address pin against 0.75 ns. The figures:

================================== ===================================================================
Figure                             r14
================================== ===================================================================
setup at ss                        +1.397 ns (``cand_ready`` to ``u_output_queue.cand_data[1]``)
hold at ff                         +0.086 ns
clock insertion, skew at ss        3.415 ns, 0.432 ns (``scripts/clock_report.tcl`` on sign-off's SPEF)
at tt                              1.936 ns, 0.239 ns (rise; fall 1.872 ns, 0.245 ns)
at ff                              1.287 ns, 0.156 ns (rise; fall 1.270 ns, 0.152 ns)
clock slew at tt                   115.1 ps worst register clock pin
port skew at ss                    0.209 ns (``clk``), 0.067 ns (``ring_clk``)
slew at ss                         0 pins over 0.75 ns, worst 0.674 ns
static IR drop                     VDD 2.11%, VSS 1.15% (at most 3%)
power                              107.4 mW on the workload at tt, 57.9 mW of it in the SRAMs
cells                              35,547 after synthesis; 54,260 placed, 115,326 with fill and decap
wire                               2.821 m
================================== ===================================================================

The VDD drop rose from r11's 1.698% to 2.11%, worst at ``clock_root_1`` in the core's middle, where release 1.1
puts ten more root buffers and where the antenna rounds cleared decap beside the violating pins (2,730 cells in the
route stage). The static analysis does not count decap; the rise is the root buffers' current.

The project checks ran in the same ``make signoff``:

=================== ======= ==============================================================================
Check               Result  Figure
=================== ======= ==============================================================================
clock-report        pass    every corner within 3.5 ns insertion and 0.6 ns skew (above)
scan-shift-sim      pass    8 of 8 chains flush on the final database (150 s)
reset-xsim          pass    the netlist's reset simulation matches the RTL's
stage-margins       pass    worst 4.878, 1.626, 1.718, 0.871 ns against 5.0, 1.8, 1.8, 1.3 ns
rc-check            FAIL    worst 8.19%, 95th percentile 3.68%, 1 of 200 paths beyond 5%
check-floorplan     pass    outline, pins, layers and scan chains hold
=================== ======= ==============================================================================

``make signoff`` therefore ended ``signoff: failed: signoff rc-check``. ``signoff/pending`` was then brought to
the result (8a439f9): the slew and clock skew rows went, and the RC row gives r14's figures and cause.

RC table
--------

The one path beyond 5% runs from ``u_track_input.buf_rd_addr[5]`` to ``u_track_input.track_close_after``, 2.9 mm
of wire through 21 nets, 46% of it on met1; the estimate reads it 0.770 ns (8.2%) short. Net by net, no stage
carries the error alone: the estimate is short on almost every stage, most on the long met1 nets. Its seven
met1-dominated nets read 1.13 to 1.56 times the estimate's wire C on extraction (``net10206``, 455 um of met1: 81
fF estimated against 113 fF extracted, 0.130 ns of the error in its driver and 0.020 ns in its wire). Over the
200 paths, nets of more than 50 um with at least 80% of their length on one layer read, extracted against
estimated wire C:

====== ===== ======= =========== ============
Layer  Nets  Median  5th pct.    95th pct.
====== ===== ======= =========== ============
met1   29    1.159   0.870       1.491
met2   12    1.195   0.753       1.447
met3   25    0.998   0.780       1.116
met4   5     1.161   1.085       1.230
====== ===== ======= =========== ============

A per-layer table can only carry the average of that spread, and the path error correlates with the share of met1
on the path (-0.36). Trial t-rc5 fitted a per-layer wire C to r11's 1,022 nets on their global-route lengths
(factors 0.691, 1.239, 1.064 and 1.271 on met1 to met4; r14's own nets give 0.719, 1.284, 1.016 and 1.258, so the
fit holds from run to run) and scored it on r14's 200 paths with the same commands as ``make rc-check``::

    rc_fit: estimate against extraction: 200 paths, mean -0.55%, worst 12.99%, 95th percentile 4.70%, 7 beyond 5.0%

``scripts/rc_net_fit.py`` writes that table from r11's ``reports/rc_paths_check.json`` and the present table, and
prints the per-layer spread above when given r14's; it fails on a JSON without the paths' nets (seen on an empty
object). The table was scored by ``scripts/rc_paths.tcl`` with ``RC_TABLE`` set to it, ``STEP=0``,
``ESTIMATE=global_routing`` and ``SPEF`` the route stage's slow extraction, on r14's route database, then
``scripts/rc_fit.py --check``.

On the paths' nets the global route has 1.5 times the met1 length that the detailed route keeps (1.545 on r11,
1.494 on r14; met2 to met4 within 3.5%), so the net fit lowers met1 C to make up the length, and the met1-heavy
paths, whose long met1 nets keep their length and gain coupling, read shorter still, the worst one first. It was not taken. This is the third table scored on
paths it was not fitted on, after r05's (8.52% on r11) and release 1.1's (8.19% on r14), besides t-rc4's path fit,
which read worse on held-out halves. The criterion stays open in ``signoff/pending`` with release 1.1's figure.

Release run
-----------

``signoff run signoff/ctm.toml --release -j 8`` ran in r14's clone at 8a439f9, on the same build, after the
pending list and ``runs/signoff.csv`` had been brought to the result::

    PASS  electrical   19 of 19 items passed, 180 s
    PASS  drc          3 of 3 items passed, 2293 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore signed off by the command. The RC table's criterion, a project check that the command does
not make, stays open in ``signoff/pending``.

After r14
---------

Trial t-leg1 ran ``tests/flow/clock_eco_legalize_none.tcl`` on r14's route database: the clock balance's
legalization with no new cell, as r14's second round called it. At b895738 it stopped as the stage had::

    Error: legalize_none.tcl, 10 expected floating-point number but got ""

With b992896 it legalized nothing and reported no move (``legalized 0 new cells with 78424 cells locked, 0 other
cells moved, furthest from its load none 0.0 um``). b992896 also makes the stage's last line count the repair's
cells. Neither fix was in r14's flow, and no whole ECO stage has run with them.

Whole sign-off, again
---------------------

After the release run, ``signoff run signoff/ctm.toml -j 12 --record`` ran once more in r14's clone at 8a439f9, on
the same build, with the pending list brought to the result::

    SIGNOFF PASS ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` with the same figures as the committed file.

What was not run
----------------

``make signoff`` was restarted twice in r14's clone (after the ECO stage's stop in its second clock round, and
after the session that ran it ended), so the release is not one uninterrupted run; each restart reran only the ECO
stage and what follows it, from the saved route stage. The ECO stage's undo of a round that does not improve the tree
has still not run on the CTM.

.. image:: r14_final.png
   :alt: r14 final, placement density
