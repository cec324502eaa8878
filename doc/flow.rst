CTM implementation flow user guide
==================================

The calorimeter-track matcher was the first block of this flow, which takes SystemVerilog through Yosys and
OpenROAD to a GDS in sky130 (sky130_fd_sc_hd and the kit's OpenRAM SRAM macros). The flow is plain Tcl, one
OpenROAD session a stage, driven by make. This guide is for you if you start the next sky130 block with it. It
tells you which parts you can take as they are, which files you write for your block, and what went wrong on the
CTM and how it was fixed.

Figures carry the run that produced them in parentheses (runs r01 to r06, each with its own run record).

Running the flow
----------------

Every stage reads the previous stage's database from ``$(BUILD)`` and writes its own, with a report of the 200
worst setup paths, the stage figures and a layout summary in ``$(BUILD)/reports``. A stage runs again only when
the content of its inputs changes, not their dates. Give each block and each experiment a ``BUILD`` of its own.

======================== =================================================================================
Target                   What it does
======================== =================================================================================
``tech``                 generates ``build/tech/setup.tcl`` and the SRAM run-time views from the kit
``synth``                synthesis into ``$(BUILD)/synth.v``, RTL list from ``design.json``
``floorplan``            outline, scan swap, macros, pins, taps, power grid
``place``                placement, scan stitching, port and fanout buffering, design repair
``cts``                  clock tree and timing repair against the built tree
``grt``                  global route, design, antenna and timing repair
``route``                decap, detailed route, antenna repair, extraction at the slow and fast corners
``finish`` ``gds``       filler, DEF, netlist and database, then the GDS streamed by KLayout
``views``                hand-off views, one corner a session
``clock-report``         insertion delay and skew of each clock, one corner a session
``check-floorplan``      the placed block against the floorplan and scan targets
``rc-paths`` ``rc-fit``  estimated against extracted delay of the 200 worst paths, and a new fitted RC table
``rc-check``             the fitted table held to 5% on the routed database
``stage-margins``        slack lost from stage to stage against ``flow/margins.json``
``ci``                   the source-only sign-off checks, the flow to placement and the early sign-off
``signoff``              everything to GDS, the whole sign-off and every project check
======================== =================================================================================

``THREADS`` sets the thread count of every stage (8 by default). Pass the same value on every run you compare,
because results can differ from one thread count to another.

What you reuse
--------------

================================ ================================================================================
Part                             Contents
================================ ================================================================================
``flow/lib/stage.tcl``           opening and saving a stage, the three corners, the mode's SDC, the fitted RC,
                                 the stage figures and the layout summary
``flow/lib/checks.tcl``          checks that stop a stage: unmatched SDC queries, unconstrained endpoints,
                                 macros, supply pins
``flow/lib/fanout.tcl``          high-fanout buffering by clusters of nearby loads
``flow/scripts/*.tcl``           the stage scripts, which read block settings only through ``::settings``
``flow/tech/make_tech.tcl``      the technology set-up, generated from the kit
``flow/tech/rc_fitted.tcl``      per-layer RC fitted to extraction on a routed run
``flow/margins.json``            the setup slack each stage may lose to the next
``scripts/``                     the project checks (clock report, RC fit, stage margins, scan shift, reset
                                 simulation). The floorplan check holds the CTM's own pin edges.
================================ ================================================================================

Two stage parts still name CTM details and need a look before you reuse them. ``flow/scripts/pdn.tcl`` builds
the SRAM grid from the three macro settings of the CTM, and ``flow/scan/scan_stitch.tcl`` expects exactly the
clocks ``clk`` and ``ring_clk``, with chain 7 on ``ring_clk``.

Technology set-up
~~~~~~~~~~~~~~~~~

``make tech`` runs ``flow/tech/make_tech.tcl``, which reads the kit and writes ``build/tech/setup.tcl``. Every
setting in it names what the kit installs, or removes from it and tightens it, and none adds to it. The flow
therefore never uses a cell, layer or spacing that the kit's rules or the sign-off would reject. Regenerate it rather than edit it.

==================== =============================================================================================
Setting              Value and reason
==================== =============================================================================================
tracks               every routing layer's pitch and offset from the technology LEF, li1 to met5
site, taps           ``unithd``, ``tapvpwrvgnd_1`` every 14 um
don't-use            low-power and probe cells, the spare-cell macro and the kit's DRC exclusion list. Synthesis
                     also leaves out clock, delay, scan, latch, tri-state and multi-output cells, which later
                     stages place on purpose.
clock cells          ``clkbuf`` and ``clkinv`` of sizes 1 to 16. The tree uses ``clkbuf_4``, ``_8`` and ``_16``
                     with ``clkbuf_16`` at the root, and ``sdlclkp_2`` is the clock gate.
routing layers       signals met1 to met4, clocks met3 to met4, pins met3 (horizontal) and met2 (vertical). met5
                     is kept for the grid and for the chip above the block.
grid                 met1 rails, met4 and met5 straps and ring
layer RC             each corner from the kit's OpenRCX rules, for a minimum-width wire with a neighbour one free
                     track away on each side. Via resistance from the technology LEF.
SRAM views           run-time copies. The Liberty loses the 0.04 ns transition limit of the address and mask
                     pins, and the LEF gets ``ANTENNAGATEAREA 0.06`` on every input.
==================== =============================================================================================

Fitted RC table
~~~~~~~~~~~~~~~

The per-layer RC that the placer, the tree and the repairs estimate with is scaled by ``flow/tech/rc_fitted.tcl``,
which ``apply_tech_settings`` reads when it exists. ``scripts/rc_fit.py`` wrote it from the 200 worst setup
paths of the routed database of r05 at ss, timed once on the estimate and once on extracted parasitics. Before
the fit the estimate was within 8.16% of extraction, with 4 paths beyond 5%. With the table it was within 3.32%,
and 1.99% at the 95th percentile (r05). The largest correction is on met3 capacitance (x 1.374), which the plain estimate
read 27% low.

The table comes from sky130hd wiring on met1 to met4 and is a fair start for another block on the same layers.
After your first routed run, fit your own with ``make rc-fit RUN=rNN`` and hold it with ``make rc-check``.

Stage margins
~~~~~~~~~~~~~

``flow/margins.json`` gives the setup slack a path may lose from each stage to the next at ss. The margins are
the worst loss over the 200 worst paths of each path group in r05, rounded up by about 10%.

=============================== ======== ===================== ==============
From stage to the next          Margin   Worst loss (r05)      99th percentile
=============================== ======== ===================== ==============
floorplan to placement          2.0 ns   1.770 ns              1.440 ns
placement to clock tree         0.8 ns   0.712 ns              0.411 ns
clock tree to global route      1.4 ns   1.230 ns              0.672 ns
global route to detailed route  0.85 ns  0.745 ns              0.584 ns
=============================== ======== ===================== ==============

Read them as a budget. A stage whose worst slack is below the sum of the margins still ahead will most likely
end negative, so fix it there. In r05 the paths found in both stages stayed within the margins, but paths that
entered the worst 200 only at the next stage lost more. ``make stage-margins`` reports both kinds.

Your block's own files
----------------------

The stages source four files of your own, named by make variables, and your SDC.

=================== ============================ ================================================================
Variable            CTM file                     What it does
=================== ============================ ================================================================
``BLOCK_SETUP``     ``flow/ctm/setup.tcl``       sets ``::settings``: top name, netlist, macros, outline, bands,
                                                 grid, placement and routing settings. It only sets values.
``BLOCK_FLOORPLAN`` ``flow/ctm/floorplan.tcl``   sizes the die, places the macros (FIRM), adds soft blockages,
                                                 places every signal pin, inserts taps and writes
                                                 ``reports/floorplan.json``
``BLOCK_CLOCK``     ``flow/ctm/clock.tcl``       builds the clock tree
``BLOCK_ECO``       ``flow/ctm/eco.tcl``         repair margins and antenna rounds of an ECO on the routed block
``SDC_FUNC``        ``constraints/*.sdc``        the SDC of each mode, arranged by clock and interface, and
                                                 ``SDC_SHIFT`` likewise
=================== ============================ ================================================================

The floorplan file runs after the scan swap, on a linked design with a provisional outline that it replaces.
Stop it with ``utl::error`` whenever a macro or a port cannot be placed, as the CTM file does, because a stage
that goes on with a missing pin costs a whole run. For a small block, ``clock.tcl`` can be a single
``clock_tree_synthesis`` call with the set-up's clock buffers. Check its result with ``make clock-report`` before
you go further.

The stage scripts read these keys of ``::settings``: ``design``, ``netlist``, ``utilization``, ``aspect``,
``core_margin``, ``macro_halo``, ``ring_width``, ``ring_spacing``, ``ring_offset``, ``rail_width``,
``strap_width``, ``met4_pitch``, ``met5_pitch``, ``place_density``, ``fanout_limit``, ``fanout_cluster``,
``sequential_cells`` and ``route_adjustments``, and the power grid also the three SRAM names. Everything else
in ``setup.tcl`` is for your own floorplan and clock files.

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
``met4_pitch``, ``met5_pitch``  54.4 um        with the block's current and the chip's grid
``place_density``               0.5            if placement overflows
``fanout_limit``, cluster       64, 24         rarely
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
     - an own tree in ``flow/ctm/clock.tcl`` (a trunk to 13 centre buffers, then large, middle and leaf buffers, with each gate on a large buffer), 3.29 ns and 0.43 ns at ss on the estimate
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
     - the finishing stage renames those nets
     - r05
   * - Decap for the static drop raised the cell area from 561,547 to 860,353 um2 (55% utilization)
     - none, but leave room for it in the outline
     - r05
   * - ``scan_en`` drives 520 buffers directly, with a 33.93 ns slew at ss
     - open, to be buffered as a tree
     - r05
   * - A timing model adds the clock pin's driving cell to every arc, and with several corners loaded the fast view gets slow delays. The ``ring_clk`` tree path read 1.53 ns at ss with the driving cell and 0.69 ns without it.
     - ``views.tcl`` writes each corner in its own session, from constraints without a driving cell on the clock pins
     - r05

The reasoning behind the clock structure and the floorplan is in the Calorimeter-track matcher specification,
sections Clock structure and Floorplan. ``signoff help closing`` lists further tool traps met on this machine,
for sky130hd among other kits.
