Calorimeter-track matcher integration guide
===========================================

The calorimeter-track matcher (``ctm_top``) is a hardened sky130 block of 2679.105 by 1786.070 um with one
1.8 V supply. Signals use met1 to met4 inside it, and its power grid ends in met4 and met5 supply pins. You can
route over it on met5 between its supply straps. Its ports and registers behave as the
Calorimeter-track matcher interface describes. This guide gives what you need to place, power, clock and time
the block in the chip.

Figures carry the run that produced them in parentheses. The present layouts are ``ctm`` from run r30 and
``ctm8`` from run r28 (release 1.6). Each block passes the sign-off command, in the whole sign-off with
``--record`` and in the release run, and neither is signed off, because project checks miss: the clock layer check
on both blocks (21 and 24 clock nets keep more than 10 um of met1 and met2 wire a pin at the route stage, and
``ctm``'s worst clock slew there reads 0.978 ns against 0.70 ns) and, on ``ctm``, the stage margins (68 endpoint
and mode pairs over 1.8 ns from the tree stage to global route and 4 over 1.3 ns from global route to route); the
README, section Status, gives the figures. The views are written from these runs' final databases with
``flow/scripts/views.tcl``, one corner a session, and the figures below are theirs unless another run is named.
The views of earlier releases are superseded and not to be used: release 1.5's GDS breaks the kit's antenna rules,
and releases 1.4 and before were made from the RTL before the core's ready level was held low through the settle
window (interface, section Resets).

Views
-----

``make views`` writes the hand-off views into ``build/ctm/views``, one corner a session, from the routed
database ``final.odb`` and its GDS.

========================== ===================================================================================
File                       Contents
========================== ===================================================================================
``ctm_top.gds``            the layout as streamed for sign-off
``ctm_top.lef``            abstract with the signal pins and their antenna areas, met1 to met4 obstructed over
                           the whole block, and every met4 and met5 supply wire as a pin
``ctm_top_slow.lib``       timing model at ss_100C_1v60, likewise ``_typical`` (tt_025C_1v80) and ``_fast``
                           (ff_n40C_1v95), functional mode
``ctm_top_<corner>.spef``  parasitics extracted with the kit's rules for that corner
``ctm_top.v``              netlist without supplies, fill and decap cells left out
``ctm_top_pg.v``           netlist with supplies and every cell, for LVS at the chip
``ctm_top_func.sdc``       the functional mode's constraints as sign-off reads them, port budgets resolved against
                           the block's own registers
``ctm_top_shift.sdc``      the same for the scan shift mode
========================== ===================================================================================

The timing models are written without a driving cell on ``clk`` and ``ring_clk``, because the model would
otherwise add that driver's delay to every arc and your own clock tree already drives the pin. They carry the
block's clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

``write_abstract_lef`` writes neither antenna data nor the inner supply straps, so ``views.tcl`` adds both.
Each signal pin carries ``ANTENNAGATEAREA``, the sum of the gate areas of the cells on its net inside the block,
and ``ANTENNADIFFAREA``, the sum of their drain and diode diffusion, as the flow's cell LEF gives them: a diode
counts as 0.435 um2 of diffusion and no gate (the kit's LEF also gives it 0.435 um2 of gate, which the flow's
run-time copy drops). Of the 220 inputs, 187 reach 0.126 um2 of gate, 8 reach 0.248 um2 and 18 reach
0.743 um2, and 83 of them also reach a diode (0.435 um2 of diffusion). ``clk`` reaches 4.608 um2 of gate (the
trunk's first clkinv_16), ``ring_clk`` 0.852 um2 (the ``clkbuf_16`` beside the pin), ``scan_en`` 0.852 um2,
``scan_in[6]`` and ``cand_ready`` 0.990 um2 and ``test_mode`` 0.426 um2. ``trk_data[0]`` reaches no cell and has
neither. All 115 outputs, ``scan_out`` among them, have 0.891 um2 of diffusion from their ``buf_4`` drivers
(r30's views). The abstract
gives no partial metal areas, because the block's own wiring is checked for antennas inside the block.

Pins
----

The pins are placed by the floorplan script; the positions below are those of r30's LEF. West and east pins are met3
rectangles 1.0 um deep and 0.3 um wide, south pins met2 rectangles 0.28 um wide and 1.0 um deep, all at the die
edge. Positions are pin centres in um from the block's lower left corner. Bus bits run in index order, bit 0 at
the lower or western end. Take exact coordinates from the LEF.

===== ====== ======================================== ================
Edge  Layer  Ports                                    Position (um)
===== ====== ======================================== ================
west  met3   ``clk``                                  y 37.74
west  met3   ``rst_n``                                y 47.94
west  met3   ``cell_data[127:0]``                     y 591.26 to 1179.46
west  met3   ``cell_first``, ``cell_sync``,           y 1184.22, 1188.30, 1193.06
             ``cell_valid``
south met2   ``ring_clk``                             x 40.25
south met2   ``ring_in_data[7:0]``, ``ring_in_valid`` x 44.39 to 73.83, 78.43
south met2   ``ring_out_data[7:0]``,                  x 82.57 to 112.01, 116.15
             ``ring_out_valid``
south met2   ``ring_rst_n``                           x 120.29
south met2   ``scan_en``                              x 130.41
south met2   ``scan_in[7:0]``                         x 134.55 to 163.53
south met2   ``scan_out[7:0]``                        x 167.21 to 196.19
south met2   ``test_mode``                            x 200.33
south met2   ``trk_data[63:0]``                       x 220.57 to 481.39
south met2   ``trk_ready``, ``trk_valid``             x 485.53, 489.67
east  met3   ``cand_data[95:0]``                      y 591.26 to 1180.82
east  met3   ``cand_ready``, ``cand_valid``           y 1186.94, 1193.06
north .      none                                     .
===== ====== ======================================== ================

The west edge holds 133 pins, the south edge 104 and the east edge 98.

Clocks
------

``clk`` enters at the southwest corner, on the west edge 37.7 um above the bottom. A trunk of clkinv_16 inverters
on double-width wire runs from there to the die's centre, where three parallel last inverters drive root buffers
within 100 by 20 um of the centre; root, middle and leaf buffers below them reach every ungated register, and
gated registers sit behind a clock gate and, for most gates, a gated driver. ``ring_clk`` enters on the south
edge at x 40.25 um and drives, through one clkbuf_16 beside the pin, a small tree for the ring node. Drive both
pins from a strong buffer near them. The ``clk`` pin loads its driver with 0.046 pF at ss and the ``ring_clk``
pin 0.013 pF (r30, Liberty views).

The block's tree is not balanced against anything outside it. Annotate its insertion delay on the clock pins
when you build the chip's tree, or read it from the Liberty views, which give it from the pin with an ideal edge
and no driver. The clock report measures insertion and skew over every register and SRAM clock pin, with the
``buf_4`` that the SDC puts on each clock pin as its driver, which is why it reads later than the Liberty views
(about 0.25 ns on ``clk`` at ss, where that ``buf_4`` drives the pin's 0.046 pF). Sign-off's mean arrival at the
port registers is the point from which the port budgets below count.

The routed tree of r30, by ``scripts/clock_report.tcl`` on sign-off's parasitics, on both edges, the block's
limits being 3.5 ns of insertion and 0.6 ns of skew on each edge. The falling edge counts from the clock's falling
edge at the pin.

========= ================== ================== ============ ================= ============= =================
Corner    clk rising edge:   clk falling edge:  clk mean     clk tree path,    ring_clk      ring_clk tree
          insertion, skew    insertion, skew    arrival      Liberty, rise     mean arrival  path, Liberty
========= ================== ================== ============ ================= ============= =================
slow      3.454, 0.529 ns    3.140, 0.398 ns    3.120 ns     2.67 to 3.20 ns   1.400 ns      1.10 to 1.35 ns
typical   1.931, 0.261 ns    1.824, 0.241 ns    1.774 ns     1.53 to 1.79 ns   0.802 ns      0.63 to 0.78 ns
fast      1.274, 0.169 ns    1.243, 0.169 ns    1.183 ns     1.01 to 1.18 ns   0.535 ns      0.42 to 0.52 ns
========= ================== ================== ============ ================= ============= =================

The mean arrivals are sign-off's, over the port registers (299 on ``clk``, 19 on ``ring_clk``), and the tree
paths are the minimum and maximum of the Liberty views on the rising edge (falling: 2.59 to 2.98 ns at ss).
``ring_clk``'s insertion is 1.440 ns at ss rising with 0.249 ns of skew, 1.324 ns falling with 0.189 ns. Sign-off's
port skew, the spread of the port registers' arrivals about their mean, is 0.163 ns at ss on ``clk`` and
0.210 ns on ``ring_clk``. The worst clock pin at tt is a spare flip-flop's (134.7 ps of slew,
``spare_103_sdfrtp_1``); the spare flip-flops hold their reset state and no path of yours reaches them.

Port budgets
------------

Every input delay and output delay counts from the clock edge as it arrives at the block's registers, at their
mean arrival, not from the edge at the clock pin. For an input with a budget of 5.0 ns, your data must therefore
reach the pin no later than 5.0 ns after the edge reaches the block's registers. For an output with 6.25 ns, the
block leaves you 6.25 ns before the next edge there. Every input is timed as driven by a
``sky130_fd_sc_hd__buf_4``, every output with a 10 fF load, and every net is held to a 0.75 ns transition. The
clock uncertainty is 0.4 ns for setup and 0.05 ns for hold. Every minimum delay is 0.0 ns.

In the functional mode ``clk`` has a period of 12.5 ns and ``ring_clk`` 100 ns, and ``scan_en`` and
``test_mode`` are held at 0.

================================================ ========= ========== =========
Ports                                            Direction Clock      Max delay
================================================ ========= ========== =========
``cell_valid``, ``cell_first``, ``cell_sync``    in        clk        5.0 ns
``cell_data``                                    in        clk        5.0 ns
``trk_valid``, ``trk_data``                      in        clk        5.6 ns
``trk_ready``                                    out       clk        5.6 ns
``cand_ready``                                   in        clk        6.25 ns
``cand_valid``, ``cand_data``                    out       clk        6.25 ns
``ring_in_valid``, ``ring_in_data``              in        ring_clk   40.0 ns
``ring_out_valid``, ``ring_out_data``            out       ring_clk   40.0 ns
``scan_in[6:0]``, static in this mode            in        clk        6.25 ns
``scan_in[7]``, static in this mode              in        ring_clk   6.25 ns
================================================ ========= ========== =========

``rst_n`` and ``ring_rst_n`` are asynchronous. Each must reach its synchronizer within 12.5 ns of the pin, and has
no hold requirement. The ``scan_out`` pins are held at 0 in this mode and are not timed.

In the shift mode both clocks run at 50 ns from the tester, and ``scan_en`` and ``test_mode`` are held at 1. The
core and ring ports keep the budgets above. ``scan_in[6:0]``, ``scan_out[6:0]`` and ``scan_en`` have 20.0 ns on
``clk``, ``scan_in[7]`` and ``scan_out[7]`` 20.0 ns on ``ring_clk``, and ``scan_en`` 20.0 ns on ``ring_clk`` as
well.

Resets
------

The block has two reset domains. ``rst_n`` resets the core on ``clk``, and ``ring_rst_n`` resets the ring node on
``ring_clk``. Each passes through a two-flop synchronizer on its own clock, so both assertion and release follow
that clock. Keep each clock running while its reset is low, and hold each reset low for at least 3 cycles of its
clock. ``test_mode`` bypasses both synchronizers.

No order of release is required, because the ring node answers RESET while the core is in reset or in its settle
window, and the core executes no request that was already pending when it left reset. After power-up, start both
clocks, release ``ring_rst_n`` and ``rst_n``, and then load both tables over the ring before setting RUN, since
table contents are undefined after power-up. The settle window ends at the 31st edge that samples ``rst_n`` high,
362.5 ns after the core leaves reset. A ring access whose last byte arrives in the fourth ring cycle after that
edge, or later, is executed. Earlier ones may be answered RESET and are then repeated, a table access after a new
write of ``TABLE_ADDR``. This holds for every ring clock period between 50 and 150 ns. The first cell row
is taken at the third edge that samples ``rst_n`` high, and the first track word at the fourth. The full rules
are in the Calorimeter-track matcher interface, section Resets.

Register ring
-------------

Registers and tables are reached over a byte-wide register ring on ``ring_clk`` (10 MHz), which links the four
matchers of the tagger and the ring master. Connect ``ring_in_*`` to the previous node or the master, and
``ring_out_*`` to the next. A packet is six bytes on consecutive ring cycles. A request with HOPS 0 is executed by
this node and answered in place, and every other packet is forwarded two ring cycles later with HOPS decremented.
The master keeps at most one packet on the ring. Packet format, status codes and the register map are given in
the Calorimeter-track matcher interface, sections Register ring and Registers.

Power
-----

``VDD`` and ``VSS`` supply the cells and the SRAMs (whose ``vccd1`` and ``vssd1`` are joined to them inside the
block). Both are pins on met4 and met5. A core ring 5 um wide carries them on met4 along the west and east sides
and on met5 along the south and north sides. Inside it, straps 1.6 um wide run vertical on met4 over the logic on
a 54.3 um pitch, and horizontal on met5 over the whole core on a 54.4 um pitch.

====== ================================== ====================================
Net    met5 ring, y (um)                  met5 straps, y of the lower edge (um)
====== ================================== ====================================
VDD    16.64 to 21.64, 1762.68 to 1767.68 86.24 + 54.4 n, n = 0 to 30
VSS    23.64 to 28.64, 1755.68 to 1760.68 59.04 + 54.4 n, n = 0 to 30
====== ================================== ====================================

The met5 straps run from x 14.36 to 2664.68 um (VDD) and 21.36 to 2657.68 um (VSS), inside the block's outline,
and met5 between them is free. Bring your grid in on met5, either along the same tracks across the block or
onto the ends of the straps and the ring from outside. The met4 supply pins lie under the met4 obstruction and
are reached only through the block's own met5.

Sign-off fed each rail only at its two met5 ring sides and found a static drop of 1.241% (22.3 mV) on VDD at
``clock_root_19`` and 1.252% (22.5 mV) on VSS at ``clock_root_28``, both among the root buffers in the block's
centre (r30). The limit is 3% of 1.80 V, so the block leaves your grid 1.76% (31.7 mV) on VDD and 1.75% (31.5 mV)
on VSS up to those ring sides. The analysis is static and does not count the block's decap cells;
the dynamic drop was not analysed.

The workload run (``test=workload``, functional mode, tt_025C_1v80) draws 111.7 mW (r30), of which sign-off
counts 57.9 mW in the eight SRAMs and 24.8 mW in the clock network.

Spare cells
-----------

The block carries clusters of spare cells for a metal-only change (specification, section Spare cells): two
``sdfrtp_1`` scan flip-flops with a ``conb_1`` tie cell between them, a ``mux2_1``, two each of ``nand2_1``,
``nor2_1`` and ``inv_1``, an ``a21oi_1``, an ``o21ai_1``, an ``xor2_1``, a ``buf_4`` and two unconnected
``diode_2``. Every input is on the cluster's tie nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``, the
outputs are open, and the flip-flops are clocked by ``clk`` through an ungated leaf of the tree and belong to no
scan chain, so they hold their reset state in every mode and the views need no constraint for them. Cells are
named ``spare_<cluster>_<kind>_<n>``. The map gives each cluster's centre (the mean of its cells' centres, in the
block's coordinates) and the clock net of its flip-flops; it is written by ``make spare-map`` from the final
database.

The map of ``ctm`` from run r30's final database:

.. include:: spares_ctm.rst

The eight-slot block ``ctm8``
-----------------------------

``ctm8_top`` is the same matcher with eight buffer slots and ten SRAMs, a hardened block of 2942.280 by
1961.520 um (5.771 mm2), whose figures here come from run r28. Its ports, their behaviour, the clocks, modes, port budgets,
resets and the register ring are those of ``ctm_top`` above; only the slot count read back over the ring (8)
differs. ``make views BLOCK=ctm8`` writes its views into ``build/ctm8/views`` under the cell name ``ctm8_top``
(``ctm8_top.gds``, ``ctm8_top.lef``, ``ctm8_top_<corner>.lib`` and ``.spef``, ``ctm8_top.v``,
``ctm8_top_pg.v``, ``ctm8_top_func.sdc`` and ``ctm8_top_shift.sdc``), so both blocks can sit in one library.

The pins follow the same rules, on the larger outline:

===== ====== ======================================== ================
Edge  Layer  Ports                                    Position (um)
===== ====== ======================================== ================
west  met3   ``clk``, ``rst_n``                       y 37.74, 47.94
west  met3   ``cell_data[127:0]``                     y 650.42 to 1295.06
west  met3   ``cell_first``, ``cell_sync``,           y 1300.50, 1305.26, 1310.70
             ``cell_valid``
south met2   ``ring_*``, ``scan_*``, ``test_mode``    x 40.25 to 200.33, as in ``ctm_top``
south met2   ``trk_data[63:0]``                       x 220.57 to 666.31
south met2   ``trk_ready``, ``trk_valid``             x 673.21, 680.57
east  met3   ``cand_data[95:0]``                      y 650.42 to 1297.10
east  met3   ``cand_ready``, ``cand_valid``           y 1303.90, 1310.70
===== ====== ======================================== ================

The clock enters as in ``ctm_top``, and the tree below it is ``ctm8``'s own (specification, section on
``ctm8``): two trunk inverters, the second doubled, then root, middle and leaf buffers, with the clock gates on the
root buffers, balanced on both edges. The ``clk`` pin loads its driver with 0.046 pF at ss and ``ring_clk`` with
0.013 pF (Liberty views). The routed tree, by ``scripts/clock_report.tcl`` on sign-off's parasitics, on both
edges, with the limits of 3.5 ns and 0.6 ns on each:

========= ================== ================== ============ ================= ================== ==================
Corner    clk rising edge:   clk falling edge:  clk mean     clk tree path,    ring_clk rising:   ring_clk falling:
          insertion, skew    insertion, skew    arrival      Liberty, rise     insertion, skew    insertion, skew
========= ================== ================== ============ ================= ================== ==================
slow      3.340, 0.439 ns    3.091, 0.383 ns    3.070 ns     2.65 to 3.09 ns   1.522, 0.419 ns    1.391, 0.330 ns
typical   1.916, 0.265 ns    1.801, 0.241 ns    1.759 ns     1.51 to 1.78 ns   0.874, 0.250 ns    0.799, 0.198 ns
fast      1.279, 0.183 ns    1.226, 0.168 ns    1.170 ns     1.00 to 1.18 ns   0.579, 0.166 ns    0.542, 0.135 ns
========= ================== ================== ============ ================= ================== ==================

The mean arrivals are sign-off's over the ``clk`` port registers, and sign-off's port skew is 0.250 ns at ss
(r28). Both edges are within the limits at every corner, so the SRAMs' falling-edge launch and any use of
``clk``'s falling edge see the same tree as the rising edge does.

Power and ground follow the same grid rules as ``ctm_top``: a met4 and met5 core ring 5 um wide and 1.6 um straps,
met5 over the whole core, here with the met4 straps as well as the met5 straps on a 54.4 um pitch; take the
coordinates from the LEF. Sign-off read a static drop of
1.52% (27.4 mV) on VDD and 1.49% (26.8 mV) on VSS, and the workload run draws 132.8 mW at tt, of which 72.1 mW
in the ten SRAMs and 27.7 mW in the clock network (r28).


``ctm8``'s spare clusters follow the same rules. Its map from run r28's final database:

.. include:: spares_ctm8.rst


Estimates
---------

The kit has typical Liberty views only for the SRAM macros, so every corner times them with the typical view and
a 10% derate, and counts each SRAM's power at 4 mW. The following are therefore estimates:

* the slack of the SRAM read and write paths at ss and ff
* the hold and capacitance figures at the SRAM pins
* the SRAM share of the power, and the static drop, which rests on that power

Everything else is timed with the kit's cell Liberty at each corner and parasitics extracted with the kit's rules.
