r11: closure run from a fresh clone, whole sign-off
===================================================

``make signoff THREADS=8`` ran at commit e1b14cb in a fresh clone of the repository, whose ``build/`` was a link
to an empty cache folder. It built every stage from synthesis to the GDS in one pass (2 h 14 min), then ran the
whole sign-off with ``--record`` and the project's own checks. While the flow ran, the pending list was brought to
the route and ECO stages' results (056a489) and pulled into the clone before the sign-off read it; no stage input
changed.

Changes since r10
-----------------

* The global-route stage repairs slew and capacitance once more after its antenna diodes and its route from
  scratch, with a slew margin of 35% and a capacitance margin of 25% (``grt_slew_margin``, ``grt_cap_margin``).
* The route stage routes the antenna split's nets again when they are open, then checks every signal net's wiring
  and fails on an open one.
* The ECO stage checks every signal net after its route and routes the open ones again in the same session.
* The block is finished from the ECO stage again (``FINISH_FROM = 6_eco``).
* Gated clock leaves span at most 250 um instead of 350 um.

Flow
----

=============================== ============ ========= ======== ============ ==============================
Stage                           Setup ss     TNS       Hold ff  Time         Note
=============================== ============ ========= ======== ============ ==============================
placement                       +0.738       0         +0.052   293 s        79,189 instances
clock tree                      +1.133       0         +0.051   155 s        340 gated leaves
global route, before repair     -1.240       -7.140    -0.057   .            no overflow
global route, with diodes       +0.111       0         -0.032   .            routed from scratch
global route, final             +1.106       0         +0.146   2,202 s      23 slew, 4 cap on the estimate
detailed route, extracted       +0.877       0         +0.133   3,977 s      0 markers, 0 antenna violations
ECO, extracted                  +0.876       0         +0.131   1,204 s      5 nets rerouted
=============================== ============ ========= ======== ============ ==============================

Synthesis took 2 min, the floorplan 24 s, finishing 47 s and the GDS 13 s. The global route's last
``repair_design`` left 4 slew and no capacitance violations on its estimate; the timing repair after it left 23 and
4. The route stage placed 26,796 decap cells and routed with no marker. Its antenna rounds went from 246 nets to
10, then 1 (``net12348``), which the third round split with a buffer beside its driver for its 10 far sinks and
the fourth round split again for one. The router then left the second split buffer's input unjoined, without a
marker, as in r10, and the stage's own check caught it and routed the net again in the same session::

    check nets: after the antenna split, net12348 leaves 1 pins off its wiring: antenna_split_220796/A
    check nets: after the antenna split, 2 open nets unrouted and routed again
    check nets: after the antenna split, 4 nets each joined to every pin
    check antennas: 0 nets violate the antenna rules, report in build/ctm/reports/5_route_antenna.rpt
    check nets: every signal net joined to every pin (52 s)
    check routing: 0 router DRC markers, report in build/ctm/reports/5_route_drc.rpt

The same net stands twice in the list of split nets, since both rounds split it, so the line counts it twice.

On the route stage's extraction, setup and hold were met with room, and 81 pins broke the slew limit at ss
(r10: 1,180). The ECO stage held the 1,492 clock nets and their drivers out of the repair, added one buffer and
moved or resized two cells, and left 55 on its estimate. Its incremental route rerouted ``clock_trunk_1_net``,
which no repair had touched, and left it open at its driver again; the new check routed it again in the same
session::

    check nets: after ECO route, clock_trunk_1_net leaves 1 pins off its wiring: clock_trunk_1/Y
    check nets: after ECO route, 1 open nets unrouted and routed again
    check nets: after ECO route, 1 nets each joined to every pin
    check trunk: after ECO route, 2 nets keep their rule and width
    check clock nets: after ECO route, 1492 clock nets each joined to every pin

The routed block holds 117,607 instances and 939,201 um2 of standard cells with decap, 57.1% of the core with the
macros; sign-off's ``cell_area_um2`` without fill and decap reads 607,327 um2.

Sign-off
--------

``signoff run signoff/ctm.toml -j 12 --record`` on the GDS finished from the ECO stage printed::

    SIGNOFF OPEN ctm (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels,
    faults, record

=============== ============================================================================================
Group           Result
=============== ============================================================================================
slack           setup +0.876 ns at ss, hold +0.131 ns at ff; shift mode setup +3.376 ns at ss
routing         pass: no open, no marker (r10: 3 nets open)
lvs, parasitics pass (r10: failed on the same 3 nets)
antenna         pass
clocks          pass: register clock pins at most 117.8 ps at tt against 150 ps (r10: 21 pins over), port
                skew 0.243 ns at ss
drc             0 violations (1,939 s)
ir              VDD 1.698%, VSS 1.131% against 3%, at ``clock_root_1`` (SRAMs at 4 mW, estimate)
power           106.7 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate), 20.8 mW in the clock
electrical      open: slew over 0.75 ns at ss on 55 pins in each mode, none at tt or ff, no capacitance miss
=============== ============================================================================================

The 55 slew pins lie on seven nets::

    ring_clk           port net into clock_ring_root_1 to 3        0.89 to 0.97 ns, no diode
    clock_root_2_net   clkbuf_16 into two large and two padding    0.84 to 0.86 ns, 1 diode
    net15530           buf_12 repeater, fanout buffers 701, 702    0.75 to 0.86 ns, 1 diode
    net16119, net15878 buf_12 wire repeaters                       0.84 to 0.85 ns, 11 diodes each
    net9865            clkbuf_8 placement buffer                   0.78 ns, 11 diodes
    net10863           buf_4 placement buffer                      0.76 ns, 5 diodes

The ECO stage holds the two clock nets out of its repair. The five signal nets carry antenna diodes, 40 of the 55
pins being the diodes themselves; the ECO stage's ``repair_design``, which keeps no slew margin and times
repaired nets on its estimate, left them. Giving the ECO's ``repair_design`` the global route's margins was tried
on r11's routing and made the block worse (``r12_eco_trial``); a buffer beside the ``ring_clk`` pin in the tree
was not tried.

Project checks
--------------

``make signoff`` ran them after the sign-off and ended ``signoff: failed: clock-report stage-margins rc-check``.

=================== ==========================================================================================
Check               Result
=================== ==========================================================================================
clock report        ss: 3.499 ns insertion (within 3.5 ns) and 0.655 ns skew (over 0.6 ns); tt 2.001 /
                    0.365 ns and ff 1.328 / 0.233 ns within; ``ring_clk`` 1.756 / 0.219 ns at ss. Latest branch at
                    ss: ``clock_trunk_0 0.376, clock_trunk_1 0.740, clock_root_5 1.438, clock_large_2 2.234,
                    clock_delay_2 2.540, clock_middle_8 2.950, clock_delay_264 3.290, clock_leaf_86 3.499``
stage margins       fail at one endpoint in both modes: from the tree to the global route,
                    ``u_cluster_buffer.buf_rd_words[49]`` (an SRAM read-data capture register) lost 2.805 ns
                    against 2.7 ns (4.869 to 2.063 ns); the other pairs held: 4.318, 2.313 and 1.210 ns against
                    5.0, 2.4 and 1.3 ns
rc-check            fail: on r11's own 200 worst setup paths, worst 8.52%, 95th percentile 4.25%, mean -0.30%, 2
                    beyond 5% (worst path to ``trk_ready``, 3.996 ns estimated against 4.368 ns extracted)
scan shift          pass: 8 of 8 chains flush on ``final.odb`` (1,574 shifts at 50 ns, 115 s)
reset X simulation  pass (8 s)
check-floorplan     pass: floorplan, pins, layers and scan chains hold
=================== ==========================================================================================

Each SRAM read port's clock pin arrives within -0.180 to +0.334 ns of the registers that capture its read data at ss, -0.099 to +0.192 ns at tt and -0.058 to +0.123 ns at ff (positive: the registers clock later).
Views
-----

``make views THREADS=8`` wrote the hand-off views from ``final.odb`` into ``build/ctm/views``, one corner a
session: the GDS, the LEF with antenna areas on 335 signal pins and 160 VDD and 160 VSS ports, Liberty and SPEF at
ss, tt and ff, both netlists and the SDC of each mode, with no driving cell on the clock ports. At each corner 274
drivers have no parasitics in the SPEF, every one without a load; no driver with loads and none partly annotated
(the check that fails on them had found r10's three open nets partly annotated). The port ``trk_data[0]`` reaches
no cell and carries no antenna area.

Release run
-----------

With the recorded figures committed (87f7096) and the pending row restated by net (0c0f956), ``signoff run
signoff/ctm.toml --release -j 8 --out build/signoff/release`` on the same build printed::

    SIGNOFF FAIL ctm (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
    faults

The release allows nothing open, so the one open group fails; ``record`` passed all 17 figures against the
committed ``runs/signoff.csv``, and DRC took 2,285 s. The block is therefore not released as signed off; the
views above are its hand-off.

Trials before the run
---------------------

Each change of the run was first tried on r10's databases, in sessions outside the flow.

Slew after the global route's last repair. Timed on the global-route estimate, r10's ``4_grt.odb`` broke the
0.75 ns slew limit at ss on 533 pins (worst 1.47 ns); the route stage's extraction of the same block broke it on
1,180 pins, sign-off's count. Over the 1,117 pins in both lists the extracted slew was 1.18 times the estimate at
the median, 1.42 times at the 90th percentile, 1.49 times at the 95th and 1.76 times at most. The global-route
stage's last ``repair_design`` now runs after the antenna diodes and the route from scratch, with a slew margin
of 35% and a capacitance margin of 25% (``grt_slew_margin``, ``grt_cap_margin`` in ``flow/ctm/setup.tcl``).

Open nets. A check of every signal net's wiring (``open_nets`` in ``flow/lib/wiring.tcl``: a net is open when
its pins and wire shapes form more than one connected piece) read r10's ``5_route.odb`` in 76 s and found 3 of
48,802 signal nets open: the three that sign-off's routing, LVS and parasitics checks had found. Routed again in a
new session, inside ``global_route -start_incremental`` and ``-end_incremental`` after their wiring was removed,
the three nets joined with no marker and no antenna violation; but ``clock_trunk_1_net``, which the trial had not
touched, was then open at 7 pins, without a marker. Unrouted and routed again in the same session, it joined
too: 0 of 48,802 nets open, no marker, no antenna violation, the trunk's rule and double width kept and every
clock net joined. The route stage now routes the split nets again when they are open and then checks every
net; the ECO stage checks every net after its route and routes the open ones again in the same session; and the
block is finished from the ECO stage again.

Clock slew at tt. r10's 21 register clock pins over 150 ps sat on gated leaves, some spanning over 350 um. With
the gated leaves limited to 250 um, the tree stage on r10's placement built 340 gated leaves instead of 211; the
latest sink at ss moved from 3.199 to 3.220 ns on the placement estimate, setup slack read +1.133 ns and hold
+0.051 ns, and one branch of 18 at the root level was padded instead of six. The placement estimate reads no
register clock pin near the limit in either tree, so it cannot judge the change; only the routed run does.

The routed clock path at ss on r10 (sign-off's slow SPEF): the ``clkbuf_16`` root stage drives 223 fF in
0.561 ns, a large stage 198 fF in 0.588 ns, a middle stage 132 fF in 0.479 ns and a leaf 53 fF in 0.291 ns; a
``clkbuf_2`` padding stage costs 0.295 ns. ``clock_trunk_1`` drives 18 loads and 369 fF, and the root buffers'
inputs see 0.444 ns of slew.
