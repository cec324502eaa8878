Calorimeter-track matcher integration guide
===========================================

The calorimeter-track matcher (``ctm_top``) is a hardened sky130 block of 2679.105 by 1786.070 um with one
1.8 V supply. Signals use met1 to met4 inside it, and its power grid ends in met4 and met5 supply pins. You can
route over it on met5 between its supply straps. Its ports and registers behave as the
Calorimeter-track matcher interface describes. This guide gives what you need to place, power, clock and time
the block in the chip.

Figures carry the run that produced them in parentheses. The clock, drop and power figures come from the closure
run r11, the routed block as finished; the pin and timing-view figures from r05 where so marked. r11 did not sign
off (55 pins over the slew limit at ss, and the clock skew at ss over the block's own limit; see the README), and
its views were written from its final database with ``flow/scripts/views.tcl``.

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
``ctm_top_func.sdc``       the functional mode's constraints as signed off, port budgets resolved against the
                           block's own registers
``ctm_top_shift.sdc``      the same for the scan shift mode
========================== ===================================================================================

The timing models are written without a driving cell on ``clk`` and ``ring_clk``, because the model would
otherwise add that driver's delay to every arc and your own clock tree already drives the pin. They carry the
block's clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

``write_abstract_lef`` writes neither antenna data nor the inner supply straps, so ``views.tcl`` adds both.
Each signal pin carries ``ANTENNAGATEAREA``, the sum of the gate areas of the cells on its net inside the block,
and ``ANTENNADIFFAREA``, the sum of their drain and diode diffusion, as the cell LEFs give them. In the views of
r05, most inputs reach one buffer (0.126 or 0.248 um2 of gate), and 121 of them also a diode, which the kit's
LEF gives 0.435 um2 of both gate and diffusion. ``scan_en`` reaches 130.2 um2 of gate, ``test_mode`` 15.8 um2
and ``ring_clk`` 3.9 um2. Outputs have 0.891 um2 of diffusion from their ``buf_4`` drivers, and the ``scan_out``
pins 0.644 um2. ``trk_data[0]`` reaches no cell and has neither. The abstract
gives no partial metal areas, because the block's own wiring is checked for antennas inside the block.

Pins
----

The pins were placed by the floorplan script and are the same in r05 and r06. West and east pins are met3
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

``clk`` enters at the southwest corner, on the west edge 37.7 um above the bottom. A trunk of clkbuf_16 repeaters
on double-width wire runs from there to the die's centre, and a tree of five buffer stages below it reaches
every register and SRAM clock pin. ``ring_clk`` enters on the south edge at x 40.25 um and drives a small tree
for the ring node. Drive both pins from a strong buffer near them. The ``ring_clk`` pin loads its driver with
0.20 pF at ss (the ``clk`` pin 0.013 pF).

The block's tree is not balanced against anything outside it. Annotate its insertion delay on the clock pins
when you build the chip's tree, or read it from the Liberty views, which give it from the pin with no driver.
The clock report measures insertion and skew over every register and SRAM clock pin. Sign-off's mean arrival
at the registers is the point from which the port budgets below count, and it includes the ``buf_4`` that the
SDC puts on each clock pin (about 0.09 ns on ``clk`` and 0.84 ns on ``ring_clk`` at ss).

========= ================ ============ ================ ============= ================
Corner    clk insertion,   clk mean     clk tree path,   ring_clk      ring_clk tree
          skew             arrival      Liberty          mean arrival  path, Liberty
========= ================ ============ ================ ============= ================
slow      3.964, 0.676 ns  3.642 ns     3.20 to 3.87 ns  1.673 ns      0.69 to 0.87 ns
typical   2.243, 0.407 ns  2.057 ns     1.82 to 2.20 ns  0.919 ns      0.40 to 0.51 ns
fast      1.476, 0.263 ns  1.365 ns     1.22 to 1.45 ns  0.589 ns      0.27 to 0.35 ns
========= ================ ============ ================ ============= ================

All figures in this table are from r05: the clock report and sign-off on the routed database, and the Liberty
views written from it (rising edge, minimum and maximum tree path).

The routed tree of r11, by ``scripts/clock_report.tcl`` on sign-off's parasitics (rising edge):

========= ======================== ======================== ======================
Corner    clk insertion            clk skew                 ring_clk insertion
========= ======================== ======================== ======================
slow      3.499 ns                 0.655 ns                 1.756 ns
typical   2.001 ns                 0.365 ns                 0.969 ns
fast      1.328 ns                 0.233 ns                 0.619 ns
========= ======================== ======================== ======================

At ss the routed tree meets the block's own insertion limit of 3.5 ns and misses its skew limit of 0.6 ns (r11).
Sign-off's mean clock arrival at the registers, which the port budgets count from, is 3.109 ns at ss, 1.785 ns
at tt and 1.188 ns at ff for ``clk``, and its port skew, the spread of the port registers' arrivals about their
mean, 0.243 ns at ss (r11).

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

No order of release is required, because the ring node answers RESET while the core is in reset and the core
executes no request that was already pending when it left reset. After power-up, start both clocks, release
``ring_rst_n`` and ``rst_n``, and then load both tables over the ring before setting RUN, since table contents
are undefined after power-up. A ring access whose last byte arrives in the fourth ring cycle after the core
leaves reset, or later, is executed, and earlier ones are answered RESET and must be repeated. The first cell row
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
and on met5 along the south and north sides. Inside it, straps 1.6 um wide run on a 54.4 um pitch, vertical on
met4 over the logic and horizontal on met5 over the whole core.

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

Sign-off fed each rail only at its two met5 ring sides and found a static drop of 1.698% (30.6 mV) on VDD and
1.131% (20.4 mV) on VSS, both at ``clock_root_1`` in the block's centre (r11). The limit is 3% of 1.80 V, so your
grid may drop at most 1.302% (23.4 mV) on VDD and 1.869% (33.6 mV) on VSS up to those ring sides.

The workload run (``test=workload``, functional mode, tt_025C_1v80) draws 106.7 mW (r11), of which sign-off counts
57.9 mW in the eight SRAMs, 20.8 mW in the clock network and 0.08 mW leakage.

Estimates
---------

The kit has typical Liberty views only for the SRAM macros, so every corner times them with the typical view and
a 10% derate, and counts each SRAM's power at 4 mW. The following are therefore estimates:

* the slack of the SRAM read and write paths at ss and ff
* the hold and capacitance figures at the SRAM pins
* the SRAM share of the power, and the static drop, which rests on that power

Everything else is timed with the kit's cell Liberty at each corner and parasitics extracted with the kit's rules.
