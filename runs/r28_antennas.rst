r28 to r30: antennas counted on the GDS's terms
================================================

Release 1.5's GDS of both blocks breaks the kit's antenna rules on nets that ``check_antennas`` passed: on
``ctm`` 10 nets, on ``ctm8`` 17, up to 9,578 against 5,785 on met4 and 7,203 against 5,225 on met3. Every such
piece carries diodes, and every limit named is one that diodes raised (2,774 is one ``diode_2``'s worth, 5,785
eighteen). These runs take the cause out of the flow and build both blocks again from a fresh clone.

Release 1.5 rebuilt
-------------------

``ctm`` at 4615efc (release 1.5), rebuilt from a clean clone with ``make BLOCK=ctm THREADS=8 build/ctm/final.gds``
(the Makefile's default thread count), read by ``scripts/antenna_gds.py`` at 3c69327: 20 pieces over their limits
on 19 nets, 16 on met3 and 4 on met4, none on met1, met2 or met5. The ten most over, with ratio and limit:

=============================================== ===================== ===== ===== =====
Gate                                            Net                   Metal Ratio Limit
=============================================== ===================== ===== ===== =====
``u_track_input.track_momentum[8]$_DFF_P_/D``   ``net12488``          met3  4,976 2,774
``clock_edelay_23/A``                           ``clock_root_36_net`` met3  4,835 3,122
``clock_edelay_4/A``                            ``clock_root_2_net``  met4  5,726 4,046
``u_extrapolator.extrap_reason[2]$_DFF_P_/D``   ``net14016``          met3  6,522 5,225
``u_cluster_finder.lane[7][11]$_DFF_P_/D``      ``net10778``          met3  4,163 3,487
``clock_delay_52/A``                            ``clock_root_26_net`` met4  6,857 5,785
``u_match_array.yt[13]$_DFF_P_/D``              ``net14074``          met3  3,985 3,487
``clock_delay_46/A``                            ``clock_root_23_net`` met4  6,582 5,785
``u_cluster_finder.lane[7][13]$_DFF_P_/D``      ``net10566``          met3  3,894 3,487
``u_cluster_buffer.buf_rd_words[47]$_DFF_P_/D`` ``fanout_net_788``    met3  4,985 4,513
=============================================== ===================== ===== ===== =====

The other ten are 3.6% to 9.7% over (``net10808`` at ``_36042_/A0`` 3,042 against 2,774 and so on). An earlier
version of the check (ef37548) took 5 nm of diffusion off beside every gate and read the limits of pieces with
transistor drivers up to 45 lower (4,001 for 4,046); 3c69327 counts the whole source and drain.
``ctm8`` at 4615efc was not rebuilt.

Cause
-----

The kit's cell LEF gives ``sky130_fd_sc_hd__diode_2``'s ``DIODE`` pin ``ANTENNAGATEAREA 0.434700`` as well as
``ANTENNADIFFAREA 0.434700``; the cell has no gate. ``check_antennas`` divides a piece's side area by every gate
area on it, so each diode lowered the ratio as well as raising the limit. The test layout ``tests/antenna/bad.def``
(an inverter input, one diode joined on met1, 600 um of met3, the driver joined through met4 only) reads, in
``check_antennas -verbose``:

=============================== ======================= ===============================
LEF                             met3 partial side ratio required
=============================== ======================= ===============================
the kit's cell LEF              1,408.87                2,773.88 (one diode)
the flow's copy (81f8443)       3,883                   2,773.88 (one diode)
=============================== ======================= ===============================

and ``scripts/antenna_gds.py`` on its GDS reads 3,883 against 2,774 (gate 0.2475 um2, diffusion 0.4347 um2, side
area 961.1 um2), as the flow's copy does. With the kit's LEF a repair by diodes alone therefore passed its own
check while the GDS broke the rule.

The SRAMs are not a cause: extracted from the kit's GDS of ``sky130_sram_1kbyte_1rw1r_32x256_8`` with the same
extraction, an address pin joins 0.600 um2 of gate and about 110 um2 of met3 side area inside the macro (ratio
183), against the flow's assumed 0.06 um2 and no metal, which reads any outside wire as ten times worse than it is.

Changes
-------

- 81f8443: ``flow/tech/make_tech.tcl`` writes a run-time copy of the cell LEF without that line; every stage reads
  it and the database carries the corrected master, so sign-off's ``check_antennas`` on the final database reads
  diodes as diffusion only. ``scripts/antenna_gds.py`` and ``make antenna-gds`` (a project check after sign-off),
  ``make antenna-self-test`` in ``make ci``.
- 0da6193: a stage's antenna rounds that leave violations no longer stop the flow; each ECO route fails only if
  it leaves more than it found on the wires it kept (``judge_antennas``).
- 1a2ed16, ef37548: the check leaves supply pieces out, gives each metal's worst ratio, and leaves the DEF's via
  cells in place.

The self-test, as ``make antenna-self-test`` printed it on this machine:

.. code-block:: text

   met3 ratio 3883 limit 2774 gate 0.2475 diff 0.4347 side 961.1 net n1 box 100.31 101.03 700.67 101.37 gates sink/A
   antenna self-test: bad: check_antennas on the flow LEF, 1 nets, as expected
   antenna self-test: bad: check_antennas on the kit LEF, 0 nets, as expected
   violations: 0 pieces on 0 nets
   antenna self-test: good: check_antennas on the flow LEF, 0 nets, as expected
   antenna self-test: good: check_antennas on the kit LEF, 0 nets, as expected
   antenna self-test: passed

r28: both blocks from a fresh clone
-----------------------------------

A clone of 0da6193 (``ef37548`` for the checks after the GDS, which touch no stage's inputs), ``build/`` linked
to an empty cache folder, ``make BLOCK=... THREADS=7 build/.../final.gds`` for both blocks side by side from a
clean environment, then ``make signoff BLOCK=... THREADS=7`` for each. This machine is about 2.5 times faster
than the one of r25 to r27 (placement 191 s where r25 took 488 s).

Antenna repair, per stage (``check antennas`` counts nets, ``GRT-0302`` and ``GRT-0015`` the jumpers and diodes):

=============================== ================================ ================================
Stage                           ``ctm``                          ``ctm8``
=============================== ================================ ================================
global route, first repair      895 violations; 347 jumpers on   1,011; 455 jumpers on 413 nets,
(ratio margin 30)               323 nets, 3,768 diodes in five   3,783 diodes
                                iterations
global route, final estimate    252 nets                         257 nets
detailed route                  345 nets after the first route;  349; rounds 34, 3, 1, 0, then 1
                                rounds left 31, 2, 0             after the split nets' second route,
                                                                 saved and said (0da6193)
ECO stage                       30 nets after its route, 0 after 1 from the route stage, repaired in
                                one round; clock steps 5 and 2,  the first clock balance's rounds;
                                0 after their rounds             0 at the end
diodes in the final database    5,175 (212 of them spare) on     5,289 (240 spare) on 1,188 nets,
                                1,121 nets, at most 55 on one,   at most 55 on one, 902 on clock
                                776 on clock nets                nets
=============================== ================================ ================================

Stage times: ``ctm`` place 191 s, tree 159 s, global route 792 s, route 2,233 s, ECO 2,182 s; ``ctm8`` 215, 157,
514, 2,768 and 4,530 s. Setup at ss and hold at ff, ns:

=============================== ================ ================
Stage                           ``ctm``          ``ctm8``
=============================== ================ ================
global route, final             +1.813 / -0.189  +1.456 / -0.098
detailed route, extracted       +1.844 / -0.098  +1.355 / -0.062
ECO, extracted                  +1.816 / +0.036  +1.300 / +0.044
=============================== ================ ================

Sign-off (``signoff run ... --record -j 8`` and ``-j 6``, as ``make signoff`` runs it):

- ``ctm8``: ``SIGNOFF PASS ctm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (drc 1,507
  s, lvs 816 s). Setup +1.300 ns at ss (shift +4.484), hold +0.044 ns at ff, clock slew 128.6 ps at tt, static
  drop 1.52% on VDD and 1.49% on VSS, 132.8 mW on the workload at tt (72.1 mW in the SRAMs, 27.7 mW in the clock
  network), cell area 661,516 um2. The antenna check passed.
- ``ctm``: ``SIGNOFF FAIL ctm (not signed off): 28 passed; failed: ir`` (drc 1,233 s, lvs 721 s). The static drop
  on VDD read 3.0569% against at most 3% (55 mV at ``clock_root_34``), VSS 1.26%. Everything else passed: setup
  +1.816 ns (shift +4.445), hold +0.043 ns, clock slew 141.2 ps, 111.7 mW (57.9 mW in the SRAMs, 24.8 mW in the
  clock network), as r27's 111.7 mW.

``make antenna-gds`` at 3c69327 on both final GDS files: no piece over its limit on met1 to met5. The worst ratio against its
limit per metal:

=========== ======================== ========================
Metal       ``ctm``                  ``ctm8``
=========== ======================== ========================
met1        360 against 400          360 against 400
met2        359 against 400          2,471 against 2,774
met3        366 against 400          360 against 400
met4        3,992 against 4,568      7,958 against 8,915
=========== ======================== ========================

(107,493, 50,958, 9,963 and 2,353 pieces with gates on ``ctm``; 121,501, 57,499, 10,991 and 2,552 on ``ctm8``; about
7 minutes a block). Each worst piece sits at about nine tenths of its limit, the repair's ratio margin of 10%.

``ctm8``'s release run, ``signoff run signoff/ctm8.toml --release -j 4`` from a clone of 27f17df directly beside
the lock folder, its ``build/`` linked to r28's folder, ended ``SIGNOFF PASS ctm8: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (lock 2 of 2, record 17 of 17, drc 1,546 s).

Project checks on ``ctm8``: the clock report within 3.5 and 0.6 ns at every corner (ss 3.340 rising, 3.091 falling;
tt 1.916 and 1.801; ff 1.279 and 1.226), SRAM read paths +4.310 ns at ss, 8 of 8 scan chains flush, reset
simulation passed, every stage pair within its margin, RC check passed (worst 3.98%, 95th percentile 2.42%),
floorplan check passed, decap 887.1 pF before the refill and 9,060.9 pF after, spare check passed (120 clusters,
worst register 138.8 um) with its self-test, antenna check passed. The clock layer check misses as before (24 clock
nets over 10 um of met1 and met2 a pin; worst clock slew 0.629 ns, within 0.70 ns).

Project checks on ``ctm``: the clock report within its limits (ss 3.389/0.543 rising, 3.080/0.391 falling), SRAM
read paths +4.294 ns, 8 of 8 scan chains flush, reset simulation passed, RC check passed (worst 3.66%, 95th
percentile 2.36%), floorplan check passed, spare check passed (106 clusters, worst register 135.6 um) with its
self-test, antenna check passed. Misses: the clock layer check (27 clock nets, worst clock slew 0.947 ns at the
route stage against 0.70 ns) and the stage margins (tree to global route 2.796 ns against 1.8 ns on 40 endpoints;
the other pairs held).

Why ``ctm``'s VDD drop went over
--------------------------------

r27 had passed with 2.9978%. The drop is local: on 200 um tiles the core reads 16 to 19 mV almost everywhere, and
45 to 55 mV only in the 60 um channel between the extrapolation table and the gain RAM (x 1,172.5 to 1,232.3 um,
y 660 to 1,096 um), where the clock root buffers stand in a column (``clock_root_*`` at x 1,217 to 1,223 um). Along
the channel the drop rises from 19 mV outside it to 39.7 mV at its south end, 55.0 mV in its middle, and 38.9 mV at
its north end: the channel is fed only at its ends. Its one met4 strap, put there by the grid generator because
the regular straps at x 1,169.6 and 1,224.0 um fall into the macros' 8 um halos, is 0.8 um wide (x 1,201.58 to
1,202.38 um), too narrow for a via4 (0.8 um cut and 0.19 um of met4 enclosure need 1.18 um), so none of the eight
met5 straps that cross the channel joins it. The root buffers' current then runs 220 um along a 0.8 um strap.
VSS's strap there joins met5, and VSS reads 1.26%. The workload's power is r27's within 0.04 mW, so the clock tree's
column on that strap, not the diodes, takes the drop to the limit; r27 passed it by 0.002%.

Attempts at the drop
--------------------

1. r29 (trial, not committed): strap width 2.4 um instead of 1.6 on both grid layers. The channel strap became
   2.4 um with 8 via4 to met5 (floorplan checked), but the wider met4 straps took routing room: setup at the global
   route fell from +1.813 to -0.607 ns (10 endpoints, slot 5's and slot 3's ``ax`` registers of the match array)
   and the route stage's extraction read -0.946 ns (TNS -10.72 ns). Its ECO stage stopped in the setup repair with
   RSZ-0074 (the global route of net ``_16387_`` reached one of its two pins). Stopped there.
2. r30: the met4 pitch from 54.4 to 54.3 um, width 1.6 um. The straps move by at most 2.7 um and keep their number;
   the grid generator then puts a 1.6 um VDD strap into the channel (x 1,201.18 to 1,202.78 um) with 8 via4 to the
   met5 straps (floorplan checked).

r30: ``ctm`` with the met4 pitch of 54.3 um
-------------------------------------------

A clone of ef37548 with the one-line change to ``flow/ctm/setup.tcl`` (committed as is, byte for byte, in the
commit that adds this section), ``build/`` linked to an empty cache folder, ``make BLOCK=ctm THREADS=7
build/ctm/final.gds``; the clone was brought to 3ad7319 (no stage input changed) before its checks. Stage times:
place 235 s, tree 166 s, global route 1,110 s, route 2,055 s, ECO 2,862 s.

- Antennas: global route 1 jumper round of 345 jumpers on 317 nets and 3,774 diodes over five iterations, 247 nets
  on the final estimate; the route stage 342 nets after its first route, then 32, 7 and 0; the ECO stage 1 after
  its route and 0 after one round; 5,073 diodes in the final database (212 spare) on 1,142 nets, at most 55 on one,
  779 on clock nets.
- Setup at ss and hold at ff: global route +1.324 / -0.363 ns, route stage +1.434 / -0.153 ns, ECO +1.304 /
  +0.044 ns. The ECO stage's clock slew step buffered 7 root nets (54 pins over 0.70 ns on 13 nets); before its
  balance 3.450 ns rising insertion and 0.719 ns skew at ss, after it 3.450 and 0.527 ns (targets 3.40 and 0.50
  missed).
- ``signoff run signoff/ctm.toml -j 10 --record``: ``SIGNOFF PASS ctm: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record`` (lvs 638 s, drc 1,251 s). Setup +1.301 ns at ss (shift +4.552), hold +0.045
  ns at ff, clock slew 134.7 ps at tt, static drop 1.24% (22.3 mV) on VDD and 1.25% (22.5 mV) on VSS, both at the
  root buffers, 111.7 mW (57.9 mW in the SRAMs, 24.8 mW in the clock network), cell area 599,872 um2. It renewed
  ``ctm``'s rows of ``runs/signoff.csv``.
- Project checks, run beside the sign-off in one sequence (``antenna-gds``, ``scan-shift-sim``, ``reset-xsim``,
  ``stage-margins``, ``rc-check``, ``check-floorplan``, ``decap-bands``, ``check-spares``,
  ``check-spares-self-test``, ``clock-layers``), then ``clock-report`` and ``sram-paths`` on its parasitics, as
  ``make signoff`` runs them after it: the clock report within its limits at every corner (ss 3.454/0.529 rising,
  3.140/0.398 falling; tt 1.931/0.261, 1.824/0.241; ff 1.274/0.169, 1.243/0.169), SRAM read paths +4.347 ns, 8 of
  8 scan chains flush, reset simulation passed, RC check passed (worst 3.91%, 95th percentile 2.64%), floorplan
  check passed, decap 875.0 pF before the refill and 7,352.8 pF after, spare check passed (106 clusters, worst
  register 135.6 um) with its self-test. The antenna check's first start in that sequence ran the script of
  ef37548 and was stopped when the clone was brought forward; run again at 3c69327 it found no piece over its limit
  (worst met1 360 against 400, met2 356 against 400, met3 366 against 400, met4 5,187 against 5,740). Misses: the
  clock layer check (21 clock nets over 10 um of met1 and met2 a pin, worst clock slew 0.978 ns at
  ``clock_middle_13/A`` on the route stage) and the stage margins: tree to global route 2.548 ns against 1.8 ns on
  68 endpoint and mode pairs, and global route to route 1.461 ns against 1.3 ns on 4 (``buf_wr_words[77]`` and
  ``[109]`` of the cluster finder in both modes, which keep 5.2 ns of slack; not traced).

The IR fix costs the clock report 0.065 ns of rising insertion at ss against r28 (3.454 against 3.389 ns, 0.046 ns
inside the limit). The placement and the tree are r28's: the placement and tree stages' logs give the same
legalized wire length in both runs (2,230,419.5 and 2,454,561.7 um), and ``scripts/clock_report.tcl`` reads the
same estimate on both tree databases (3.322/0.506 ns rising, 2.989/0.409 ns falling at ss), that of r26's trial t2
on r25's placement; the databases differ in their grid. The difference lies in the routing around the moved met4
straps and in the ECO stage's clock steps, which buffered 7 root nets here against 3 in r28; it was not traced
further.

Release run and views of ``ctm`` on r30
---------------------------------------

A clone of 416b62d directly beside the lock folder, its ``build/`` linked to r30's folder. Every stamp of
``ctm``'s build (synthesis, technology set-up and all stages) matched the clone's inputs by content, so nothing
was built again.

- ``signoff run signoff/ctm.toml --release -j 8 --out build/signoff/ctm_release``: ``SIGNOFF PASS ctm: 30
  passed; not applicable: frozen, rebuilt, levels, faults`` in 20 minutes (lock 2 of 2, record 17 of 17, lvs
  636 s, drc 1,223 s). Its figures are those of the whole sign-off above (setup +1.3012 ns, hold +0.0449 ns,
  111.68 mW, 35,432 cells). The mutants check left, by the design's own bench, the general mutant 12
  (``write_empty`` stuck at 0 in bit 0 of slot 5's mask) and the control mutants 97 (``word_active`` stuck at 1)
  and 103 (``queue_left != 0`` stuck at 1), the three survivors that the specification, section Verification,
  explains.
- ``make views BLOCK=ctm THREADS=7`` (2.5 minutes, one corner a session, no stage rerun) wrote the views into
  ``build/ctm/views``. Liberty: the ``clk`` pin 0.0459 pF at ss, ``ring_clk`` 0.0133 pF; clock tree paths on the
  rising edge 2.674 to 3.203 ns at ss (falling 2.587 to 2.985), 1.529 to 1.790 ns at tt and 1.007 to 1.176 ns at
  ff on ``clk``, and 1.099 to 1.348, 0.628 to 0.778 and 0.418 to 0.521 ns on ``ring_clk``. LEF: antenna areas on
  335 signal pins; of the 220 inputs 187 reach 0.126 um2 of gate, 8 reach 0.248 um2 and 18 reach 0.743 um2, 83
  reach a diode, ``trk_data[0]`` reaches no cell; every pin stands where the integration guide's table puts it.
- Sign-off's clock check on r30: mean arrival over the 299 ``clk`` port registers 3.120, 1.774 and 1.183 ns at
  ss, tt and ff, over the 19 ``ring_clk`` ones 1.400, 0.802 and 0.535 ns; port skew 0.163 ns on ``clk`` and
  0.210 ns on ``ring_clk`` at ss.
- ``make clock-report-tree`` on the tree stage's databases of r30 (``ctm``) and r28 (``ctm8``), for the pending
  rows of the tree stage's targets: ``ctm`` 3.322/0.506 ns rising and 2.989/0.409 ns falling at ss, ``ctm8``
  3.323/0.436 and 3.045/0.380 ns, both latest on a gated branch of six stages through an arbiter clock gate;
  against the stage's 3.20 and 0.43 ns.
