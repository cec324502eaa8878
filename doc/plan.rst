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

{{UNIT_TABLE}}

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
consecutive cycles. {{LATENCY_SENTENCE}}

A short group that closes while a full one is still in the combiner waits in the record store ahead of the
combiner. The record store holds 32 tracks, and ``trk_ready`` falls only when 32 tracks are between the port and
the combiner, so the match pipeline never stalls and no candidate is lost.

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

Full scan uses eight chains. Chains 0 to 6 hold the core flip-flops and chain 7 the ring flip-flops, so no chain
crosses a clock. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` behind ``ctm_clock_gate``, whose test enable is
``scan_en``. The chains are stitched by location after global placement, and no chain ends on a synchronizer's first
stage.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the southwest corner beside the cell-row pins. A trunk on non-default-rule wire, with placed
clkbuf_16 repeaters about 1 mm apart, runs to the die's centre, and its last buffers branch into the tree, so the
trunk forms the tree's first levels. Clock gates sit at the leaves, off the longest branches, and the SRAM clock
pins are balanced with the flip-flops. {{CLOCK_BUDGET}}

Floorplan
---------

{{FLOORPLAN}}

Power grid
----------

The grid has met1 rails, met4 vertical straps over the logic, and met5 horizontal straps over the whole core
including the macros, with vias down to the macros' met4 supply pins (``vccd1`` and ``vssd1``, joined to ``VDD``
and ``VSS``). A met4 and met5 core ring carries the block's supply pins. Signals use met1 to met4 only. The static
drop limit is 3% of 1.80 V (54 mV) on each of ``VDD`` and ``VSS``, estimated with each SRAM at 4 mW.

Budgets
-------

{{BUDGETS}}

Verification
------------

{{VERIFICATION}}
