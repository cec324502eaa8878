CTM implementation flow user guide
==================================

The calorimeter-track matcher was the first block of this flow, which takes SystemVerilog through Yosys and
OpenROAD to a GDS in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros). The flow is plain Tcl, one
OpenROAD session a stage, driven by make. This guide is for you if you start the next sky130 block with it. It
tells you which parts you can take as they are, which files you write for your block, and what went wrong on the
CTM and how it was fixed.

Figures carry the run that produced them in parentheses (runs r01 to r11, each with its own run record). The
closure run r11 is the routed run of the present flow, built in one pass from a fresh clone: it reached a GDS with
no open net, router marker, antenna or DRC violation, met setup and hold on sign-off's extraction, and ended
SIGNOFF OPEN with 55 pins over the slew limit at ss as the one open group.

Running the flow
----------------

Every stage reads the previous stage's database from ``$(BUILD)`` and writes its own, with a report of the 200
worst setup paths, the setup slack of every endpoint in both modes, the stage figures and a layout summary in
``$(BUILD)/reports``. A stage runs again only when the content of its inputs changes, not their dates. Give each
block and each experiment a ``BUILD`` of its own.

======================== =================================================================================
Target                   What it does
======================== =================================================================================
``tech``                 generates ``build/tech/setup.tcl`` and the SRAM run-time views from the kit
``synth``                synthesis into ``$(BUILD)/synth.v``, RTL list from ``design.json``
``floorplan``            outline, scan swap, macros, pins, taps, power grid
``place``                placement, scan stitching, port and fanout buffering, design repair
``cts``                  clock tree and setup repair against the built tree
``grt``                  global route, design, antenna and setup repair; before it, in a session of its own
                         (``grt_balance``), the block's clock balance on the global-route estimate
``route``                decap, detailed route, antenna repair, a check of every signal net's wiring,
                         renaming of nets that share an instance's name, extraction at the slow and fast
                         corners
``eco``                  clock slew step and clock balance, then electrical, setup and, last, hold repair on
                         the extracted routing, incremental route of the changed nets, antenna repair,
                         clock-net and signal-net checks, extraction again
``finish`` ``gds``       decap refill, filler, DEF, netlist and database from ``$(FINISH_FROM).odb``
                         (``6_eco`` by default, ``5_route`` to finish without the ECO stage), then the GDS
                         streamed by KLayout
``views``                hand-off views, one corner a session
``clock-report-tree``    insertion delay and skew of each clock on the placement estimate of the built tree
``clock-report``         insertion delay and skew of the final database on sign-off's SPEF, one corner a session
``clock-layers``         met1 and met2 wire per pin, clock slew and skew of the clock nets on the route stage's
                         own extraction at ss, before the ECO stage
``decap-bands``          decap count and capacitance by floorplan band at the route stage's fill, after its
                         antenna rounds, and before and after the finishing stage's refill
``eco-source``           the metal-only change of ``eco/$(ECO)`` applied to a copy of the sources, its
``eco-synth``            synthesis, the design and bench checks of the copy, and the metal-only ECO stage on
``eco-bench``            the final database with its GDS (``build/$(BLOCK)_eco``)
``metal-eco``
``check-floorplan``      the placed block against the floorplan and scan targets
``check-spares``         the spare clusters against their rule on the final database, or on ``SPARES_ODB``;
                         ``check-spares-self-test`` shows it failing on two doctored copies
``rc-paths`` ``rc-fit``  estimated against extracted delay of the 200 worst paths, and a new fitted RC table
``rc-check``             the fitted table scored with the global-route estimate on the run's own 200 worst
                         paths and held to 5%
``stage-margins``        slack lost at every endpoint from stage to stage against the block's ``margins.json``
``ci``                   the source-only sign-off checks, the flow to placement and the early sign-off
``signoff``              everything to GDS, the whole sign-off and every project check
======================== =================================================================================

``THREADS`` sets the thread count of every stage (8 by default). Pass the same value on every run you compare,
because results can differ from one thread count to another.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage routes, repairs slew and capacitance, adds antenna diodes and routes again from scratch,
because timing repair right after antenna repair stops with EST-0104. On the final wires and diodes it repairs
slew and capacitance again, then setup. It repairs no hold, since hold is repaired once, in the ECO stage (see
Clock nets and hold below). That last ``repair_design`` keeps the block's margins
``grt_slew_margin`` and ``grt_cap_margin`` (35% and 25% on the CTM, in ``flow/ctm/setup.tcl``), because the
global-route estimate reads slew low: on r10, 533 pins broke the slew limit at ss on the estimate and 1,180 once
extracted, and over the 1,117 pins of both lists the extracted slew was 1.18 times the estimate at the median,
1.49 times at the 95th percentile and 1.76 at most. r10 repaired before its diodes and read 1,180 pins over the
limit at sign-off, most of them on nets carrying 4 to 12 diodes. The stage prints the slew and capacitance
violations on its estimate after each repair (``route electrical:`` lines). On r11 the repair left 4 slew pins on
the estimate, and the route stage's extraction read 81 pins over the limit at ss where r10's read 1,180.

The SRAM obstructions on met2 and met4 end 0.62 um inside the macro's pin edge, and the floorplan puts that edge
0.8 um past a gcell edge. The global router takes a track as blocked across a whole gcell row if an obstruction
touches it, so it saw about one met4 track a pin leaving the pin row. On r11, read-data nets of 11 um then ran
along the row on met3 for up to 420 um, and ``repair_design`` filled those detours with wire repeaters. The stage
therefore routes from scratch with each such macro moved by its sliver (0.18 um on the CTM), so that the
obstruction ends on the gcell edge, and then puts it back. After each route from scratch it fails if a macro
output net's guides span more than twice its pins' span plus 40 um. On r11's tree database (trial t-detour5) the
worst read-data guide span fell from 248 to 28 um, and no net of 244 was over the limit, against 5 before.

The route stage places decap, routes in detail and repairs antennas in up to six rounds; from the third round a
net still in violation is split by a buffer beside its driver. Each round's incremental route can push a
neighbour over: in trial t-r1 (``ctm8``) the fourth round split ``fanout_net_941`` and its route left
``fanout_net_945`` 7% over its met3 side-area ratio, where the stage had stopped after four. The decap fills the free rows, so before each
diode round the stage removes the decap within 5 um of every violating pin, and the diodes find sites there. A
net that a split buffer drives is never split again: on r13 the fourth round split one such net a second time,
and the router stopped on its own connectivity check (DRT-0206). The split buffers' nets are then checked and, if
open, routed again in the same session. Nets that the sixth round still leaves over the antenna rules
go on to the ECO stage in the saved database, and the stage says how many. Each ECO route (the clock slew step,
each clock balance and the ECO repair) counts the violations on the wires that it keeps before it routes, and
stops only if its route and rounds leave more (``judge_antennas`` in ``flow/lib/wiring.tcl``); what is left at
the end is listed by sign-off's antenna check and by ``make antenna-gds``. Last, the stage checks the wiring of
every signal net and fails, leaving ``5_route_failed.odb``, if one is open. On r10's routing this check read 48,802 nets in 76 s and found the three
nets that sign-off had found open. On r11 the fourth antenna round split ``net12348`` a second time, the router
left the new buffer's input unjoined again, and the stage routed the net again in the same session: it joined,
its antenna violation went with it, and the check of every net passed in 52 s. Sign-off's routing, LVS and
parasitics groups passed on r11.

Antennas
~~~~~~~~

The kit's cell LEF gives ``sky130_fd_sc_hd__diode_2``'s ``DIODE`` pin an ``ANTENNAGATEAREA`` of 0.4347 um2, equal
to its diffusion area, though the cell has no gate. ``check_antennas`` and ``repair_antennas`` divide a piece's
side area by every gate area on it, so with that LEF each diode lowered the ratio as well as raising the limit,
and a repair by diodes alone passed its own check while the GDS broke the rule. The test layout
``tests/antenna/bad.def`` shows it: an inverter input with one diode joined on met1 and 600 um of met3, its
driver joined through met4 only, reads 1,409 against 2,774 in ``check_antennas`` on the kit's LEF and 3,883
against 2,774 on its GDS. ``flow/tech/make_tech.tcl`` therefore writes a run-time copy of the cell LEF without
that one line, and every stage reads it; the database carries the corrected master, so sign-off's
``check_antennas`` on the final database counts a diode as diffusion only too. With a diode worth 174 of ratio on
met1 to met4, a long piece needs a layer jump or a split rather than diodes: the repair's default inserts jumpers
before diodes, and the route stage splits signal nets from its third round.

``scripts/antenna_gds.py`` (``make antenna-gds``, one of the project's checks after sign-off) checks the rule on
the final GDS itself, with the metal and gates inside the cells and SRAMs. For each metal it extracts the layout
with the conductors up to that metal only, so that each net of the extraction is one piece as it stands when
that metal is etched, and a driver or diode counts only once a metal at or below joins it. The ratio is the
metal's merged perimeter times its thickness over the poly-over-diffusion area; the limit is the technology
LEF's ``ANTENNADIFFSIDEAREARATIO`` at the piece's source and drain area. It names each piece by its gate pins and
their nets in ``final.v``, and gives each metal's worst ratio against its limit. It checks met1 to met5 side
areas only, not li1 (the cells' own) or the cut area ratios. ``make antenna-self-test`` (in ``make ci``) requires
it and ``check_antennas`` on the flow's LEF to fail ``bad.def`` and pass ``good.def`` (150 um of met3), and
``check_antennas`` on the kit's LEF to pass both.

The SRAMs' own input wiring is short: extracted from the kit's GDS of ``sky130_sram_1kbyte_1rw1r_32x256_8``, an
address pin joins about 110 um2 of met3 side area and 0.60 um2 of gate inside the macro, a ratio of 183. The
flow's 0.06 um2 on each SRAM input is therefore stricter than the macro for any outside wire, and the check on
the GDS, which reads the macro's real gates, is the judge.

ECO stage
~~~~~~~~~

The ECO stage (``make eco``) starts with its clock steps, each in a session of its own (``ECO_STEP=clock``)
that opens the database the step before saved, with its extraction. The first opens ``5_route.odb``, times it on
extracted parasitics at the slow and fast corners, buffers every clock net whose pins read over ``slew_target``
on that extraction with a ``clkbuf_16`` (``clock_eslew_*``), routes, saves ``6_eco_clock_slew.odb`` and
extracts it. The second balances the core clock on that extraction (``flow/lib/clock_eco.tcl``, described in the Calorimeter-track matcher specification, section
Balance on the routed tree). The balance judges every sink on both edges. Each balance round routes the changed
clock nets, checks them, saves ``6_eco_clock_N.odb``, extracts it in a session of its own and reads the arrivals
again, and ``reports/6_eco_clock_balance.txt`` lists every edit with both edges. When a balance round ran, a
further slew step and, if it added a buffer, a further balance follow, each again in a session of its own. Each
step leaves ``reports/6_eco_clock_*.result``, naming the database it saved last, and the stage opens that
database for the repair. On r25's ``ctm`` routing, the first balance round's incremental global route crashed
OpenROAD twice in the session that had routed the slew buffers, and passed in a session opened on the saved slew
database. The settings are the ``clock_*`` keys of ``flow/ctm/eco.tcl``. The stage then repairs slew and capacitance and setup at the slow corner, then the
slew of data nets on the extraction (below), and last hold at the fast corner, each to the 0.05 ns margins in
``flow/ctm/eco.tcl``. Repaired nets are timed on estimated wires until the stage extracts
again, and sign-off extracts on its own, so the margins cover that difference. Only new and resized cells are
legalized, because every other cell is locked for the detailed placement. The stage then removes the wiring of
each net whose pins changed or moved, routes those nets incrementally, repairs antennas, extracts again and writes
``6_eco.odb`` with ``6_eco_slow.spef`` and ``6_eco_fast.spef``. ``finish`` reads ``6_eco.odb`` and the ECO
route's marker report.

The route stage fills the free rows with decap, so a cell that the repair adds or resizes finds no free site
beside it. The stage therefore removes the decap within ``decap_clearance`` (10 um) of each such cell before the
legalization, and it fails when a legalization moves a cell further than ``max_displacement`` (50 um). Without
this, trial r12's legalization moved resized registers up to 246 um.

The stage's ``repair_design`` reads slew on its own wire estimate, which on r11 read five nets with antenna diodes
within the limit where the extraction read up to 0.86 ns. After the repair, the stage therefore lists the pins that
the timer reads over ``slew_target`` (0.70 ns, some 7% below the limit), mostly on the route stage's extraction,
and repairs them locally (``repair_slew_locally`` in ``flow/lib/slew_eco.tcl``). Each data net gets one ``buf_8``
that drives its late pins; a clock net is left to the clock step, which repairs it the same way with a
``clkbuf_16`` before the balance. The buffer goes into the free row stretch
nearest to the middle of the line from the driver to those pins, or to a point further along it, in place of the
decap cells there, and no other cell moves. It fails when no stretch lies within ``max_displacement``. After the
ECO route and extraction, the stage lists the pins over the target again on its own extraction, and repairs them
the same way in a session of its own (``ECO_STEP=slew``), at most ``slew_rounds`` (2) times, until a round adds
no buffer. Each round routes only the changed nets and checks every net, as below. On r11's ECO database
(trial t-slew1) one round added 14 buffers on 14 nets, 12.6 um at most from their points, in place of 19 decap
cells, and the extraction then read no pin over the limit where it had read 55. Setup at ss went from +0.876 to
+0.809 ns and hold at ff from +0.131 to +0.111 ns.

The clock nets and their drivers are held out of the repair, and the stage stops if the repair changed a trunk
net. Before and after the route it checks that every clock net joins all its pins and that each trunk net keeps
its ``clock_trunk`` rule at double width on met3 and met4. After the route and its antenna rounds it checks the
wiring of every signal net, clock nets included: a net is open when its pins and wire shapes fall into more than
one connected piece (``open_nets`` in ``flow/lib/wiring.tcl``). Open nets lose their wiring and are routed again
in the same session, inside ``global_route -start_incremental`` and ``-end_incremental``, at most twice
(``join_open_nets``). The stage fails on a net still open, a lost rule, a router marker, an antenna violation or
a line of the router's report that it cannot read, and a failed run leaves ``6_eco_failed.odb`` for inspection.

``ctm``'s ECO settings (``flow/ctm/eco.tcl``) hold the clock trunk out of every detailed route and every antenna
repair of the stage, the clock steps' included (trunk shield). Before each route the clock guides are lifted as
usual; then each routed trunk net gives up its pins, its guides and its wiring for the route, and routing
obstructions stand in place of its wires and vias, so the router routes round the trunk and can neither rip it
up nor route it again. After the route every trunk net gets its pins, guides and wiring back, and the stage fails
if one was wired meanwhile or its wiring changed. The antenna repair is held the same way, since its incremental
global route rerouted trunk nets whose pins the shield had given back and left them without wiring (r27), and
the stage fails if the repair changed a trunk net's length. Markers that the route leaves with the trunk held are routed
once more with the trunk given back, and the stage fails when a trunk net's routed length grows by more than
``trunk_length_tolerance`` (2%). Without the shield, on r26's routing, the clock slew step's first route ripped
up all four trunk nets where the new root nets crossed them, left ``clock_trunk_0_net`` open at its driver and
put an antenna violation on ``clock_trunk_end_2_net``, whose repair routed it again with 2.2 mm more wire (run
record r26); with the shield, the step left the rising insertion at ss at 3.424 ns against 3.736 ns. Holding the
trunk as special wiring instead made the router abort after its route (run record r27). ``tests/flow/trunk_shield.tcl`` exercises the shield on a routed database with the router replaced by
stubs: a route that leaves the trunk alone must give it back unchanged, and a router that wires a held trunk net
and a second route that lengthens a trunk net must stop the stage.

Like the route stage, the ECO stage renames every net that shares an instance's name before it extracts. SPEF
writes the inner nodes of such a net as ``NET:N``, which the reader takes for pin ``N`` of the instance
(STA-1652), so the net loses its parasitics. On r06, 1,014 nets were affected, every clock-tree net among them.
When nets are renamed, the stage extracts the routed database again in a session of its own instead of reading
the route stage's SPEF.

To check a database without repairing it, run the stage with ``ECO_STEP=check`` and ``ECO_INPUT`` set to the
database. ``ECO_TRUNK_NETS`` names further nets that must carry the trunk rule, and ``ECO_DRC_REPORT`` a router
report to read.

=============================== ========================== ========================== ============================
Step                            Setup WNS at ss            Hold WNS at ff             Timed on
=============================== ========================== ========================== ============================
r06 routing, before the ECO     -0.654 ns                  -0.012 ns                  extracted parasitics
r06 routing, after the repair   +0.051 ns                  +0.050 ns                  estimate on repaired nets
after the ECO route             not reached                not reached                router stop DRT-0206 (r07)
r10 routing, before the ECO     +0.530 ns                  +0.091 ns                  extracted parasitics
r10 routing, after the repair   +0.626 ns                  +0.070 ns                  estimate on repaired nets
after the ECO route             not timed                  not timed                  both trunk nets open (r10)
r11 routing, before the ECO     +0.877 ns                  +0.133 ns                  extracted parasitics
after the ECO route             +0.876 ns                  +0.131 ns                  extracted parasitics (r11)
=============================== ========================== ========================== ============================

On r10 the stage repaired 1,180 slew pins to 268 on its estimate with 8 new and 158 resized or moved cells, and
routed the 462 unrouted nets to no marker and, after one diode round, no antenna violation. Its check then found
both trunk nets open at their drivers: the incremental route had rerouted them although no repair touched them.
r10 was therefore finished from the route stage (``FINISH_FROM = 5_route``).

On r11 the stage repaired 81 slew pins to 55 with one new buffer and two resized or moved cells, and routed five
nets. Its route again left ``clock_trunk_1_net`` open at its driver, which no repair had touched; the check found
it, routed it again in the same session and the net joined, with its rule and width. Sign-off then counted the
same 55 pins at ss: the two clock nets that the stage holds out of repair, and five signal nets with antenna
diodes that its ``repair_design`` read within the limit on its own wire estimate. With the global route's
margins in that repair (trial r12), the stage added 44 cells and resized or moved 765, the legalization moved
resized registers up to 246 um because every other cell was locked, and after the route of 2,033 nets the
extraction read -4.208 ns of setup at ss and 560 slew pins. The margins were taken out again.

Clock nets and hold
~~~~~~~~~~~~~~~~~~~

After the tree stage, no data repair (slew, capacitance, setup or hold) puts a cell on a clock net or sizes a
clock cell, in any block. A clock net's slew is repaired by the ECO stage's clock step before the balance, and
hold is repaired once, last, in the ECO stage on the balanced clock. In r17 the ECO stage's slew repair put a
``clkbuf_16`` on ``clock_root_9_net`` after the hold repair; it moved the capture clock of
``u_ctm.u_cluster_finder.queue[3][15]`` by 0.1 ns and sign-off read -1.3 ps of hold. Hold repair in the earlier
stages was given up too: r17's global-route stage repaired hold on its estimate to a 0.2 ns margin and added about
5,300 ``dlygate4sd3_1`` cells to ``ctm8``, two of them on ``u_ctm.u_cluster_finder.div_x_rem[4][11]``, whose hold
slack at ff was +0.196 ns before the repair. Each costs 1.2 ns of setup at ss for 0.34 ns of hold at ff, and that
endpoint lost 2.487 ns of setup between the tree and the global route.

Every stage after the tree notes the clock network once its own clock edits are done, and checks it again before
it saves: each cell reached from a clock port through ``A`` or ``CLK`` inputs that drives on (``X``, ``Y`` or
``GCLK``) must be one it noted, with the same master (``flow/lib/clock_guard.tcl``). The stage stops on a new or
resized cell and prints it with its net. To compare two saved databases, run ``flow/scripts/clock_guard.tcl``
with ``GUARD_STEP=note`` on the earlier one and ``GUARD_STEP=check`` on the later one, with ``GUARD_ODB`` and
``GUARD_LIST`` set. On r17's ``ctm8`` it read 1,786 clock cells on the balanced database and failed on
``6_eco.odb`` with the 8 slew buffers that the data repair had put on root nets.

Clock nets on the clock layers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``set_routing_layers -clock`` does not keep a clock net on the clock layers. The global router applies the range
only to clock nets that reach no register clock pin, so every leaf is routed as a signal, and where met3 and met4
are full it puts the runs of the other clock nets on met1 and met2 as well. The rule of this flow is that every
clock net runs on met3 and met4 beyond its pins' access. ``route_detail`` in ``flow/lib/clock_guard.tcl`` stands
in for ``detailed_route`` in the route stage, the ECO stage and the open-net repair, and first calls
``lift_clock_guides``. That procedure moves each clock net's global-route runs on met1 and met2 to the clock layer
of the same direction, with a via stack at both ends of each moved run, and then trims the guides below the
clock layers to the net's pins, widened by 2 um. It leaves none in a gcell where the net has no pin. Without the
trim, the detailed router joined neighbouring registers on met1 and met2 through the whole-gcell access guides.
Note that the detailed router still leaves its guides where met3 is crowded, so check the result with ``make
clock-layers``, which reads met1 and met2 wire per pin and the clock slew on the route stage's own extraction and
prints the skew there on each edge.

On r18's ``ctm8`` global-route database (trials t-l1 and t-l2 in run record r21), the lift took the clock nets'
met1 and met2 wire from 175 to 93 mm and the trim to 65 mm, the nets over 10 um a pin from 660 to 78 and 18, and
the worst clock slew at ss from 1.158 to 0.846 and 0.710 ns. The router finished with no marker in both trials,
but with the trim the clock nets reach their pins straight from met3, and three antenna rounds were needed where
r18 and t-l1 took two.

A trial on r10's databases (recorded with run r11) showed that such opens close when routed again in the session
that left them. The full check found 3 of 48,802 signal nets open on r10's ``5_route.odb`` in 76 s, the same
three that sign-off found. Routed again in a new session, the three joined with no marker and no antenna
violation, but ``clock_trunk_1_net``, which the trial had not touched, was left open at 7 pins without a marker.
Unrouted and routed again in that same session, it joined as well: 0 of 48,802 nets open, no marker, no antenna
violation, the trunk rule and width kept. The ECO stage therefore checks every net after its route and routes
the open ones again before it saves, and ``make signoff`` finishes from the ECO stage again
(``FINISH_FROM = 6_eco``).

The ECO route on r06's routing reached no router marker, but the stage did not complete in that trial.

What you reuse
--------------

================================ ================================================================================
Part                             Contents
================================ ================================================================================
``flow/lib/stage.tcl``           opening and saving a stage, the three corners, the mode's SDC, the fitted RC,
                                 the stage figures, the layout summary, the endpoint slacks of both modes and
                                 ``remaining_margin``
``flow/lib/checks.tcl``          checks that stop a stage: unmatched SDC queries, unconstrained endpoints,
                                 macros, supply pins
``flow/lib/fanout.tcl``          placed buffer trees for wide nets and spread input ports, and SRAM output
                                 buffers
``flow/synth/synth.tcl``         synthesis, with registers of widened memory arrays named by element and bit
``flow/scripts/*.tcl``           the stage scripts, which read block settings only through ``::settings``, the
                                 ECO stage included
``flow/tech/make_tech.tcl``      the technology set-up, generated from the kit
``flow/tech/rc_fitted.tcl``      per-layer RC fitted to extraction on a routed run
``flow/lib/floorplan_bands.tcl`` the banded floorplan of macro rows and channels, with ``place_pin_group``
``flow/lib/clock_tree.tcl``      the clock tree: trunk, root, branch levels, gates and the balance at ss, set by
                                 the block's ``::clock`` array
``scripts/``                     the project checks (clock report, SRAM read paths, RC fit, stage margins, scan
                                 shift, reset simulation, congestion by band). The floorplan check holds the
                                 CTM's own pin edges.
================================ ================================================================================

No shared script names a block. The grid takes the macro masters, scan stitching the scan ports and chains per
clock, placement the held test ports and the ECO balance its clock from the block's setup. ``make`` takes the block
as ``BLOCK`` (``ctm`` or ``ctm8``), which selects the design description, the sign-off configuration,
``flow/BLOCK/`` and ``build/BLOCK/``. ``make signoff`` without ``BLOCK`` builds both blocks side by side, each with
``THREADS`` threads and its log in ``build/BLOCK.log``, after the shared technology set-up.

Technology set-up
~~~~~~~~~~~~~~~~~

``make tech`` runs ``flow/tech/make_tech.tcl``, which reads the kit and writes ``build/tech/setup.tcl``. Every
setting in it names what the kit installs, or removes from it and tightens it, and none adds to it. The flow
therefore never uses a cell, layer or spacing that the kit's rules or the sign-off would reject. Regenerate it
rather than edit it.

==================== =============================================================================================
Setting              Value and reason
==================== =============================================================================================
tracks               every routing layer's pitch and offset from the technology LEF, li1 to met5
site, taps           ``unithd``, ``tapvpwrvgnd_1`` every 14 um
don't-use            low-power and probe cells, the spare-cell macro and the kit's DRC exclusion list. Synthesis
                     also leaves out clock, delay, scan, latch, tri-state and multi-output cells, which later
                     stages place on purpose.
clock cells          ``clkbuf`` and ``clkinv`` of sizes 1 to 16. The CTM's tree uses ``clkinv_16`` on the trunk,
                     ``clkbuf_16`` below it, ``clkbuf_8`` and ``clkbuf_2`` to balance it, and ``sdlclkp_4`` as
                     the clock gate.
routing layers       signals met1 to met4, clocks met3 to met4, pins met3 (horizontal) and met2 (vertical). met5
                     is kept for the grid and for the chip above the block.
grid                 met1 rails, met4 and met5 straps and ring
layer RC             each corner from the kit's OpenRCX rules, for a minimum-width wire with a neighbour one free
                     track away on each side. Via resistance from the technology LEF.
SRAM views           run-time copies. The Liberty loses the 0.04 ns transition limit of the address and mask
                     pins, and the LEF gets ``ANTENNAGATEAREA 0.06`` on every input.
cell LEF             a run-time copy of the kit's, without the ``ANTENNAGATEAREA`` of ``diode_2``'s ``DIODE``
                     pin (see Antennas below). Every other kit cell's input already has a gate area.
==================== =============================================================================================

Synthesis
~~~~~~~~~

``make synth`` runs ``flow/synth/synth.tcl`` in Yosys with ``read_slang``. The memory passes can widen an
unpacked array so that one word holds several elements. The flip-flops are then named by word and bit, and a
register named ``col_count[0][2]`` held the RTL's ``col_count[1][0]``. The rtl check of sign-off paired the wrong
registers and found 469 of 9,697 differing (r05). The script therefore records the declared shape of every array
before synthesis, reads each array's widening factor between the coarse and fine steps, and renames each such
register to ``name[element][bit]`` after mapping. The renaming waits until after ABC, because any change to the
design ahead of ABC can change its result. Synthesis stops when a register does not fit its array. On a netlist
so built the rtl check proves 9,788 of 9,793 registers and passes.

Yosys merges registers that always hold the same value. If your RTL keeps copies on purpose, for example to
drive distant loads from registers of their own, put ``(* keep *)`` on the ``always_ff`` block of each copy. The
CTM gives each match engine its own copy of the chi-square cut in this way (Calorimeter-track matcher
specification, section Track pipeline).

Fanout buffering
~~~~~~~~~~~~~~~~

After global placement and scan stitching, ``buffer_fanout`` in ``flow/lib/fanout.tcl`` gives every input port
whose loads exceed the cluster size (24) or spread wider than 300 um a placed buffer tree, with one buffer beside
the pin at its top. Cell outputs with more than the fanout limit (64) get the same tree. The leaves use the
set-up's port buffer and the upper levels its ``_8`` size. The trees are needed because the case analysis of a
mode makes ``scan_en`` and ``test_mode`` constant, so neither ``buffer_ports`` nor ``repair_design`` touches
their nets. For the same reason the placement stage lifts the case analysis on both ports while
``repair_design`` runs and sets it again after.

``buffer_macro_outputs`` then puts a buffer just outside the halo of every SRAM output whose loads are not all
within 40 um. The placement estimate saw 11 fF on a read-data net whose routed load was 111 fF, against the pin's
limit of 27.6 fF. The scan stitching ends each chain on the flip-flop nearest its ``scan_out`` pin, with the
chain's gate and an output buffer of its own beside the pin.

=================================== ===================== =====================
Placed block at ss                  Previous flow         With the trees
=================================== ===================== =====================
``scan_en`` slew                    33.9 ns (r05)         0.555 ns
electrical violators                797                   14
=================================== ===================== =====================

Apart from the r05 slew, both columns were measured on r06's floorplan, where setup WNS after placement was
+0.427 ns with the trees.

``repair_design`` spaces its long-wire repeaters for slew and keeps the weak masters that meet it, so a chain
across the die ran at 1.84 ns a mm on ``ctm8`` (r22, slot 7's read address, ``buf_2`` cells driving 579 and 663 um).
After it, ``size_long_wire_buffers`` in ``flow/lib/fanout.tcl`` gives every buffer whose net spans more than
``long_wire_span`` (250 um) the ``long_wire_buffer`` master (``buf_8``), and so every weak buffer that drives one of
them. On r23's floorplans (trial t-s3) it sized 2,053 buffers on ``ctm`` and 2,447 on ``ctm8`` for 3.1% and 3.2%
more cell area, and the worst loss from the floorplan to placement fell from 4.471 to 3.428 ns and from 6.397 to
3.767 ns.

An SRAM blocks met1 to met4 over its whole area, so a net with its driver on one side of a macro and sinks on the
other must go round one of its ends, while the placement estimate, and every repair before the global route, runs
it straight over the macro. On ``ctm`` about 110 nets cross the extrapolation table between channels CA and CB;
with the short ways round it full, the router takes them 2 to 4 mm round (``scripts/route_detours.tcl`` lists
them), and the paths through them lost up to 3.045 ns from the tree stage to the global route (trial t-s3, margin
1.8 ns). Where a block's ``crossing_room`` is above 0, ``buffer_macro_crossings`` in
``flow/lib/macro_crossings.tcl`` gives every such net, before ``repair_design``, a buffer in the gap at the macro's
end that adds the least wire, at most ``crossing_room`` nets for each um of the gap's width, spread over a grid
beside the edge. The estimate then reads the way round, and the router follows the buffer. On ``ctm`` (t-g7, 237
nets) no chain across the table misses any more, and the worst loss to the global route is 2.358 ns on row B's SRAM
inputs, a cause not yet traced; setup after the global route reads +1.754 ns. On ``ctm8`` (t-g7b) one net per um
filled the gap between the tables, whose mouths hold slot 4's engine, and a path went round the gain RAM's far end
(3.030 ns against 2.3 ns), so ``ctm8`` sets 0. The room of a gap does not yet count the logic in and beside it.
Widening that gap to 180 um (t-g3) and moving logic to one side of the macro before legalization (t-g4, t-g5) did
not help; the figures are in ``runs/r24_trials.rst``.

Spare cells
~~~~~~~~~~~

Right after global placement and scan stitching, ``place_spare_clusters`` in ``flow/lib/spares.tcl`` lays
clusters of spare cells on a square grid over the rows and fixes them. They must come before the design repair:
laid after it, the timer of the same session took the flip-flops' tied inputs as unconstrained endpoints, and
``check_constraints`` stopped the stage. Each grid point takes the free place
nearest to it within half a pitch, clear of macros, their halos, taps and blockages. A point without one, or with a
cluster already that near, is left out. The stage then fails if a register lies farther than the reach from a
cluster (``check_spare_reach``). The specification gives the cluster's cells, ties, names and the figures of both
blocks (section Spare cells).

The spare gates and the tie nets are dont_touch, which OpenDB keeps in the database. Note that OpenDB then
refuses to connect a pin of a held cell, and ``global_connect`` passes over it, so the supplies are connected
before the hold. The spare flip-flops are not held, since the ECO stage's clock steps may move them with the
other loads of a leaf net. The tree library leaves them out of the root and the clustering and hangs each on the
nearest ungated leaf buffer once the leaves stand, because as sinks of their own they added some 59 leaves to each
tree and moved ``ctm8``'s root 173 um. A spare flip-flop that lies farther than a leaf's span (200 um) from every
leaf buffer, as in the corner clusters that no register is near, gets a leaf buffer of its own (``clock_leaf_N``
like the others), which stands beside the nearest buffer two levels above the leaves where the tree has such a
level or, in a tree with one branch level below the root as both blocks' trees now are, beside the nearest middle
buffer, and drives the wire to its spares itself. Such a branch skips a stage and arrives early, and the balance pads it. The run record r22
gives the three placements tried on ``ctm``'s tree: hung on a leaf up to 560 um away (r21) or clustered with the
other leaves, the spare flip-flops set the tree's latest sink, which no balance can make earlier. The tree stage lifts the hold on the spare cells while the tree is built, and
``pad_tie_cells`` in the stage library gives the spare tie cells no padding, since each stands fixed between its
two flip-flops and ``check_placement`` would report the padding as a violation.

OpenROAD's antenna repair unfixes spare flip-flops. When it puts a diode beside a pin, it sets the cells around the
diode back to PLACED after its legalization, fixed ones too, and the long nets of the spare leaves draw such diodes
(r22: 22 spare flip-flops of ``ctm`` and 16 of ``ctm8``). Every antenna repair of the flow therefore runs through
``repair_antennas_keep_spares`` in ``flow/lib/spares.tcl``, which fixes them again right after the repair once it
has checked that each still abuts its cluster's tie cell (``refix_spare_flops``), and stops if one has moved.
``save_stage`` stops on any spare cell that is not fixed, so no stage's database carries one PLACED. On r23's
global-route database of ``ctm``, rebuilt with the earlier flow, it stopped on ``spare_104_sdfrtp_1``.
The spare clusters' tie nets are held against the design repairs, and ``repair_antennas`` stops on a held net
when it gives it a diode (``ODB-0373`` on ``spare_104_hi`` in trial t-g3, a cluster between the tables), so the
same procedure frees the held spare nets for the repair and holds them again after it.

After the grid, ``place_spare_clusters`` adds a cluster at the free site nearest each register that no cluster
reaches within ``spare_fill_reach`` (140 um), searching the channels' soft blockages too, and stops if there is
none within that distance. The grid alone failed once the RC table of release 1.5 moved ``ctm``'s placement: a
register placed in the 60 um gap between the table and the gain RAM ended 166.4 um from the nearest cluster.

You set ``spare_pitch`` and ``spare_origin`` per block. Centre the grid on the core and check the worst distance
that the stage prints: at 190 um an open grid reaches 134 um, but a grid point that falls on a macro moves or
drops out, and on ``ctm8`` one origin 40 um off the centre left a register 192 um from its nearest cluster.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

A late change that fits the spare cells is made on a copy of a released database without touching its base
layers (``flow/metal_eco.mk``, ``flow/scripts/metal_eco.tcl``, ``flow/lib/metal_eco.tcl``). The change lives
under ``eco/NAME/``: ``change.patch`` against the released RTL, model, case generator and bench, and
``change.tcl``, the same change as gates on spare kinds. The released sources and scripts stay as they are, so
that make still rebuilds the released database.

======================== =================================================================================
Target                   What it does
======================== =================================================================================
``eco-source``           copies ``rtl``, ``tb``, ``model`` and ``tests`` to ``build/eco/NAME/src``, applies the
                         patch and generates the cases again from the patched model
``eco-synth``            synthesizes the patched RTL to ``build/BLOCK_eco/synth.v``, the reference of the
                         equivalence check
``eco-bench``            runs sign-off's design and bench groups on the patched sources
``metal-eco``            the stage: reads ``ECO_START`` (default ``build/BLOCK/final.odb``) and writes
                         ``build/BLOCK_eco/``
======================== =================================================================================

The stage copies the start database to ``start.odb`` (the reference of sign-off's frozen check), times it on its
own extraction, and maps each gate of the change onto a free spare of its kind in the cluster nearest to the
existing pins that the change connects to, then the next cluster. A spare is free while its inputs sit on its
cluster's tie nets and its output drives nothing. A spare flip-flop keeps its clock leaf. The stage then connects
the gates, moves the named existing pins, removes the wiring of every touched net (the new nets, the sources and
the tie nets that lost a pin) and routes them incrementally. It mends antennas by layer jumps first
(``repair_antennas -jumper_only``) and stops if that adds a cell; then it connects a free spare ``diode_2`` of the
nearest cluster to each net still in violation. The detailed route of a saved database can leave nets that nobody
touched open without a marker (the three clock trunk nets of ``ctm8`` in r22's rehearsal), so the stage then
checks every signal net and routes the open ones again. It stops on a router marker, an antenna violation, an open
net, and on any cell added, removed, moved, resized or turned, compared cell by cell with the start. It writes
``final.odb``, ``final.def`` and ``final.v``, and times the result on its own extraction, with the paths through
the new nets in ``reports/metal_eco_paths.txt``. It stops, before ``final.odb`` takes its name, on any slew or
capacitance violation, since only a new cell could mend one. Take a change's inputs from nets that can carry
the extra wire to the cluster, such as the output of a placement buffer, rather than from a weak gate (the
rehearsal's first try put 0.816 ns of slew on a ``nor2b_1``). The GDS follows ``final.odb``. ``reports/metal_eco.txt`` lists the spares used, the nets routed
again and setup and hold before and after.

The block's ECO configuration (``signoff/ctm8_eco.toml``) includes the block's limits, takes the patched sources as
its design and ``build/ctm8_eco/synth.v`` as the reference of the equivalence check, and keeps ``base_layers``,
``pins`` and ``outline`` and the met5 and via4 layers (the power straps) frozen against ``start.odb``. The
rehearsed change, ``eco/sync-lost`` (a sticky sync-loss flag in STATUS), is described in its own README.

Fitted RC table
~~~~~~~~~~~~~~~

The per-layer RC that the placer, the tree and the repairs estimate with is set by ``flow/tech/rc_fitted.tcl``,
which ``apply_tech_settings`` reads when it exists. The routing stages and ``make rc-check`` estimate the wires
with ``estimate_global_route_parasitics`` from the stage library. It runs ``estimate_parasitics -global_routing``
and then estimates every signal net whose pins lie within one gcell each way from its pin positions, because the
router wires each pin to its gcell's centre and adds about 9 um of met1 to every net. ``scripts/rc_fit.py`` wrote
the present table (attempt 2, 6c0946b) from the 200 worst setup paths of the func mode at ss of both blocks in
run r23, timed on the routed database with that estimate and on the route stage's own slow extraction; the table
before it was fitted the same way on r18. The wire R of met1 to met4 is
not fitted. It is taken from the extraction rules that the route stage uses (``--resistance-rules``), because the
path delays hardly depend on it. The table before it was fitted on r11 with the router's wiring alone, and its
layer R is given below.

====== ====================== ====================== ================= =================
Layer  R before (kohm/um, ss) R now (kohm/um, ss)    C r11 (pF/um, ss) C r18 (pF/um, ss)
====== ====================== ====================== ================= =================
met1   8.367e-04              1.665e-03              1.442e-04         1.685e-04
met2   8.044e-04              1.665e-03              1.202e-04         1.029e-04
met3   1.135e-04              2.322e-04              2.247e-04         2.272e-04
met4   1.141e-04              2.322e-04              1.450e-04         1.644e-04
====== ====================== ====================== ================= =================

The technology set-up takes each layer's R from the resistance column of the rules' capacitance tables, which is
half the wire resistance that the extractor applies at every corner. On r11 the estimate therefore read long nets
short. On the path to the output ``trk_ready``, ``net15863`` (838 um) has 1,390 ohm and 179 fF extracted against
638 ohm and 124 fF estimated, and its wire delay is 175 ps against 50 ps. Together with the next long net it
accounts for 0.36 ns of the path's 0.37 ns error. Of its 179 fF, 130 fF is coupling, 94 fF of it to two
neighbours running alongside on met1, which no per-layer value can carry. The r05 fit had left R near 1 because
the paths hardly constrain it.

``make rc-check`` scores the table on the 200 worst setup paths of a run's own routed database and fails when a
path is off by more than 5%, or when the stamps of the placement, tree and global-route stages do not list the
table with its present content, because only a run made with the table can judge it. A table is never scored on
the paths it was fitted on. The r05 table read worst 5.97% on r10 and 8.52% on r11 (2 of 200 paths beyond 5%,
the worst to ``trk_ready``). The present table read worst 8.19% on r14, 3.68% at the 95th percentile and +0.24%
on average, with 1 of 200 paths beyond 5% (to ``u_track_input.track_close_after``, 8.636 against 9.406 ns), so
the criterion is still missed. That path runs 46% on met1, and its met1 nets read 1.13 to 1.56 times the
estimate's wire C once extracted: coupling in dense met1, whose spread from net to net (0.87 to 1.49 times between
the 5th and 95th percentile on r14's paths) a per-layer value cannot carry. A per-layer C fitted to r11's nets
(trial t-rc5) read worse on r14 (12.99%, 7 paths beyond), because the global route puts 1.5 times the detailed
route's length on met1 and the fit lowers met1 C to make up for it (``scripts/rc_net_fit.py`` writes that table
and prints the spread by layer). The record of r14 gives the figures. On r18 the same table read 4.44% worst on
``ctm``'s paths (none beyond 5%) and 9.20% on ``ctm8``'s, where seven 2.3 ns paths from the ``cand_ready`` input
read up to 0.21 ns long on the estimate: a score on 200 paths moves with which paths the run's slack puts in the
sample, and a short path turns a small absolute error into a large relative one. Take the samples with
``make rc-paths BLOCK=ctm`` and ``make rc-paths BLOCK=ctm8``, fit one table on both with ``make rc-fit RUN=rNN``, and
score it on a later run. The check times the estimate through the extracted path's pins and to its
own edge at the endpoint. On r18 itself the r18 table read 3.94% worst on ``ctm`` (none beyond 5%) and 5.25%
on ``ctm8``, where the ``cand_ready`` path to ``u_ctm.u_output_queue.cand_data[7]`` is the one beyond 5%.

Attempts at ``ctm8``'s miss. On r22 the r18 table read 5.81% on ``ctm8`` (8 paths beyond 5%) and 3.12% on
``ctm``: 94 to 101% of each ``ctm8`` path's error sat on five or six met2 nets of 450 to 580 um, read at 0.103 fF
a um against 0.152 to 0.195 fF extracted. Attempt 2 refitted one table on both blocks' r23 paths, which raised met2
C to 0.125 fF a um and lowered met1 C from 0.169 to 0.146 fF a um. On trial routes made with it, ``ctm8`` reads
4.05% (t-r1, none beyond 5%) and ``ctm`` 5.15% (t-r2, one path): ``ctm``'s worst path carries 0.175 ns of its
0.516 ns on one met1-heavy fanout net of 3.4 mm whose wire C the table now reads 12% short
(``runs/r24_trials.rst``). One per-layer table does not hold both blocks' paths. Attempt 3 acts on the routing
side, keeping long nets off met2 through the global route's layer assignment; it has not been made.

Stage margins
~~~~~~~~~~~~~

Every stage writes the setup slack of every constrained endpoint, worst over the corners, in both modes, to
``reports/STAGE_endpoints_MODE.csv``. The other mode is timed in a session of its own on the saved database, with
the same parasitics. The global-route stage is the exception: it lifts the clock guides to met3 and met4 and trims
their access pieces to the pins before it saves, and an estimate made on those guides leaves the clock nets almost
without load (r22: a launch clock 1.243 ns early in shift mode). So it writes ``4_grt_timing.odb`` before the lift,
and the other mode is timed on that, with the SDC read again on the estimate in both sessions because the port
budgets follow the tree. A func session on it matches the stage's own figures within 0.9 ps on ``ctm``
(``runs/r23_trials.rst``).
``flow/BLOCK/margins.json`` gives the most slack any endpoint may lose from each stage's database to the next. Each
margin is set from the cause of the stage's loss on r11, over every endpoint of both modes, and the causes that are
removed before their stage are left out. Scan pins count in the shift mode only, and only from placement on,
because the chains are stitched there.

=============================== ======== ============ ================ =====================================
From stage to the next          Margin   Worst loss   99th percentile  Left out (r11)
=============================== ======== ============ ================ =====================================
floorplan to placement          5.0 ns   4.318 ns     1.956 ns         nothing
placement to clock tree         1.8 ns   2.313 ns     1.361 ns         clock-gate enables, given the gates'
                                                                       latency before the tree
clock tree to global route      1.8 ns   2.805 ns     1.380 ns         SRAM read-data repeaters on a global
                                                                       route detour, now removed
global route to detailed route  1.3 ns   1.210 ns     0.374 ns         nothing
=============================== ======== ============ ================ =====================================

The causes of each loss are given in the Calorimeter-track matcher specification, section Stage margins. Read the
margins as a budget. ``remaining_margin`` in the stage library returns the sum of the margins from a stage on,
and the stage's ``repair_timing`` keeps that much setup slack.

============== ================================== =========================================
Stage          Repair                             Setup margin kept on the CTM
============== ================================== =========================================
place          ``repair_design``, long-wire       none
               buffers sized
cts            ``repair_timing``                  3.1 ns, the sum still to come
grt            ``repair_timing``                  1.3 ns, the detailed route's own margin
eco            ``repair_timing``                  0.05 ns on extracted parasitics
============== ================================== =========================================

The tree stage's repair to the full 3.1 ns took 333 s on r11's placement (trial t-rep1), for 670 endpoints, 114
buffers and 1,009 cells sized up. Before, the repair was capped at 1.3 ns, because the old sum of 4.0 ns had left
1,161 endpoints and the repair had not ended its first pass after five minutes.

``make stage-margins`` compares every endpoint across each stage pair and prints each pair's loss percentiles. It
fails when an endpoint loses more than its margin, or when a report is missing, cut short or cannot be read. An
endpoint that first appears at a later stage is held to the margins from that stage on, and one missing at a stage
in between to the sum of the margins it spans. The check names the endpoints that appear or disappear: on r11 the
eight ``scan_out`` ports from placement and 37 antenna diode pins from the global route, both in the shift mode. On
r11, under the margins then in force (5.0, 2.4, 2.7 and 1.3 ns), one endpoint broke the tree's margin:
``u_cluster_buffer.buf_rd_words[49]`` lost 2.805 ns from the tree to the global route on a read-data detour.

Clock insertion before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the tree is built, the SDC gives ``clk`` an ideal latency equal to the insertion the tree is built for,
``::clock_insertion_estimate`` (3.0 ns on the CTM), and ``rst_n`` the same input delay. Once the tree exists,
``rst_n`` counts from the registers' mean clock arrival while its ``set_max_delay -ignore_clock_latency`` bound
ignores the capture latency, so without the estimate the reset paths lose that latency at the tree. On r06 the
loss of the reset synchronizer and the asynchronous set and reset pins fell from 3.6 ns to 1.7 ns with it.
Register-to-register paths do not change, because launch and capture move together.

The SDC applies the estimate only while ``::clock_tree_built`` is 0, as ``open_stage`` sets it for the stages
before the tree, so sign-off and every stage after the tree read the constraints unchanged. Set
``::clock_insertion_estimate`` to your own tree's expected insertion before the SDC is read.

Your block's own files
----------------------

The stages source four files of your own, named by make variables, and your SDC.

=================== ============================ ================================================================
Variable            CTM file                     What it does
=================== ============================ ================================================================
``DESIGN``          ``design.json``              the design description: top and RTL files for synthesis
``BLOCK_SETUP``     ``flow/ctm/setup.tcl``       sets ``::settings``: top name, netlist, macros, outline, bands,
                                                 grid, scan and test ports, placement and routing settings. It only
                                                 sets values.
``MARGINS``         ``flow/ctm/margins.json``    the block's stage margins
``BLOCK_FLOORPLAN`` ``flow/ctm/floorplan.tcl``   sizes the die, places the macros (FIRM), adds soft blockages,
                                                 places every signal pin, inserts taps and writes
                                                 ``reports/floorplan.json``
``BLOCK_CLOCK``     ``flow/ctm/clock.tcl``       builds the clock tree
``BLOCK_ECO``       ``flow/ctm/eco.tcl``         repair margins, buffer limits (``hold_buffer_percent`` for the
                                                 one hold repair), antenna rounds, reported modes and the clock
                                                 balance's targets and steps of the ECO stage
``SDC_FUNC``        ``constraints/*.sdc``        the SDC of each mode, arranged by clock and interface, and
                                                 ``SDC_SHIFT`` likewise
=================== ============================ ================================================================

The floorplan file runs after the scan swap, on a linked design with a provisional outline that it replaces.
Stop it with ``utl::error`` whenever a macro or a port cannot be placed, as the CTM file does, because a stage
that goes on with a missing pin costs a whole run.

The stage scripts read these keys of ``::settings``: ``design``, ``netlist``, ``utilization``, ``aspect``,
``core_margin``, ``macro_halo``, ``ring_width``, ``ring_spacing``, ``ring_offset``, ``rail_width``,
``strap_width``, ``met4_pitch``, ``met5_pitch``, ``place_density``, ``fanout_limit``, ``fanout_cluster``,
``sequential_cells``, ``route_adjustments``, ``macro_masters`` (the grid's macro rings), ``scan_enable_port``,
``test_mode_port``, ``scan_in_port``, ``scan_out_port``, ``scan_chains`` (clock port and chain count, in chain
order), ``async_input_ports`` and ``balanced_clock``. Everything else in ``setup.tcl`` is for your own floorplan
and clock files. A top that only wraps one instance, as ``ctm8_top`` does, is passed through by synthesis, which
then counts the units below it.

Clock tree
~~~~~~~~~~

For a small block, ``clock.tcl`` can be a single ``clock_tree_synthesis`` call with the set-up's clock buffers.
The CTM builds its own tree, because OpenROAD's builder put its registers twelve buffers deep. The tree is built
on the placed database and balanced at ss on the placement estimate with the fitted RC table.

The root stands at the mean position of the registers and SRAM clock pins, gated ones included, moved to the
nearest free row site. A trunk of ``clkinv_16`` repeaters, about one every 1,000 um and always an even number so
that the polarity holds, runs from the ``clk`` pin north up the west column and east to the root. An inverter is
one stage where a clock buffer is two, which took 0.4 ns off the insertion at ss on r06's placement. Below the
root, ``clkbuf_16`` stages fan out as follows.

============== ============================================ ==========
Level          Drives                                       Span
============== ============================================ ==========
root           up to 8 middle buffers or clock gates        1,200 um
middle         up to 12 leaves                              700 um
leaf           up to 16 registers or SRAM clock pins        200 um
gated leaf     up to 12 registers below a clock gate        250 um
============== ============================================ ==========

The gated leaves spanned 350 um up to r10, where 21 register clock pins read 150 to 168 ps of slew at tt on
sign-off's extraction against a limit of 150 ps. At 250 um the tree stage builds 340 gated leaves instead of 211
on the same placement, and its latest sink moves from 3.199 to 3.220 ns at ss on the placement estimate (trial
recorded with run r11). The placement estimate reads no register clock pin near the limit in either tree, so only
a routed run judges the change. On r11 the worst register clock pin read 117.8 ps at tt on sign-off's extraction,
and the clocks group passed.

Each clock gate is moved to the centre of its registers and sized to ``sdlclkp_4``. A gate whose registers fit
one leaf drives that leaf itself; every other gate gets one ``clkbuf_16`` beside it that drives its own leaves.
The gates hang on the root buffers, so an ungated register sits three stages below the trunk (root, middle and
leaf buffer) and a gated one three or four (root buffer, gate, the gate's driver, gated leaf). The root buffers
stand within 100 um in x and 20 um in y of the root (``root_spread``), and parallel last trunk inverters
(``trunk_ends``) share them: three in ``ctm``, two in ``ctm8``. The trunk nets and the root buffers' output nets
take the ``clock_trunk`` rule at double width and spacing.

These are the CTM's settings in ``flow/ctm/clock.tcl``; ``ctm8``'s file holds the same levels and cells with
two last trunk inverters. The library takes the levels, cells, spans, the number of parallel last trunk inverters,
a root offset and spread and the largest number of leaves a gate drives without a driver of its own from the
block's ``::clock`` array. ``ctm8`` took this tree first, because its 66 root buffers loaded one inverter with
0.5 pF of inputs (the specification's section on ``ctm8`` gives the trials). ``ctm`` kept a large level below root
buffers of four children and one last trunk inverter up to run r25, whose tree read 3.512 ns of rising insertion
at ss on the tree stage's estimate and 3.653 ns on sign-off's extraction of the final database, over the 3.5 ns
limit. On the same placement, with two last trunk inverters and then with three, the present tree read 3.305 and
3.322 ns on the estimate, and 3.490 ns (skew 0.886 ns) and 3.429 ns (0.752 ns) on the route stage's extraction
(run r26, tree trials t1 and t2); ``ctm`` keeps three. Through the ECO stage with the trunk held (run r27) that
tree read 3.426 ns rising at ss on sign-off's extraction of the final database, and 141.3 ps of clock slew at tt. Check a new tree's register clock slew at tt on the
estimate before routing: at 0.207 ns there, ``ctm8``'s first closure tree would have failed the 150 ps limit. The
estimate reads spare flip-flops' long leaf wires high: r25's ``ctm`` tree read 0.239 ns there and 150.98 ps on
sign-off's extraction.

Balancing runs from the root level down. A branch whose latest sink is more than a step early
(``stage_delay``) gets a padding cell (``delay_cell``) in front, and a last pass gives every leaf more than
``fine_delay`` early a ``fine_cell``. ``balance_edges`` names the edges that the balance judges; with both, a branch is
padded only where it is early by a step on both edges. Both blocks balance on both edges with ``clkbuf_2``
steps throughout (0.37 ns above the leaves, 0.28 ns at them) and give every tree buffer under 25 fF of estimated
load a ``clkbuf_4`` (``light_cell``). A lightly
loaded ``clkbuf_8`` or ``clkbuf_16`` falls 0.05 to 0.07 ns later than it rises at ss behind a slow input edge,
and a loaded one about as fast as it rises, so branches of lightly loaded cells end with a fall/rise offset of
their own (the specification's section on ``ctm8`` gives the cell-by-cell trace). Every tree net is named after the instance that drives it with ``_net`` appended
(``clock_leaf_3`` drives ``clock_leaf_3_net``), because a Verilog netlist holds instances and nets in one scope
and SPEF loses the parasitics of a net named like an instance. ``ring_clk`` gets leaves under a few root buffers
on its own pin.

The global-route stage can balance the tree again before its own work, in a session of its own
(``ROUTE_STEP=balance``, script ``flow/ctm/clock_balance.tcl``, named by ``BLOCK_CLOCK_BALANCE``). It is off by
default (``none``). After a global route from scratch it removes the tree stage's padding buffers and pads again
from the root level down with the same steps, plus a second ``clkbuf_2`` pass at 0.20 ns, each pass on the
global-route estimate of the clock nets as routed after the last. On r08's global route the balance took insertion
at ss from 3.511 to 3.409 ns and skew from 0.625 to 0.286 ns (trial of run r09). In r09 itself it balanced to
0.321 ns, but the global-route step then routed the clock nets again along other paths, and its database read
3.720 ns and 0.758 ns: a branch's delay moved by up to 0.4 ns from one global route to the next. A balance on the
routed wires holds only if later routes keep the clock wires. Keep it out of the session that repairs: after its
odb edits, ``repair_design`` and ``repair_timing`` in the same session stopped with EST-0104, even after a route
from scratch.

Check the tree with ``make clock-report-tree`` before you route, and keep the estimate about 0.3 ns of insertion
and 0.17 ns of skew below the limits, which is what routing and extraction added to the r05 tree.

============================== ======================== ======================== ====================
Tree at ss                     Insertion                Skew                     Timed on
============================== ======================== ======================== ====================
r06 tree, r06 placement        3.676 ns                 0.509 ns                 placement estimate
new tree, r06 placement        3.052 ns                 0.317 ns                 placement estimate
budget on the estimate         3.2 ns                   0.43 ns                  placement estimate
limit                          3.5 ns                   0.6 ns                   sign-off's SPEF
new tree, global route (r08)   3.486 ns                 0.627 ns                 global-route estimate
r08 tree balanced again        3.409 ns                 0.286 ns                 global-route estimate
same balance, routed again     3.720 ns                 0.758 ns                 global-route estimate (r09)
routed tree (r10)              3.541 ns                 0.773 ns                 sign-off's SPEF
routed tree, gated leaves      3.499 ns                 0.655 ns                 sign-off's SPEF (r11)
of 250 um
============================== ======================== ======================== ====================

``make clock-report`` measures the final database on sign-off's SPEF, one corner a session, and prints the
latest branch stage by stage and, for every SRAM clock pin, its arrival against the registers that capture its
read data. The reasoning behind the tree is in the Calorimeter-track matcher specification, sections Clock
structure and Clock insertion budget.

Settings
~~~~~~~~

Set the port budgets in the SDC with ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. The stages read the SDC
again once the tree is built (``read_mode_sdc 1``), so the budgets then count from the registers' real arrival.

=============================== ============== =====================================================================
Setting                         CTM            When you change it
=============================== ============== =====================================================================
``die_width``, ``die_height``   2679.105,      always. The CTM's core held its scan-inserted netlist at 46%
                                1786.070 um    utilization, macros included (r03).
``core_margin``                 30.0 um        if the ring gets wider
``macro_halo``                  8.0 um         rarely
``macro_top_pitch``, offset     6.9, 0.8 um    keep for sky130 SRAMs, whose pins the router then reaches
``macro_spacing``               60.0 um        with the routing demand between macros
``ring_width``, ``strap_width`` 5.0, 1.6 um    with the block's current
``met4_pitch``, ``met5_pitch``  54.3, 54.4 um  with the block's current and the chip's grid, and so that every
                                (ctm); 54.4,   channel between macros gets a strap of full width, which alone takes a
                                54.4 um (ctm8) via to met5 (ctm's met4 at 54.4 left a 0.8 um VDD strap between its
                                               tables)
``place_density``               0.5            if placement overflows
``fanout_limit``, cluster       64, 24         rarely
``long_wire_span``, buffer      250 um,        if long chains still lose more than the floorplan margin
                                ``buf_8``
``crossing_room``               1.0 (ctm),     if the nets across a macro lose more than the tree stage's margin at
                                0 (ctm8)       the global route, and the gaps at the macro's ends have room
``spare_pitch``, origin         190 um,        with the outline, so that every register stays within ``spare_reach``
                                centred        (150 um) of a cluster
``route_adjustments``           met1 0.45,     with congestion. The CTM routed with no overflow at 19% use (r05).
                                met2 0.35,
                                met3 0.1,
                                met4 0.1
=============================== ============== =====================================================================

Traps met on the CTM
--------------------

.. list-table::
   :header-rows: 1
   :widths: 45 45 10

   * - Trap
     - Fix in the flow
     - Run
   * - OpenROAD's tree builder split only two ways a level and grouped the clock gates with distant leaves, so flip-flops sat twelve buffers deep (4.65 ns insertion and 1.02 ns skew at ss)
     - a tree of the block's own in ``flow/ctm/clock.tcl`` (see Clock tree)
     - r03, r04
   * - The tree was balanced on an estimate that read met3 capacitance 27% low, and once routed it took 3.96 ns with 0.68 ns skew at ss
     - the fitted RC table, read by every stage
     - r05
   * - The tree builder clocked the SRAMs 1.5 ns before the registers
     - SRAM clock pins hung on the nearest register leaf
     - r03
   * - Routing a saved database again left a clock trunk's wider wires open, with no marker
     - detailed route, antenna repair and extraction in one session of the route stage
     - r06
   * - Resizing a register before the tree made repair recompute every check on its clock net, for hours
     - sequential cells stay don't-use until the tree is built
     - .
   * - Routability-driven inflation overfilled the SRAM channels
     - timing-driven placement at density 0.5, soft blockages over the gaps between macros
     - .
   * - Timing repair right after antenna repair stopped with EST-0104
     - a fresh global route between them
     - .
   * - A diode that the router joins through a higher layer protects nothing, and two nets stayed over the met1 side-area ratio (422.6 and 701.1 against 400)
     - after two rounds of diodes, the net is split by a buffer beside its driver
     - r05
   * - The SRAMs' 0.04 ns pin transition limit stops design repair at ss
     - run-time Liberty without it, 0.75 ns in the SDC, and the pins listed in the sign-off configuration
     - .
   * - The kit's SRAM LEFs have no antenna data
     - run-time LEF with 0.06 um2 on every input
     - .
   * - ``conb_1`` beside some cells breaks npc.2
     - one site of padding on each side before every legalization
     - .
   * - Clock-tree nets share their buffers' names, which a Verilog netlist cannot hold
     - tree nets are named ``<instance>_net`` when built, and the finishing stage renames any that remain
     - r05
   * - SPEF names a net's inner nodes ``NET:N``, so nets named like an instance lost their parasitics (STA-1652), the clock tree's among them. The route stage read -0.373 ns of setup at ss where the same routing reads -0.654 ns with the nets renamed, as sign-off does.
     - the route and ECO stages rename those nets before they extract
     - r06
   * - An incremental ECO route reroutes the clock trunk as well, and an open or a lost rule leaves no router marker
     - clock nets held out of the repair, the stage stops if a trunk net changed, and every clock net and the trunk rule are checked after the ECO route
     - .
   * - An antenna split in the route stage's third round legalized its buffers with every routed cell free to move, and the router stopped with DRT-0206 on a moved cell's net; the ECO route stopped the same way
     - every placed cell but the new split buffers locked around that legalization, in the route and ECO stages; DRT-0206 is gone (r10)
     - r07, r08, r10
   * - With the other cells locked, the router joined each split buffer's output and left its input unjoined, without a marker: three nets open in r10's GDS, found only by sign-off's routing, LVS and parasitics checks
     - the route stage checks every signal net's wiring and routes open split nets again in the same session; in r11 one such net joined so, and sign-off's routing, LVS and parasitics passed
     - r10, r11
   * - Antenna diodes added after the global route's last ``repair_design`` left 1,180 pins over the slew limit at ss on the long nets of fanout buffers and wire repeaters
     - the global route's last ``repair_design`` runs after its diodes, with 35% slew and 25% capacitance margins for the estimate's low reading: 81 pins at the route stage and 55 at sign-off in r11, on nets with the route stage's diodes and on two clock nets
     - r10, r11
   * - The ECO stage's incremental route rerouted both clock trunk nets, untouched by the repair, and left them open at their drivers
     - the stage checks every net after its route and routes the open ones again in the same session; in r11 and r14 the trunk net joined so, with its rule
     - r10, r11, r14
   * - The ECO clock slew step's detailed route ripped up ``ctm``'s four trunk nets where its new root nets crossed them, left one open at its driver, and its antenna round routed another with 2.2 mm more wire: 3.429 to 3.736 ns of rising insertion at ss
     - ``ctm``'s ECO settings hold the trunk out of every detailed route and antenna repair of the stage behind routing obstructions (trunk shield, above), and the stage fails when a trunk net grows by over 2%: 3.424 ns after the step in r27
     - r26, r27
   * - The ECO stage's ``repair_design`` times every net on its own wire estimate, and left five diode-laden nets that its extraction read at up to 0.86 ns
     - the global route's margins in the ECO repair moved resized registers up to 246 um and broke setup by 4.2 ns (trial r12), and were taken out again; the ECO stage now repairs the pins over 0.70 ns on its own extraction, one buffer a net on decap sites with no other cell moved: 10 buffers on r14, furthest 10.4 um, and no pin over the limit at sign-off
     - r11, r12, r14
   * - ``insert_buffer`` appends a number to the buffer and net names that it is given (``antenna_split_220796``)
     - the antenna split reads the new net back from a far sink instead of by name
     - r11
   * - The placement estimate reads no register clock pin near the 150 ps limit at tt, where the routed tree of r10 had 21 over
     - judge clock slew on a routed run; the gated leaves span at most 250 um
     - r10, r11
   * - Views: extraction leaves some drivers without parasitics, which a timing view hides
     - ``views.tcl`` classifies them and fails on a driver with loads: on r10 it found the three open nets partly annotated; on r11, 274 drivers without parasitics at each corner, none with a load
     - r10, r11
   * - The tree stage balanced on the placement estimate, and at global route its padded branches were the latest: 0.627 ns of skew at ss
     - a balance on one global route (0.321 ns) did not survive the next route from scratch (0.758 ns); it stays in the flow, off. The ECO stage balances on its own extraction instead: 0.432 ns of skew and 3.415 ns of insertion at ss on sign-off's parasitics of r14
     - r08, r09, r14
   * - After odb edits to the clock tree, ``repair_design`` and ``repair_timing`` in the same session stopped with EST-0104, even after a route from scratch; after an antenna repair the estimate read the unpadded tree 1.2 ns late
     - the clock balance runs in a session of its own and saves a database for the global-route step
     - r09
   * - ``global_route -end_incremental`` prints the congestion table, which the overflow check reads, only with ``-verbose``
     - every global route of the flow passes ``-verbose``
     - r09
   * - Legalizing after repair on the routed block moved resized cells up to 188 um
     - every unchanged cell locked for the detailed placement, tie cells left free to keep their padding
     - r06
   * - With every other cell locked, legalization on the routed block still moved cells up to 246 um, because the route stage's decap fills the free rows
     - the ECO stage removes the decap within 10 um of each new or resized cell, puts its own new cells on decap sites, and fails on a move beyond 50 um
     - r12
   * - Setup repair to the full sum of the margins still to come did not finish a first pass
     - with the margins set from their causes the tree's sum fell to 3.1 ns, and its repair took 333 s (trial t-rep1)
     - .
   * - A pin latency set before the tree still holds when the SDC is read again in the same session, and on the propagated clock read as 2,894 false hold misses at ff
     - the SDC clears the clock gates' pre-tree pin latencies when the flow reads it after the tree
     - t-rep2
   * - The global router takes a track as blocked across a whole gcell row if an obstruction touches it, and the SRAM obstructions end 0.18 um inside their pin row
     - the global-route stage routes from scratch with those macros moved by their sliver and checks every macro output net's guides
     - r11
   * - The technology set-up's layer R is half the extractor's wire R
     - the fitted RC table holds met1 to met4 at the extraction rules' R
     - r11
   * - Yosys merges registers that hold the same value, such as the engines' copies of the chi-square cut
     - ``(* keep *)`` on the ``always_ff`` block of each copy
     - .
   * - The memory passes widen unpacked arrays, so register names mix elements and bits and the rtl check pairs the wrong registers
     - synthesis renames those registers to ``name[element][bit]`` after mapping (see Synthesis)
     - r05
   * - Decap for the static drop raised the cell area from 561,547 to 860,353 um2 (55% utilization)
     - none, but leave room for it in the outline
     - r05
   * - ``scan_en`` drove 520 buffers straight from its pin, because case analysis keeps ``buffer_ports`` and ``repair_design`` off it
     - a placed buffer tree from ``buffer_fanout``, and case analysis lifted during ``repair_design`` (see Fanout buffering)
     - r05
   * - A timing model adds the clock pin's driving cell to every arc, and with several corners loaded the fast view gets slow delays. The ``ring_clk`` tree path read 1.53 ns at ss with the driving cell and 0.69 ns without it.
     - ``views.tcl`` writes each corner in its own session, from constraints without a driving cell on the clock pins
     - r05

The reasoning behind the clock structure and the floorplan is in the Calorimeter-track matcher specification,
sections Clock structure and Floorplan. ``signoff help closing`` lists further tool traps met on this machine,
for sky130hd among other kits.
