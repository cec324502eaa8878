r10: closure run, resumed at the global-route stage, finished from the route stage
===================================================================================

``make signoff THREADS=8 BLOCK_CLOCK_BALANCE=none`` ran at commit e3026d8 in a second clone of the repository,
whose ``build/`` was a copy of r08's cache folder up to the tree stage (r08 itself had started from an empty
folder in a fresh clone). The stamps hash every stage's inputs: synthesis, floorplan, placement and the tree stage
were kept from r08, and the run started at the global-route stage. ``BLOCK_CLOCK_BALANCE=none`` is the default from
d554f73 on. The ECO stage stopped on its own clock check (below); the run was resumed at b736f8f, which finishes
from the route stage by default (``FINISH_FROM``), and went on through finishing, the GDS and the whole sign-off.

Flow
----

=============================== ============ ========= ======== ============ ==============================
Stage                           Setup ss     TNS       Hold ff  Time         Note
=============================== ============ ========= ======== ============ ==============================
placement (r08)                 +0.738       0         +0.052   399 s        as r08
clock tree (r08)                +1.134       0         +0.052   244 s        as r08
global route, before repair     -1.216       -4.845    +0.009   .            no overflow
global route, with diodes       -0.251       -1.758    -0.012   .            as r08
global route, final             +1.094       0         +0.165   3,109 s      as r08, 280 nets to the route stage
detailed route, extracted       +0.530       0         +0.091   3,946 s      0 markers, 0 antenna violations
=============================== ============ ========= ======== ============ ==============================

The global route repeated r08's figures to the picosecond. The route stage placed 26,598 decap cells, routed with no
marker after its first pass, and repaired antennas in three rounds: 267 nets, then 9, then 3, which the split gave
a buffer beside their drivers with 79,904 cells locked around the legalization, then none::

    antenna split: u_match_array.g_slot\[4\].g_engine.ax_square\[3\], 1 far sinks on antenna_split_1
    antenna split: net11584, 2 far sinks on antenna_split_2
    antenna split: fanout_net_850, 1 far sinks on antenna_split_3
    antenna split: 79904 cells locked while the new buffers were legalized
    check antennas: 0 nets violate the antenna rules, report in build/ctm/reports/5_route_antenna.rpt
    check routing: 0 router DRC markers, report in build/ctm/reports/5_route_drc.rpt

So r08's DRT-0206 stop is gone. The routed block holds 116,826 instances and 917,360 um2 of standard cells (decap
included), 56.6% of the core with the macros.

ECO stage
---------

On the route stage's extracted parasitics, setup and hold were met, but 1,180 pins broke the 0.75 ns slew limit and
one SRAM read-data pin its capacitance limit. The slow pins sit on long nets of the placement's fanout buffers
(``place*``, buf_2 and buf_4) and of the global route's wire repeaters (``wire*``, buf_12), most of them with 4 to 12
antenna diodes added after the global route's last ``repair_design``; the worst read 1.85 ns
(``place12955/X``, three loads).

The ECO stage repaired them to 268 pins on its estimate, added 8 cells, resized or moved 158 (up to 140.1 um),
unrouted 462 nets and routed them again to no marker, with one diode round for 9 antenna nets. Its check of the
clock nets then stopped it::

    check trunk: after ECO route, 2 nets keep their rule and width
    [ERROR FLW-0010] after ECO route: 2 clock nets open:
    clock_trunk_0_net: clock_trunk_0/Y
    clock_trunk_1_net: clock_trunk_1/Y

The incremental route rerouted both trunk nets, which no repair had touched, and left them open at their drivers,
as the route stage had done on r06 when a saved database was routed again. The block therefore finishes from
``5_route.odb``, and the slew misses stay for sign-off to judge.

Sign-off
--------

``signoff run signoff/ctm.toml -j 12 --record`` on the GDS finished from the route stage printed::

    SIGNOFF FAIL ctm (not signed off): 21 passed; failed: rtl, routing, antenna, lvs, parasitics, slack, clocks;
    open: electrical; not applicable: frozen, rebuilt, levels, faults, record

=============== ============================================================================================
Group           Result
=============== ============================================================================================
slack           every item passed: setup +0.530 ns at ss, hold +0.091 ns at ff, in both modes; the group
                failed only because the pending row ``ctm:slack`` no longer named a miss
antenna, rtl    passed likewise, failed only on their stale pending rows
drc             0 violations (2,474 s)
ir              VDD 1.741%, VSS 1.133% against 3%, at ``clock_root_1`` (SRAMs at 4 mW, estimate)
power           106.6 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate), 20.9 mW in the clock
electrical      open: slew over 0.75 ns on 1,180 pins at ss (worst 1.854 ns), 28 at tt and 3 at ff, and
                one SRAM read-data pin at 41.76 fF against 27.56 fF
clocks          slew at tt over 150 ps on 21 of 9,593 clock pins (worst 167.74 ps); port skew passed
routing, lvs,   3 nets open, one each at the input of the three antenna split buffers:
parasitics      ``u_match_array.g_slot[4].g_engine.ax_square[3]``, ``net11584``, ``fanout_net_850``
=============== ============================================================================================

The split buffers of the route stage's third antenna round are each joined on their output side and not on their
input: the router routed the rest of the net and left the new input pin alone, without a marker. The lock of the
other cells removed r08's DRT-0206, but the split itself does not route. r06's split, without the lock, had routed.

The pending list was then brought to these results (6879e32) and the whole sign-off run again on the same build.

A slip in the cache
-------------------

While the sign-off ran, ``make views THREADS=2`` was started on the same build. The thread count is part of every
stamp, so make began to rebuild the block from the floorplan at two threads: it rewrote ``1_floorplan.odb``,
``2_place.odb`` and ``3_cts.odb`` and their reports, and was stopped in its global route, before it wrote a
database. Those three databases, their reports and their stamps were copied back from r08's cache folder, from which
r10's had come; ``4_grt.odb``, ``5_route.odb`` and the final files had not been touched. The
views and the project's checks were then run by their commands, not through make.

Project checks
--------------

Run by their commands on r10's build (the make targets would have rebuilt after the slip above):

=================== ==========================================================================================
Check               Result
=================== ==========================================================================================
clock report        ss: 3.541 ns insertion, 0.773 ns skew, both over (3.5 and 0.6 ns); tt 2.037 / 0.442 ns and
                    ff 1.358 / 0.288 ns within; ``ring_clk`` 1.751 / 0.220 ns at ss. Latest branch at ss:
                    ``clock_trunk_0 0.383, clock_trunk_1 0.696, clock_root_5 1.455, clock_large_2 2.282,
                    clock_delay_7 2.587, clock_middle_8 2.984, clock_delay_125 3.331, clock_leaf_86 3.541``
stage margins       pass at every endpoint of both modes: worst loss 4.318, 2.303, 2.012 and 1.142 ns from
                    floorplan to detailed route, against 5.0, 2.4, 2.7 and 1.3 ns
rc-check            fail: the fitted table with the global-route estimate against the route stage's extraction,
                    on r10's 200 worst setup paths: worst 5.97%, 95th percentile 5.69%, mean -0.76%, 17 beyond 5%
scan shift          pass: 8 of 8 chains flush on ``final.odb`` (1,574 shifts at 50 ns, 232 s)
reset X simulation  pass (23 s)
check-floorplan     pass: floorplan, pins, layers and scan chains hold
=================== ==========================================================================================

Its first run took ``6_eco_failed.odb``, the highest-numbered database in the folder, and was run again with
``--odb``.

The latest branch at ss is the one that read latest at r08's global route: two padding buffers that the tree
stage added on the placement estimate make it late once routed. The RC table reads the routed paths 0.76% low on
average and up to 5.97% low at worst; it was fitted on r05's paths and is not refitted here.

Views
-----

``flow/scripts/views.tcl`` wrote the hand-off views from ``final.odb`` in ``build/ctm/views``, one corner a
session: the GDS, the LEF with antenna areas on 335 signal pins and 160 VDD and 160 VSS ports, Liberty and SPEF at
ss, tt and ff, both netlists and the SDC of each mode. Each session reports 274 drivers without parasitics in its
SPEF; this was not looked into further.

Second sign-off and the release run
-----------------------------------

With the pending list brought to the first run's results (6879e32), ``signoff run signoff/ctm.toml -j 8 --record``
on the same build printed::

    SIGNOFF OPEN ctm (not signed off): 24 passed; open: routing, lvs, parasitics, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every miss is on the pending list, and slack, antenna and rtl pass. ``runs/signoff.csv`` holds its recorded figures.

``signoff run signoff/ctm.toml --release -j 6``, started on the same build at the same time, printed::

    SIGNOFF FAIL ctm (not signed off): 24 passed; failed: routing, lvs, parasitics, clocks, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing open. Its ``record`` group compared the figures with the ``runs/signoff.csv`` of the
checkout, which still held r05's figures because the recording run had not yet written them (setup slack
0.530 ns against -0.654 ns recorded, four figures not listed). The release run was not repeated after the
record was committed.
