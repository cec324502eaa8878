Calorimeter-track matcher specification
=======================================

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC. It
finds clusters in a stream of 128 trigger cells, keeps them for 256 frames, matches late tracks against the
clusters of their frame, and sends out one combined candidate per track. Four copies of the ASIC cover the tagger,
one per 128-cell sector. The block is built in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros) at
80 MHz, and it is the first block of the project's Tcl and OpenROAD flow for this kit.

What you see at the ports and registers is specified in the interface document (``doc/interface.rst``). This
document gives the implementation: units, pipeline, memories, clocks, floorplan and budgets.

Data flow
---------

A frame of 8 rows of 16 cells arrives on ``cell_data`` in 8 cycles, with no gap between frames. The cluster finder
slides a 3-row window over each frame, finds seeds and grows them, and writes ``NSLOT`` cluster words per frame
into the cluster buffer, one SRAM per slot, at the entry given by the frame number. Up to 255 frames later the
track finder sends the frame's tracks. Each track reads its frame's clusters from all slots at once, is
extrapolated to the crystal face, and is tested against every slot in one cycle by the match array. The arbiter
resolves clusters claimed by two tracks, closes the track group, and hands the group to the combiner, which reads
each matched track's gain and sends two candidates per cycle.

Units
-----

The block is flat for implementation, but its RTL keeps one module per unit. The cell counts are from the first
synthesis (``flow/synth/synth.tcl`` at ss_100C_1v60, tie cells included, macros not counted), for ``NSLOT`` = 8 and
for the chosen 6.

======================== ======================================================= ========== ==========
Unit                     Function                                                Cells, 8   Cells, 6
======================== ======================================================= ========== ==========
``ctm_cluster_finder``   port flip-flops, framing, 3-row window, seeds, growth,  12,957     11,941
                         slot assignment, centroid divider
``ctm_cluster_buffer``   ``NSLOT`` SRAM wrappers, frame write, W and D            729        583
``ctm_track_input``      track port, credit, age check, grouping, sync state     522        522
``ctm_extrapolator``     extrapolation table, position at the crystal face       1,405      1,405
``ctm_match_array``      one engine per slot (residuals, squares, weights, cut)  15,654     11,913
                         and the argmin over slots
``ctm_arbiter``          per-slot best claim, group close, 32-track record store 4,385      4,091
``ctm_combiner``         two lanes, gain table, combined energy, candidates      1,917      1,917
``ctm_output_queue``     six-word queue and the ``cand_*`` port                  1,369      1,369
``ctm_config``           registers, counters, table access                       1,048      1,085
``ctm_ring_node``        ring port, forwarding, handshake to the core            350        350
total after flattening                                                           40,326     35,174
======================== ======================================================= ========== ==========

Each slot costs about 2,580 cells, most of it in its match engine (about 1,870) and in the finder's slot
registers. The requirements plan about 35,000 cells and accept 6 to 8 slots. Six slots give 35,174 cells and
come nearest, so ``NSLOT`` is 6 and the block has eight SRAMs: six buffer slots and the two tables. Seven slots
were not synthesized; by the per-slot figure they would give about 37,750. The counts rest on the
synthesis of the RTL committed with this choice.

Track pipeline
--------------

Each step of a track, counted in cycles from the edge that transfers the track word (cycle 0: the word is in the
port flip-flop), at most one track per cycle:

===== ==================================================================================
Cycle Step
===== ==================================================================================
0     track word in the port flip-flop; buffer and table addresses go to the macros
1     age check, grouping and reason code; macros read (data after the falling edge)
2     table word and ``NSLOT`` cluster words captured at the macros
3-4   extrapolation, two multiplier stages
5     transport to the slot engines
6-10  residuals, squares, weights and sum, two dependent multiplies of two stages each
11-12 cut, argmin over the slots, transport to the arbiter
13    per-slot compare and update in the arbiter
===== ==================================================================================

The last of eight tracks is transferred at cycle 7 of its group and arbitrated at cycle 20. The group closes in that
cycle, the gains are read in the next two, the combination takes two more, and the four output words leave on
consecutive cycles. The bench measures 30 cycles from a group's first track word to its last candidate
against the limit of 32 (``FIGURE latency_cycles`` of run ``test=workload``).

A short group that closes while a full one is still in the combiner waits in the record store ahead of the
combiner. The record store holds 32 tracks, and ``trk_ready`` falls only when 32 tracks are between the port and
the combiner, so the match pipeline never stalls and no candidate is lost.

Each slot engine compares its CHI2 with its own copy of ``CHI2_CUT``, loaded from the configuration register at
every edge. In runs r05 and r06 the worst setup paths at ss_100C_1v60 (-0.654 ns and -0.373 ns) ran from that one
register, behind a clock gate, across about 1 mm of buffered wire and 0.84 ns of adverse clock skew into the six
engines' compares. With the copies, the long wire is a register-to-register path with a whole cycle and no logic,
at a cost of 96 flip-flops. The copies carry a ``keep`` attribute, since synthesis would otherwise merge them back
into one register. They have no reset and follow a write one cycle late, which no port can show, because
``CHI2_CUT`` writes are refused while RUN is set or tracks are in flight, and RUN is clear after a core reset.

Cluster finder
--------------

The finder takes one row per cycle. Row r's seed test needs rows r-1 and r+1, so it runs one cycle after row r+1
arrives, and row 7's runs in the cycle after it with row 8 taken as 0. Rows of the next frame are never mixed
into the window. The thresholds are latched at row 0 and travel with the frame. In each row cycle the 16 column
windows are summed in parallel, the seeds are compacted into the next free slots, and one divider per axis then
computes the centroids of the frame's clusters, one per cycle, while the next frame fills its slots. The frame is
written to all slots at once, 20 cycles after its row 7.

Memories
--------

=================================== ===== ============================ ================= ===============
Macro                               Count Use                          Port 0            Port 1
=================================== ===== ============================ ================= ===============
sky130_sram_1kbyte_1rw1r_32x256_8   NSLOT cluster buffer, one per slot frame write        track read
sky130_sram_2kbyte_1rw1r_32x512_8   1     extrapolation table          ring access       track lookup
sky130_sram_1kbyte_1rw1r_8x1024_8   1     gain table                   lane 0, ring      lane 1
=================================== ===== ============================ ================= ===============

Each macro sits behind a wrapper. The macro registers its inputs at the rising edge, so the flip-flops that drive
its pins form the pipeline stage before it. Read data appears after the falling edge, so the wrapper captures it in
flip-flops at the macro's pins at the next rising edge, with nothing else in that half cycle. The kit gives these
macros a typical view only, so their timing carries a 10% derate and every figure that rests on it is an estimate.

The flip-flops that drive SRAM pins have no asynchronous reset, and the core reset itself is asserted and released
through a two-flop synchronizer, so no SRAM pin changes between clock edges. Table contents survive a core reset.

Clocks, resets and scan
-----------------------

``clk`` (80 MHz) and ``ring_clk`` (10 MHz) are asynchronous. They meet only in the request and acknowledge of the
ring-to-core handshake, each through a ``ctm_sync`` two-flop synchronizer, and in the address, data and read data,
which are held stable from before the request until the acknowledge. ``core_ready`` crosses the same way.

Each reset enters through ``ctm_reset_sync``, two flip-flops that sample it, so both assertion and release follow
the clock. ``test_mode`` bypasses them in scan. The interface document gives what each reset alone does and the
first usable cycle after it.

The core tells a stale ring request from a fresh one by time. ``core_ready`` stays low for 28 cycles after a core
reset ends, so it is low for at least 400 ns, and the ring node's synchronizer sees even the shortest core reset at
every ring clock period up to 150 ns. A request that the node raised before it saw the reset is first sampled by the
core at least five edges before the settle window ends, and a fresh one can rise only after it. The ring clock period
must lie between 50 and 150 ns, both excluded, with the nominal 100 ns in the middle. The interface document derives
the figures in its section on resets, and the testbench checks both ends and the nominal period with the ``settle``
test.

Full scan uses eight chains. Chains 0 to 6 hold the core flip-flops and chain 7 the ring flip-flops, so no chain
crosses a clock. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` behind ``ctm_clock_gate``, whose test enable is
``scan_en``. The chains are stitched by location after global placement, and no chain ends on a synchronizer's first
stage.

The chains are not balanced. Chains 0 to 6 hold 1,304 or 1,305 flip-flops and chain 7 holds the 124 ring
flip-flops (run r05), and the longest chain sets the shift length of every pattern: 1,305 shifts, 65.3 us at the
tester's 20 MHz. Spread evenly over eight chains, the 9,253 flip-flops would need 1,157 shifts, so the separate ring
chain costs 148 shifts, 11% of each pattern's shift time. It is kept because a chain that stays on one clock needs
no lockup latch and no timing between the two asynchronous clocks while shifting.

Each chain ends on the scan flip-flop nearest its ``scan_out`` pin, which is taken out of the location strips
before they are cut. The chain's gate (``scan_out_gate_N``, an and2 with ``test_mode``) and an own output buffer
(``scan_out_buffer_N``) are placed beside the pin, so the port net stays short. The one long hop of each chain is
then a flip-flop output, which repair_design buffers, because that net is not held constant by either mode.

``scan_en``, ``test_mode`` and every other input port whose loads are more than the cluster size or spread wider
than 300 um get a placed buffer tree after global placement, with one buffer beside the pin at its top. The
tree is needed because functional mode holds ``scan_en`` and ``test_mode`` by case analysis, so neither
buffer_ports nor repair_design touches their nets. Cell outputs with more than the fanout limit get the same tree.
The placement stage also lifts the case analysis on both ports while repair_design runs and sets it again after,
so that any long wire left in these trees is repaired.

Every SRAM output (``dout0`` and ``dout1``) whose loads are not all within 40 um gets a buffer just outside the
macro's halo. The placement estimate cannot see the router's detour around the macro or the antenna diodes, which
took one read-data net from 11 fF after placement to 111 fF after routing, against the pin's limit of 27.56 fF.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the southwest corner beside the cell-row pins. A trunk on non-default-rule wire, with placed
clkbuf_16 repeaters about 1 mm apart, runs to the die's centre, and its last buffers branch into the tree, so the
trunk forms the tree's first levels. Clock gates sit at the leaves, off the longest branches, and the SRAM clock
pins are balanced with the flip-flops. The budget comes from the slow-corner Liberty and the worst sink distance. From the southwest pin the trunk to the
centre is about 2 mm, four clkbuf_16 repeaters at about 0.35 ns each, about 1.5 ns with its wire. From the centre a
tree of about 10,000 sinks needs three to four levels of clustering buffers, about 0.35 ns each, and the farthest
corner lies about 1.3 mm away, so the tree below the trunk should take 1.5 to 2.0 ns. A clock gate adds about
0.5 ns, so the gated branches must branch off higher in the tree. That gives 3.0 to 3.5 ns of insertion against
the limit of 3.5 ns at every corner, and a skew target of 0.3 ns against the limit of 0.6 ns. The project's own
script ``scripts/clock_report.tcl`` measures both over all flip-flops and SRAM clock pins, one corner a session.

OpenROAD's tree builder split only two ways per level and grouped the clock gates with distant leaves, which put
ungated flip-flops twelve buffers deep (4.65 ns at ss, run r03). ``flow/lib/clock_tree.tcl``, set by ``flow/ctm/clock.tcl``, therefore builds the tree
itself. Its root stands at the mean position of the registers and SRAM clock pins, gated ones included, or at the
nearest free row site. A trunk of two clkinv_16 about 1 mm apart runs from the southwest pin north up the west
column and east to the root on double-width, double-spaced wire (rule ``clock_trunk``). An
inverter is one stage where a clock buffer is two, and the even count keeps the polarity. The root nets keep the
default rule, because with the wide rule global routing kept overflowing at the root's cluster in the central
logic and disabled it net by net (GRT-0273). The root buffers, 50 clkbuf_16 on r25's placement, stand within
100 um in x and 20 um in y of the root, each driving middle buffers or clock gates (up to 8 children within
1,200 um of the root), and three last trunk inverters stand side by side, each driving a third of them. A gate or
middle buffer beyond the span gets a root buffer of its own. Below come middle buffers (up to 12, 700 um) and leaf
clkbuf_16 (up to 16 sinks within 200 um), and the SRAM clock pins join the leaves of nearby flip-flops. Each clock
gate is moved to the centre of its flip-flops and sized to sdlclkp_4; a gate whose flip-flops fit one gated leaf
(12 within 250 um) drives it itself, and every other gate gets one clkbuf_16 beside it that drives its own leaves.
Ungated registers thus sit three stages below the trunk, gated ones three or four. Tree buffers under 25 fF of
estimated load are clkbuf_4. This is ``ctm8``'s tree (section Clock tree of ``ctm8``) with a third last trunk
inverter. Up to run r25 the CTM's tree had a large level between root and middle buffers, root buffers of up to
four children all at the root, and one last trunk inverter; on r25 it read 3.512 ns of rising insertion at ss on
the tree stage's estimate and 3.653 ns on sign-off's extraction of the final database, over the limit. On the
same placement the present tree reads 3.322 ns on the estimate and 3.429 ns on the route stage's extraction, and
with two last trunk inverters, as in ``ctm8``, 3.305 and 3.490 ns (run r26, tree trials t2 and t1). Through the
ECO stage, which holds the trunk out of its routes, it reads 3.426 ns on sign-off's extraction (run r27).

The tree is balanced at ss from the top level down, on both edges. A branch whose latest sink is more than
0.37 ns early on both edges gets a clkbuf_2 in front, and a last pass gives every leaf more than 0.28 ns early
another. Tree nets are named apart from their buffers (``clock_leaf_3`` drives ``clock_leaf_3_net``),
because a Verilog netlist holds instances and nets in one scope.

Clock insertion budget
^^^^^^^^^^^^^^^^^^^^^^

The tree is built and balanced on the placement estimate with the fitted layer RC table. Routing and extraction
add delay that the estimate does not see. Read on the fitted estimate, the r05 tree gives 3.676 ns of insertion
and 0.509 ns of skew at ss against 3.964 ns and 0.676 ns extracted, so 0.29 ns and 0.17 ns are kept as margin,
and the estimate must stay at or below 3.2 ns and 0.43 ns. The worst branch at ss on the estimate of the present
tree (run r26, tree trial t2, ``scripts/clock_report.tcl``) is a gated one, as follows. Each figure includes the
wire that the stage drives.

======================================= ================================================================ ===========
Stage                                   Drives                                                           ss
======================================= ================================================================ ===========
clock pin and first trunk inverter      the port's buf_4 model, then about 1 mm of trunk to three        0.51 ns
                                        inverters
last trunk inverter (one of three)      about 17 root buffers beside the root                            0.44 ns
root buffer                             middle buffers or clock gates within 1,200 um, here a gate       0.69 ns
                                        1,040 um east
clock gate                              the gate's driver beside it                                      0.56 ns
gate driver                             the gate's leaves                                                0.62 ns
gated leaf (clkbuf_4)                   its registers within 250 um                                      0.50 ns
total, worst branch                                                                                      3.32 ns
======================================= ================================================================ ===========

The first tree of this kind, on the r06 placement, had a large level and gave 3.052 ns of insertion and 0.317 ns
of skew at ss on the estimate, with seven stages on the latest branch, where the r06 tree gave 3.676 ns and
0.509 ns. On r25's placement, which run r26 keeps, the present tree reads 3.322 ns and 0.506 ns, over the
estimate's 3.2 ns and 0.43 ns; its routed figures are in the run record. A clkbuf_16 stage costs 0.29 ns
intrinsic at ss and about 1 ns for every picofarad it drives, so the depth sets the insertion, and a level can be
removed only where the loads of the level below stay under about 0.25 pF.

SRAM read data is captured half a cycle after the macro's clock edge, so ``scripts/clock_report.tcl`` gives for
each SRAM clock pin its arrival and the arrivals at the registers that capture that port's read data. A capture
clock that arrives early against the macro's takes time from the half cycle.

``ring_clk`` has its own small tree. It reaches only the ring node's flip-flops and the synchronizers on the ring
side. The port's buf_4 model cannot drive the 1.2 mm wire to the ring node (0.969 ns of slew at ss in r11), so one
clkbuf_16 beside the pin (``clock_ring_trunk_1``) drives the three root buffers. That wire reads 0.374 ns on the
placement estimate (trial on r11's placement).

Balance on the routed tree
^^^^^^^^^^^^^^^^^^^^^^^^^^

A branch's delay moves by up to 0.4 ns from one route to the next, so padding chosen on an estimate can land on
what becomes the latest branch. In r11 the latest branch at ss carried two padding buffers of about 0.65 ns
together. The ECO stage therefore balances the core clock again on its own extraction, before its repair
(``flow/lib/clock_eco.tcl``). At ss, with derates at 1.0, it takes padding off the branches whose latest sink is
late, deepest first, and then pads the early branches below the root buffers, from the top level down, with
clkbuf_2 (0.29 ns at ss) or clkdlybuf4s18_2, 4s25_2 or 4s50_2 (0.43, 0.58 and 0.98 ns), each step chosen from its
delay at ss. New cells take
the sites of decap cells beside the pin they drive, and only the changed clock nets are routed again, extracted and
measured. The CTM runs one round (``clock_rounds`` in ``flow/ctm/eco.tcl``): on r14 a second round removed one
padding cell from a branch that was not the latest, predicted no change to the latest or earliest sink, and stopped
the stage on its legalization of no new cell. A round that does not improve on the one before is undone.

The targets on the stage's extraction at ss are a skew of at most 0.50 ns and an insertion of at most 3.40 ns.
They sit 0.1 ns inside the limits of 0.6 ns and 3.5 ns, because sign-off's own extraction reads the tree up to
about 0.1 ns later than the stage's (3.499 against 3.480 ns on r11). A missed target is reported in
``reports/6_eco_clock_balance.txt`` and does not stop the stage, since the clock report judges the limits. On
r11's routing (trial t-bal1) one round removed 4 padding buffers and added 29 clkbuf_2, and took the insertion from
3.480 to 3.352 ns and the skew from 0.650 to 0.471 ns, with setup at +0.943 ns at ss and hold at +0.096 ns at ff.
On r14's routing one round took the skew from 0.610 to 0.432 ns and the insertion from 3.455 to 3.416 ns, 0.016 ns
over its target. Sign-off's parasitics of r14's final database read the same at ss (3.415 ns and 0.432 ns), 1.936
and 0.239 ns at tt and 1.287 and 0.156 ns at ff, so the margin that the targets keep was not needed on r14. r15,
one uninterrupted run from a fresh clone at a later commit, repeated r14's figures exactly. The latest branch
(trunk, root, clock gate, gated driver, gated leaf) carries no padding, so the balance cannot take the last
0.016 ns off it; only a faster gated branch, built in the tree stage, could.

Since release 1.3 the balance judges every sink on both edges. The falling arrival counts from the clock's falling
edge, a branch is padded when its earliest sink lies below the window on either edge, and the step is the one
that brings it nearest the middle of the window on both, within the room left on both. Ahead of the balance the
stage buffers every clock net that reads over 0.70 ns of slew on its extraction, routes and extracts, so that the
balance sees the tree as it stays. A balance round routes the padded nets again, and on ``ctm8`` (r18) three root
nets came back partly on met1 and over the slew target; the stage then buffers them and balances once more. On
r18 ``ctm`` met both targets after the slew step without a round (3.374/0.437 ns rising, 3.191/0.408 ns falling),
and ``ctm8`` after two rounds (3.385/0.422 and 3.188/0.404 ns). Sign-off's parasitics read ``ctm``'s tree at
3.375/0.440 and 3.191/0.409 ns at ss.

Clock nets on their layers
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every clock net is routed on met3 and met4, the clock layers, beyond its pins' access. The global router does not
do this by itself. It gives the clock layer range only to a clock net that reaches no register clock pin, so every
leaf and gated leaf is routed as a signal on met1 to met4, and a clock gate's clock pin does not count as a
register clock pin there. Where met3 and met4 are full, it also puts the runs of range-limited nets on met1 and met2.
A global route of r18's ``ctm8`` tree database shows both, net by net:

=============================== ===== ============ ========================= ==========================================
Clock nets                      Nets  With runs on Guides on met1 and met2   Cause
                                      met1, met2
=============================== ===== ============ ========================= ==========================================
leaves and gated leaves         926   905          297 mm, 10,709 pins       reach register clock pins, routed as signals
root nets                       66    56           21 mm, 116 pins           met3 and met4 full at the root in CA
trunk, middle, gate nets        164   12           18 mm, 1,038 pins         limited to the clock layers
balance padding                 398   190          7 mm, 398 pins            short nets beside their loads
=============================== ===== ============ ========================= ==========================================

The root nets reaching a clock gate behave like the others (12 of 12 and 44 of 54 with runs on met1 and met2).
Routed alone with met3 and met4 as the only layers, the clock nets fit with no overflow. Before every detailed route, ``lift_clock_guides`` therefore moves each
clock net's global-route runs on met1 and met2 to met3 and met4, the layer of the same direction, and keeps a via
stack at both ends of each moved run. On r18's tree database it moved 12,617 runs (243 mm) on 988 nets.

The root buffers of ``ctm8`` stood in a cluster of 92 by 49 um at the root in channel CA, where met3 was already
crowded. They now stand up to 100 um from the root in x and 20 um in y, towards their loads, which spreads them
over 249 by 41 um. In a global route with the lift, the 290 by 70 um around the root then held 6.8 met3 wires a
gcell on average where r18's cluster held 7.9, and 58 gcells over 9 met3 wires and 13 over 6 met4 wires where it
held 96 and 40. The router's global route has no overflow either way, and the detailed router takes the excess.
The tree stage read 3.064/0.428 ns rising and 2.834/0.358 ns falling at ss on the estimate, against r18's
3.094/0.407 and 2.884/0.381 ns. ``ctm``'s root lies outside the channels, with 0.4 met3 wires a gcell around it, and
keeps its cluster.

The targets hold on the route stage's own extraction at ss, each edge, before the ECO stage: no clock net with more
than 10 um of met1 and met2 wire per pin it connects, and no clock net over the ECO stage's clock slew step of
0.70 ns (``make clock-layers``). On r18's ``ctm8`` route, 660 clock nets were over 10 um a pin (worst
``clock_root_58_net``, 563 um a pin) and the worst clock slew read 1.158 ns. The routed skew at ss is recorded
beside the tree stage's estimate and must stay within 0.6 ns.

Floorplan
---------

The eight SRAMs fill most of the floor, and an SRAM blocks met1 to met4 over its whole area. Port 0's pins lie on
its south and west edges and port 1's data and clock on its north edge, so every macro needs a channel on both
sides. The floorplan stacks bands from south to north:

========== ========= ============================================================================
Band       Height    Contents
========== ========= ============================================================================
C0         83.1 um   south pins, port flip-flops for tracks, ring and scan; write port of row A
row A      397.5 um  buffer slots 0 to 3, orientation R0 (read data up)
CA         155.7 um  read capture and match engines of slots 0 to 3; port 0 of both tables
row T      446.5 um  extrapolation and gain tables (R0) with the central logic: extrapolator,
                     argmin, arbiter, combiner, and the output queue near the east edge
CB         155.7 um  read capture and engines of slots 4 and 5; port 1 of both tables
row B      397.5 um  buffer slots 4 and 5, orientation MX (read data down)
C3         83.1 um   write port of row B
========== ========= ============================================================================

A west column holds the cell-row port flip-flops and the cluster finder beside the clock and cell pins, and feeds
the write channels C0 and C3. Macros in a row stand 60 um apart, with a gap before the east edge, and their edges are
flush with the core's where no pins face it, because rows under 14 um beside a macro get no tap. The top edge of
each macro lies 0.8 um above a multiple of 6.9 um, which lets the router reach its pins. Soft blockages keep logic
out of the gaps' mouths. ``flow/lib/floorplan_bands.tcl`` finds the macros by instance name: row A takes slots 0 to 3 and
row B the rest, so 6, 7 or 8 slots need no change to the scripts.

The outline is derived from the synthesized area. Utilization is counted as the flow counts it: all instance area,
macros included, over the core area, 46% from the scan-inserted netlist. With 1,632,087 um2 of SRAM and 440,543 um2
of standard cells at ``NSLOT`` = 6, the core needs 4.50 mm2. The die is sized at exactly 3:2, 2679.105 by 1786.070
um, and the core follows by the ring margins (30.36 um at the sides, 32.64 um at top and bottom): 2618.32 by
1719.04 um. The bands above fill its height. Row A (four macros of 479.78 um, three gaps of 60 um) needs 2099 um,
so the west column gets the remaining 459 um.

=========== ======= ===========================================================
Edge        Pins    Ports
=========== ======= ===========================================================
west        133     ``clk`` and ``rst_n`` lowest (southwest corner), ``cell_*``
south       104     ``trk_*``; ``ring_*`` and ``scan_*`` at the west end
east        98      ``cand_*``
north       0
=========== ======= ===========================================================

Spare cells
~~~~~~~~~~~

Both blocks carry clusters of spare cells, so that a late logic fix can be made in the metal layers alone. A
cluster holds 16 ordinary library cells of 131.4 um2 in all, with every input tied to the cluster's own tie cell:

========== ================================ ===== ==================================
Kind       Cell                             Count Inputs
========== ================================ ===== ==================================
``sdfrtp`` ``sky130_fd_sc_hd__sdfrtp_1``    2     D, SCD and SCE low, RESET_B high
``conb``   ``sky130_fd_sc_hd__conb_1``      1     the tie cell, HI and LO used
``mux2``   ``sky130_fd_sc_hd__mux2_1``      1     low
``nand2``  ``sky130_fd_sc_hd__nand2_1``     2     high
``nor2``   ``sky130_fd_sc_hd__nor2_1``      2     low
``inv``    ``sky130_fd_sc_hd__inv_1``       2     high
``a21oi``  ``sky130_fd_sc_hd__a21oi_1``     1     high
``o21ai``  ``sky130_fd_sc_hd__o21ai_1``     1     high
``xor2``   ``sky130_fd_sc_hd__xor2_1``      1     low
``buf``    ``sky130_fd_sc_hd__buf_4``       1     low
``diode``  ``sky130_fd_sc_hd__diode_2``     2     unconnected
========== ================================ ===== ==================================

``o21ai_0`` and the kit's ``macro_sparecell`` stay on the don't-use list. Each cell is named
``spare_<cluster>_<kind>_<n>`` with n from 0 (``spare_17_nand2_1``, ``spare_17_conb_0``), and the tie nets are
``spare_<cluster>_lo`` and ``spare_<cluster>_hi``. Clusters are numbered from 0, row by row from the south-west.
A metal-only change finds its cells by these names.

The two flip-flops stand in one row with the tie cell between them, abutting both, and the gates abut in the row
beside. No other cell can then abut the tie cell. The flow pads ``conb_1`` by a site on each side before every
legalization, because it breaks the npc.2 rule beside some cells (``o21ai_0``, ``and3_1``), but a fixed cell keeps
no padding. Outputs are left open. The flip-flops' clock pins are on ``clk`` before the tree, and the tree hangs
each on the nearest ungated leaf once the leaves are built, so using one changes no clock net. They belong to no
scan chain. The gates and the tie nets are dont_touch, so no later repair buffers or sizes them. The flip-flops are
not, because the ECO stage's clock steps move loads of leaf nets onto new buffers, which the database refuses for
a held cell.

After global placement and scan stitching the clusters are laid on a square grid of 190 um pitch centred on the
core and fixed. Each grid point takes the nearest free place within half a pitch, in rows clear of the macros and
their halos. A point without one, or with a cluster already that near, is left out. Every register must lie within
150 um of a complete cluster, counted from its cell centre to the mean of the cluster's cell centres. An open grid
of 190 um reaches 134 um. The figures below are from the placement stage, where the share is of the placed
standard-cell area and the utilization is counted as the flow counts it (all instances over the core).

========== =============== ======== ====== ========== ======= ============== ====================
Block      Grid origin     Clusters Cells  Area       Share   Worst register Utilization without
                                                                             and with spares
========== =============== ======== ====== ========== ======= ============== ====================
``ctm``    74.2, 99.5 um   105      1,680  13,795 um2 2.48%   137.3 um       48.33%, 48.64%
``ctm8``   110.7, 92.9 um  120      1,920  15,765 um2 2.51%   135.3 um       48.09%, 48.37%
========== =============== ======== ====== ========== ======= ============== ====================

``make check-spares`` holds the final database to these rules and is one of the project checks of
``make signoff``. It fails on an incomplete cluster, a spare input not on its tie nets, a spare ``Q`` that reaches
a scan input, a spare flip-flop's clock on anything but the ``clk`` port before the tree or an ungated
``clock_leaf`` net after it, or a register beyond the reach. ``make check-spares-self-test`` shows it failing on
two doctored copies of a database, one with a spare input disconnected and one with a cluster removed.

Taken as sinks of the tree, the spare flip-flops cost insertion on the estimate at ss. They formed about 59 leaves
of their own in each tree, spread over the die, and their share of the register mean moved ``ctm8``'s root 173 um
west. ``ctm``'s latest rising sink moved from 3.141 to 3.228 ns, over the 3.2 ns that the estimate must keep, and
``ctm8``'s rising skew from 0.407 to 0.454 ns, over its tree stage's 0.43 ns (placement and tree trials on r18's
floorplans). The tree therefore leaves them out of the root and the clustering and hangs each on the nearest leaf
buffer afterwards. ``ctm8``'s tree then keeps r18's root and reads 3.133/0.427 ns rising and 2.872/0.345 ns
falling at ss on the estimate, with its 240 spare flip-flops on 122 leaf nets. They lay 82 um from their leaf
buffer on average and at most 560 um, in the clusters at the die's corners, which no register is near, and in run
r21 such a spare flip-flop was ``ctm``'s latest rising sink on the tree stage's estimate (3.287 ns at ss). A spare
flip-flop farther than a leaf's span (200 um) from every leaf buffer therefore gets a leaf buffer of its own, shared
with the other remote spares within a leaf's span and fanout. That buffer stands beside the nearest buffer two
levels above the leaves (``ctm``'s large buffers), or beside the nearest middle buffer where the tree has one
branch level below its root (``ctm8``), and drives the wire to its spares itself. The branch skips a stage, arrives
early and is padded by the balance like any early branch, and no net of the ordinary tree gets longer. The root's
mean still leaves the spares out.

Power grid
----------

The grid has met1 rails, met4 vertical straps over the logic, and met5 horizontal straps over the whole core
including the macros, with vias down to the macros' met4 supply pins (``vccd1`` and ``vssd1``, joined to ``VDD``
and ``VSS``). A met4 and met5 core ring carries the block's supply pins. Signals use met1 to met4 only. The static
drop limit is 3% of 1.80 V (54 mV) on each of ``VDD`` and ``VSS``, estimated with each SRAM at 4 mW. The met5
straps stand on a 54.4 um pitch in both blocks, the met4 straps on 54.3 um in ``ctm`` and 54.4 um in ``ctm8``: the
pitch is set so that every channel between macros gets a strap of full width, joined to met5 by its vias. On
``ctm``'s floorplan a pitch of 54.4 um leaves the channel between the extrapolation table and the gain RAM, where
the clock root buffers stand, a VDD strap of 0.8 um, too narrow for a via to met5.

The route stage inserts 1 nF of decap where the static drop is worst before it routes, so on r18 decap stood only
in the central bands (878 pF left in ``ctm8``'s ECO database, none in the west column, C0, C3 or rows A and B).
The antenna rounds and the ECO stage's repairs take decap out where they place diodes and buffers. The finishing
stage therefore fills every free site with decap again before the filler, with fill cells only in gaps narrower
than the smallest decap (3 sites). On r18's ``ctm8`` ECO database the refill gave 214,498 decap cells and 9.1 nF
in all bands (trial t-d1). ``make decap-bands`` gives count and capacitance per band at the route stage's fill,
after its antenna rounds and in the final database. Dynamic drop is not analysed, because no installed tool
computes it on this flow's databases, so the decap is sized by the free area and not by a transient target.

Budgets
-------

=============================================== ================================================================
Budget                                          Figure
=============================================== ================================================================
stage logic at ss                               12.5 ns less 0.4 ns uncertainty, 5% derate, setup and
                                                clock-to-output: about 10.5 ns, 8 full-adder levels; every
                                                multiplier takes two stages
SRAM read to capture flip-flop                  6.25 ns (half a cycle) less 0.53 ns derated access, setup and
                                                uncertainty: about 5 ns
placed timing at ss with scan, gates and OCV    no worse than -0.6 ns for the first netlist; the stage margins then
                                                require placed slack of at least their sum over the later stages
latency, first track word to last candidate     30 of 32 cycles (bench)
throughput                                      one frame and eight tracks every 8 cycles; ``trk_ready`` never low
                                                in the workload
clock                                           insertion at most 3.5 ns, skew at most 0.6 ns at every corner
static IR drop                                  3% of 1.80 V (54 mV) on each rail, about 95 mW with eight SRAMs
                                                at 4 mW each
=============================================== ================================================================

The SRAM timing rests on the kit's typical-only Liberty with the 10% derate, so the read-path figures are
estimates. The address and mask pins carry a 0.04 ns transition limit in that Liberty which no driver meets at
ss. The sign-off configuration lists them as macro pins with that reason, the SDC sets a 0.75 ns limit that the
drivers meet, and the flow reads a run-time copy of the view without the pin limit.

Stage margins
~~~~~~~~~~~~~

Each stage times the block with less information than the next one has, so an endpoint that meets timing at one
stage can lose slack at the next. The flow therefore repairs setup at a stage until every endpoint has at least
the sum of the margins of the stage pairs still to come. The margin of a stage is the most slack any endpoint may
lose from that stage's database to the next stage's database. The margins are kept per block in ``flow/ctm/margins.json``, and
the procedure ``remaining_margin`` in the stage library returns the sum that a repair must keep.

=============  ==============================  ==========================================
Stage script   Repair command                  Setup margin it keeps
=============  ==============================  ==========================================
place          ``repair_design`` only          none (4.9 ns would be the sum)
cts            ``repair_timing``               ``remaining_margin cts``, 3.1 ns
route, global  ``repair_timing``               ``remaining_margin grt``, 1.3 ns
eco            ``repair_timing``               0.05 ns on extracted parasitics
=============  ==============================  ==========================================

The tree stage keeps the full sum. On r11's placement (trial t-rep1) it repaired 670 endpoints to 2.870 ns in a
stage of 333 s, with 114 buffers and 1,009 cells sized up (0.2% of the area). The placement stage has no timing
repair, so its sum is not kept there, and the floorplan margin is carried by the tree stage's repair.

Every stage writes the setup slack of every constrained endpoint, worst over the corners, to
``reports/STAGE_endpoints_MODE.csv``. The session's own mode is written from the stage session in about a second.
The other mode is timed in a session of its own on the saved database, which takes 15 s to 70 s before routing
and about 140 s on extracted parasitics. Scan pins (``SCD``, ``SCE``) are judged in the shift mode only, and only
from placement on, because the chains are stitched there and the paths that reach these pins before stitching
are not the chain's.

Paths lose slack at each stage for these reasons, measured at every endpoint of both modes on run r11:

* From the floorplan to placement, nets gain their wires and repeater chains. The cluster buffer's read address
  reaches six SRAMs across the die and costs up to 4.318 ns (99th percentile 1.956 ns). This loss cannot come
  down before placement, because the floorplan has no wires.
* At the tree, clocks are propagated. A clock gate hangs on the root buffers and so skips the large, middle and
  leaf stages, 1.447 ns at ss on r11's tree, and its enable lost up to 2.313 ns. The gates' clock pins now get the
  insertion estimate less 1.45 ns before the tree, so that the enables meet the tree's earlier check at placement.
  With it, the enables lose up to 0.863 ns on r11's placement, mostly because the tree moves each gate to the middle
  of its registers. The other endpoints lose at most 1.655 ns, mostly to hold delay cells of about 1.2 ns and to
  skew.
* At the global route, repeaters on SRAM read-data wires cost up to 2.805 ns (``buf_rd_words[49]``). The
  placement stage buffers every SRAM output within 40 um of its pin and fails when a pin has no load within that
  reach. In r11 the global route still took slot 1's ``dout1[17]``, 11 um from its buffer, through guides spanning
  421 um, and its repair put six repeaters along them. The router takes a vertical track as blocked across a whole
  gcell row if an obstruction touches it, and the SRAM obstructions on met2 and met4 end 0.18 um inside the pin
  row, so it saw about one met4 track a pin to leave the row. The global-route stage now routes from scratch with
  those macros moved by their sliver and puts them back, and it fails on a macro output net whose guides span more
  than twice its pins plus 40 um (on r11's tree database, trial t-detour5: no net of 244 over, against 5 before).
  The other endpoints lose at most 1.611 ns (99.9th percentile 1.562 ns), again to hold delay cells and to the
  global-route estimate.
* At the detailed route, extraction replaces the estimate and the antenna split buffers are added. They cost up
  to 1.210 ns (99th percentile 0.374 ns), 0.97 ns of it in two split buffers on one path.

Each margin is set from its cause and covers every endpoint of r11 that the cause leaves. The two causes that are
removed before their stage, the gates' early clock and the read-data detours, are left out.

=====================  ========  ==================================================  ===========  ===========
Stage pair             Margin    Covers (r11)                                        Worst loss   99th pct.
=====================  ========  ==================================================  ===========  ===========
floorplan to place     5.0 ns    every endpoint                                      4.318 ns     1.956 ns
place to clock tree    1.8 ns    every endpoint but the gate enables                 2.313 ns     1.361 ns
clock tree to global   1.8 ns    every endpoint but the read-data repeaters          2.805 ns     1.380 ns
route
global route to        1.3 ns    every endpoint                                      1.210 ns     0.374 ns
detailed route
=====================  ========  ==================================================  ===========  ===========

The margins hold when no endpoint loses more than its stage's margin on a run that did not set them. You can
check this with ``make stage-margins``, which fails when an endpoint loses more, or when a report is missing, cut
short or cannot be read. An endpoint that first appears at a later stage is held to the margins from that stage
on, and one missing at a stage in between is held to the sum of the margins it spans. The check names the
endpoints that appear or disappear. On r11 these were the eight ``scan_out`` ports from placement and 37 antenna
diode pins from the global route, both in the shift mode.

Clock insertion before the tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before the tree is built, ``clk`` is given the insertion the tree is built for, 3.0 ns at the slow corner, as its
ideal latency. The figure is the Tcl variable ``clock_insertion_estimate``, which you can set before the SDC is
read. Register-to-register paths and port paths timed against ``clk`` are not changed by it, since launch and
capture move together. The paths that are changed are those from ``rst_n``. Once the tree is built, ``rst_n``
counts from the registers' mean clock arrival, while its ``set_max_delay -ignore_clock_latency`` bound ignores
the capture clock's latency. Before the tree, ``rst_n`` therefore takes the estimate as its input delay. On run r06
the reset synchronizer and, in the shift mode, the 519 asynchronous set and reset pins lost up to 3.6 ns at the
tree without the estimate, and lose up to 1.7 ns with it.
The SDC applies the estimate only when the flow has set ``clock_tree_built`` to 0, so the sign-off timing and
every stage after the tree read the constraints unchanged.

The clock gates hang on the root buffers, so their clock arrives earlier than the registers'. Before the tree,
their clock pins therefore get the estimate less 1.45 ns, the large, middle and leaf stages that they skip, and
the pins below the gates get the estimate again, because OpenSTA carries a pin's ideal latency on to the pins it
drives.

Parasitic estimate check
^^^^^^^^^^^^^^^^^^^^^^^^

The layer RC table ``flow/tech/rc_fitted.tcl`` scales the estimate's wire and layer RC. ``make rc-check`` takes
the 200 worst setup paths of a routed run, times them with the global-route estimate and the table, the estimate
that the table was fitted on and that the global-route stage repairs with, and compares each path's data delay
with the delay on extracted parasitics. It reports the worst error and the 95th percentile and fails when the
worst error exceeds 5%. It also fails when the run's stage stamps do not list the table with its present content,
because only a run made with the table can judge it. The global router wires each pin to its gcell's centre, which
adds about 9 um of met1 to every net and more than doubles the load of a net between neighbouring cells (r18's
``ctm8`` port paths from ``cand_ready`` read 9.20% long on two weak gates driving 1 to 2 um nets estimated at
18 um). The flow's estimate (``estimate_global_route_parasitics``) therefore times every signal net whose pins lie
within one gcell each way from its pin positions, and the table is fitted on both blocks' paths together, since
their remaining errors pull opposite ways. The check times each path to the extracted path's own edge at its
endpoint. The placement estimate is not scored against 5%: on r06's
paths it reads 24.3% worst (11.3% at the 95th percentile), mostly nets that detour around the SRAMs, and that loss
is carried by the tree stage's margin.

Eight-slot derivative ``ctm8``
------------------------------

``ctm8`` is a second hard block built from the same frozen RTL at the planned ``NSLOT`` = 8: eight buffer slots
and the two tables, ten SRAMs. Its top, ``ctm8_top`` (``rtl/ctm8_top.sv``), holds one instance ``u_ctm`` of
``ctm_top`` with ``NSLOT`` set to 8 and passes every port straight through, so its ports, clocks, modes and
constraints are the CTM's. The slot count reaches the core only through that parameter, and the bench reads it
back over the ring as for ``ctm``. Synthesis counts the units below the wrapper and flattens the wrapper with the
rest, so every register name in ``ctm8``'s netlist carries the prefix ``u_ctm.``. Its design description is
``designs/ctm8.json``, its sign-off configuration ``signoff/ctm8.toml`` and its flow files ``flow/ctm8/``. The
bench selects the top with the define ``CTM_DUT`` and runs the eight-slot cases of ``tests/cases/nslot8``.

``ctm8_top`` synthesizes to 40,343 cells (40,375 counted by unit), 10,721 of them flip-flops.

Floorplan of ``ctm8``
~~~~~~~~~~~~~~~~~~~~~

The bands are the CTM's, with four slots in each of rows A and B. The outline follows the same rule, a 3:2 die
whose core holds the scan-inserted netlist at 46%, which the floorplan stage prints as ``outline rule``: 2,942.280
by 1,961.520 um (5.771 mm2), core 2,881.44 by 1,895.84 um, 46.01% at floorplan. The bands are C0 113.8 um, row A
397.5 um, CA 213.4 um, row T 446.5 um, CB 213.4 um, row B 397.5 um and C3 113.8 um, with a west column of 650 um,
and rows A and B end 131 um from the east edge.

Channel CA carries the read data of four slots and port 0 of both tables, and is the fullest channel on the
global route: 77% mean use and about 2,200 grid cells above 90% on trial t-grt1's tree database, none above
100%. The east end of row T reads 68% (``runs/r16_trials.rst``).

Clock tree of ``ctm8``
~~~~~~~~~~~~~~~~~~~~~~

The trunk to the root is 2,250 um against 2,014 um in the CTM, and the root needs more buffers because the die is
larger. Built like the CTM's, the tree read 3.362 ns of insertion at ss on the estimate (trial t-c0), where the CTM's
own tree reads 3.141 ns on r15's tree stage. ``flow/ctm8/clock.tcl`` therefore changes three things. The large
level is dropped, so ungated registers sit below a root, a middle and a leaf buffer. The last trunk inverter is
doubled: two clkinv_16 stand side by side, each driving half of the 66 root buffers, because their inputs alone
(7.5 fF each) loaded one inverter with 0.5 pF and its slow edge slowed every root buffer. A gate whose registers
fit one gated leaf drives it without a driver of its own. Gated leaves keep the CTM's 12 registers within 250 um:
larger ones (32 within 400 um, trial t-c27) made the gated branches 0.22 ns faster but read 0.207 ns of clock
slew at tt on the estimate, against the 150 ps limit at register clock pins. With the CTM's gated leaves the gated
branches take at most 1.497 ns from the gate's clock pin to the latest register at ss, against 1.527 ns in the
CTM, so the time comes from the trunk's last stage rather than from the gated branches.

The worst branch at ss on the estimate, beside the CTM's, is as follows. The ``ctm8`` figures are the tree stage
of the closure run r17, the ``ctm`` figures tree trial t2 of run r26 (the CTM's present tree, with three last
trunk inverters); both latest branches are gated ones.

=============================== ====================================== ============ ====================================== ============
Stage                           ``ctm`` drives                         ``ctm``      ``ctm8`` drives                        ``ctm8``
=============================== ====================================== ============ ====================================== ============
first trunk inverter            about 1 mm of trunk, three inverters   0.51 ns      1,125 um of trunk, two inverters       0.48 ns
last trunk inverter             trunk to the root, 17 root buffers     0.44 ns      trunk to the root, 33 root buffers     0.49 ns
root buffer                     middle buffers or gates, 1,200 um      0.69 ns      middle buffers or gates, 1,200 um      0.68 ns
clock gate                      the gate's driver                      0.56 ns      the gate's driver                      0.49 ns
gate driver                     the gate's leaves                      0.62 ns      the gate's leaves                      0.57 ns
gated leaf                      12 registers within 250 um             0.50 ns      12 registers within 250 um             0.47 ns
total, worst branch                                                    3.32 ns                                             3.19 ns
=============================== ====================================== ============ ====================================== ============

Release 1.2's tree (r17) balanced the rising edge only. Its tree stage read 3.188 ns and 0.414 ns at ss for the
rising edge and 0.456 ns of skew for the falling one, and sign-off's parasitics of its final database 0.559 ns
rising and 0.732 ns falling, over the 0.6 ns limit.

Fall and rise of the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register and SRAM input register uses the rising edge, and every SRAM launches its read data on the falling
edge at its clock pin, so both edges are held to the clock limits at every sink. A sink's falling arrival, counted
from the clock's falling edge, less its rising arrival is its fall/rise offset. ``make clock-edges``
(``scripts/clock_edges.tcl``) times each tree cell on both edges and sums the offsets along each branch. On r17
the offsets spread from -0.262 to +0.015 ns, and the spread is made in the cells. A buffer that drives a long,
heavily loaded net gives it a rising edge slower than its falling one (0.48 against 0.32 ns at a root buffer), so
the next cell's rising delay grows, which takes 0.03 to 0.08 ns off the offset at each such stage. A lightly loaded
``clkbuf_16`` or ``clkbuf_8``, with one or two pins on a short net, falls 0.02 to 0.07 ns later than it rises, more
behind a slow input edge. The latest falling sink of r17 hung below three ``clkbuf_8`` padding steps, a middle
buffer with one load and a leaf with two, and gave back 0.16 ns of the offset that the others keep. The clock gates
(-0.017 ns on average) and the two last trunk inverters, which split the root buffers by index (-0.089 and
-0.090 ns at their outputs), are not causes. ``runs/r18_trials.rst`` gives the cell-by-cell table.

``ctm8``'s tree therefore pads with ``clkbuf_2`` at every level (0.37 ns behind the slow trunk and root edges,
0.28 ns at the leaves), whose fall and rise differ by 0.01 ns where a ``clkbuf_8``'s differ by 0.05 ns, gives each
of the 95 tree buffers under 25 fF of estimated load a ``clkbuf_4``, and pads a branch only where it is early by a
step on both edges. On r17's placement that narrowed the offsets from -0.258..-0.016 to -0.279..-0.107 ns on the
estimate (trials t-e0 to t-f3). r18's tree stage read 3.094 ns and 0.407 ns rising and 2.884 ns and 0.381 ns
falling at ss on its estimate, inside 3.20 and 0.43 ns on both edges, and 1.815/0.241 and 1.705/0.219 ns at tt.
The ECO stage balances on both edges (section Balance on the routed tree). Sign-off's parasitics of r18's final
database read the offsets from -0.289 to -0.093 ns, and the tree as follows.

======== ========================== ==========================
Corner   Rising edge                Falling edge
======== ========================== ==========================
ss       3.393 ns, skew 0.430 ns    3.195 ns, skew 0.411 ns
tt       1.956 ns, skew 0.277 ns    1.884 ns, skew 0.271 ns
ff       1.304 ns, skew 0.190 ns    1.296 ns, skew 0.201 ns
======== ========================== ==========================

The root nets remain the tree's weak part. The global router puts parts of some of them on met1 and met2 although
the clock layers are met3 and met4, more often when it routes them again incrementally, so they need the ECO
stage's clock slew buffers (11 on r18's ``ctm8``) and a balance round may miss its prediction by 0.09 ns.

The clock gates' ideal latency before the tree is the CTM's (the estimate less 1.45 ns), since the constraints
are shared. In ``ctm8`` the gates skip the middle and leaf stages only, about 1.3 ns, so their enables meet a
slightly earlier check at placement than after the tree. The loss from placement to the tree stayed within its
margin on t-grt1 (1.519 ns against 1.8 ns).

Stage margins of ``ctm8``
~~~~~~~~~~~~~~~~~~~~~~~~~

Margins are kept per block (``flow/ctm8/margins.json``). The floorplan-to-placement margin was set from its cause
before the first ``ctm8`` run: the buffer read address reaches eight SRAMs over both rows, about 4.9 mm of wire
against 3.7 mm for six in the CTM, whose loss was 4.878 ns, so about 5.6 ns. Trial t-p1 then read 5.048 ns. The
placement-to-tree and global-to-detailed-route margins are the CTM's. The tree-to-global-route margin is 2.3 ns,
set from t-grt1, where five endpoints lost more than the CTM's 1.8 ns on nets that cross the die to the east end of
row B or back to the configuration block (worst 2.093 ns). On r17 one endpoint lost 2.487 ns there, because the
global-route stage repaired hold to a 0.2 ns margin on its estimate: it put about 5,300 ``dlygate4sd3_1`` cells on
the block, each 1.2 ns at ss for 0.34 ns at ff, two of them on the worst path of
``u_ctm.u_cluster_finder.div_x_rem[4][11]``, whose hold slack at ff was +0.196 ns before the repair and +0.088 ns
on the final clock without the cells. Hold is now repaired once, in the ECO stage on the balanced clock, and the
earlier stages repair setup only. r18 scored the margins unchanged: 5.048, 1.519, 1.586 and 0.772 ns.

=====================  ==========  ==========
Stage pair             ``ctm``     ``ctm8``
=====================  ==========  ==========
floorplan to place     5.0 ns      5.6 ns
place to clock tree    1.8 ns      1.8 ns
clock tree to global   1.8 ns      2.3 ns
route
global route to        1.3 ns      1.3 ns
detailed route
=====================  ==========  ==========

SRAM read capture
~~~~~~~~~~~~~~~~~

SRAM read data leaves a macro on the falling edge of its port's clock, half a cycle after the rising edge, and is
captured at the next rising edge. The kit gives the macros a typical view only, which every corner reads with
the SDC's derate. ``make sram-paths`` (``scripts/sram_read_paths.tcl``) takes, on sign-off's parasitics at ss,
the worst setup slack through every used read-data pin and the macro's access from the clock pin's falling edge
to that pin, and reports how many times the access may grow before the path fails.

======== ========================== ================================ ============================== ===========
Block    Read-data pins used        Worst setup slack at ss          Access at ss, derated typical  May grow
======== ========================== ================================ ============================== ===========
``ctm``  244                        +4.368 ns, gain table ``dout1``  0.419 to 0.443 ns              11.0 times
``ctm8`` 300                        +3.917 ns, ``u_table``           0.451 to 0.452 ns              9.7 times
                                    ``dout1``
======== ========================== ================================ ============================== ===========

The figures are r18's final databases (r17 read +4.308 and +4.105 ns), the access range over the paths that the
report lists. The allowance is the ratio of access plus slack to access on the path with the least ratio, so an
SRAM whose slow-corner access were nine times its derated typical one would still be captured in time. The write
paths and the SRAM hold checks rest on the same typical view and are estimates too.

Verification
------------

The reference model (``model/ctm_model.py``) follows the interface document and knows nothing of the RTL.
``model/gen_cases.py`` writes every run's stimulus and the expected candidate words and ring replies for 6, 7 and
8 slots into ``tests/cases/``. The testbench (``tb/ctm_tb.sv``) reads ``NSLOT`` over the ring, loads the matching
files, drives the ports cycle by cycle and checks every candidate word in order, every ring reply, each track's
transfer edge against the window that the model allows, and the port protocol. Where a result depends on timing
that the interface leaves to the design (the exact credit, a ring access against a reset), the model computes the
strictest and the loosest legal case and the generator keeps only stimulus whose result is the same in both.

====================== ========================================================================================
Run                    Covers
====================== ========================================================================================
``test=workload``      200 back-to-back frames with eight tracks each, ``cand_ready`` high; prints
                       ``FIGURE cycles_per_frame`` and ``FIGURE latency_cycles``; the activity for power
``test=groups``        group sizes 8, 1, 2, 3, 8 back to back; missing LAST, ninth track, frame change,
                       64-cycle timeout, extra tracks, CLOSE and the counters
``test=sync``          ``cell_sync`` at several offsets from RUN and again mid-run; ages 254 to 257 at exact
                       edges; the write at e7+19 and e7+20; broken frames and stray rows
``test=stall``         a 200-frame ``cand_ready`` stall with tracks near 255 frames old
``test=syncloss``      frame numbers wrapping past 4095; a stall over 3,840 frames; resynchronization
``test=resets``        core resets in mid-traffic and mid-handshake at several phases; a table write cut by a
                       reset; the first frame, track and ring access after each reset
``test=ring``          unused bits, read-only and unknown addresses; packets for other nodes and passing
                       replies; broken packets; ring resets at each phase with an access right after
``test=toggle``        ``cand_ready`` toggling every cycle, then random, with mixed group sizes
``test=run_tables``    both tables loaded with RUN clear while tracks keep coming; read-back and wrap; RUN
                       set and cleared mid-traffic; refusals; extreme cut and lever values; one far cluster
                       per slot with CHI2 from 0x7FFE to 0xFFFE against cuts of 0xFFFF, 0x8001 and 0x7FFF;
                       low-energy clusters off centre in all eight slots, each read to one unit of X through a
                       heavy X weight; a lone cluster per slot at AY 182 to 221 against cuts of 0xFFFF,
                       CHI2 + 0x8000 and CHI2 + 1
``test=settle``        extra runs at ring periods of 51, 103 and 149 ns: a ``TABLE_DATA`` write met by core
                       resets of 3 to 12 cycles around the edge that samples its last byte, with
                       ``TABLE_ADDR``, extrapolation entry 0 and the gain entry read back; a register write
                       as the core settles from a long reset
``test=thresholds``    threshold writes at all eight phases of a frame; more seeds than slots; plateaus of 255;
                       ties
``test=random``        two seeds of random traffic with frame gaps, ready patterns, ages and group sizes
====================== ========================================================================================

Sign-off accepts at most twelve runs in the design description, which holds twelve. The three ``settle`` runs
therefore stand in the extra bench of both sign-off configurations, where they count for coverage and mutants but
not at a release, when the design's own bench alone binds.

The mutants check runs on both blocks, each with its own draw. The figures are from the function groups
(``signoff run signoff/BLOCK.toml --only lock,design,bench,coverage,mutants``, as ``make ci`` runs them) at commit
55428c9. Both ended SIGNOFF PARTIAL with design, bench, coverage and mutants passed.

======== ========================== ======================== ==================================
Block    General mutants caught     Control mutants caught   Design's own bench alone (release)
======== ========================== ======================== ==================================
``ctm``  29 of 30 (3 proved         18 of 20 (1 set aside    29 of 30 and 18 of 20
         equivalent and replaced)   by rule and redrawn)
``ctm8`` 30 of 30                   19 of 20                 30 of 30 and 18 of 20
======== ========================== ======================== ==================================

Two checks were added for release 1.2: a ring access offered while the node's reset is still held must not be
forwarded, and tracks answered NOT_RUNNING carry momentum bit 11 to the output, which the cases never set. The
last part of ``test=run_tables``, after its cut sweep, catches two mutants of ``ctm8``'s draw that the other runs
miss. One is bit 22 of slot 5's weight-tree carry in ``ctm_match_array`` stuck at 1, which adds 0x8000 to that
engine's CHI2 when AY is 182 to 221 with WY = 219, whereas the cut sweep keeps AY below 144. The other is bit 24
of the finder's queue word for slot 5 stuck at 1 (bit 2 of the X moment), which moves a light cluster's X by one
or two units. Both count at a release, because ``test=run_tables`` is in the design's own bench. The one mutant of
either draw that the design's own bench misses and the extra bench catches is ``ctm8``'s control mutant
``state == LOADED`` stuck at 0 in the RESET answer of ``ctm_ring_node``: ``test=settle`` times the node's own RESET
replies, and the mutant sends one a ring cycle late when the node sees the core's reset just after loading the
request.

The survivors cannot be caught at the ports, for these reasons:

* ``ctm``, ``write_empty`` stuck at 0 in bit 0 of slot 5's mask in ``ctm_cluster_buffer``. A broken frame then
  keeps bit 0 of the finder's held slot-5 word in the buffer, which is NCELLS bit 0, while VALID stays 0. No unit
  reads NCELLS. The case that reaches the mask (a frame of eight clusters, the same frame cut after row 3, and
  tracks to every slot of the cut frame) is already in ``test=sync``, which fails when the whole slot-5 mask is
  stuck at 0.
* ``ctm``, ``queue_left != 0`` stuck at 1 in ``ctm_cluster_finder``. The count wraps, and the divider writes the
  last queue entry into the result registers after the buffer has captured the frame's own words. Every later
  frame that completes rewrites all results before its write, and a broken frame is written with every slot
  empty, so the stale words never reach the buffer. ``test=sync`` holds a broken frame right after a full one.
* ``ctm``, ``word_active`` stuck at 1 in the finder's result write. Outside a queue pass the slot number in the
  divider pipeline is ``NSLOT`` (6), which no result register has. It differs only in the cycles after a core
  reset, whose cut frame is not written, and the next complete frame rewrites the results.
* ``ctm8``, ``node_ready`` inverted in ``ctm_ring_node``. A request pending while the core is in reset is dropped
  instead of held. The interface's rule for such a request is that a request already high when the core leaves
  reset is acknowledged without being executed and answered RESET. The node has answered RESET by the time it
  drops the request, so the access is not executed either way, and the next access is executed, a few ring cycles
  sooner. The interface gives the reply time only as about 6 ring cycles and sets no lower bound.

Each survivor was made by hand in a copy of the RTL, and every run of the bench and of the extra bench passes on
it. The last one is reasoning about the interface, not a proof.

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation through every
chain, a four-state reset simulation in Icarus, the clock insertion and skew script, the floorplan check, the RC
fit and the stage margins.

Status
------

The RTL is frozen at commit 4bd9883, the change that set ``NSLOT`` to 6. After freeze, an RTL change needs a reason
from a report, a review or a failing test, written in its commit. Two such changes followed: the engines' copies of
``CHI2_CUT`` (section Track pipeline), whose reason is the setup report of runs r05 and r06, and the core's ready
level held low through the settle window (section Clocks, resets and scan), whose reason is the bench's ``settle``
runs. ``ctm8_top`` wraps the frozen core at ``NSLOT`` 8 and changes nothing in it.

The present layouts are ``ctm8`` from run r28 and ``ctm`` from run r30, whose met4 straps stand on a 54.3 um
pitch (section Power grid). Both pass the sign-off command, in the whole sign-off and in the release run, with
setup at +1.300 and +1.301 ns at ss, hold at +0.044 and +0.045 ns at ff, and no piece of their GDS over an
antenna limit. Neither block is signed off, because project checks miss: the clock layer check on both blocks
(24 and 21 clock nets keep more than 10 um of met1 and met2 a pin, and ``ctm``'s worst clock slew at the route
stage reads 0.978 ns against 0.70 ns), and the stage margins on ``ctm`` (68 endpoint and mode pairs lose more than
1.8 ns from the tree stage to global route, worst 2.548 ns, and 4 more than 1.3 ns from global route to route,
1.461 ns). ``signoff/pending`` lists each with its cause and attempts, and the README gives the targets against
the measured figures. The runs index and the run records give the earlier runs and releases.
