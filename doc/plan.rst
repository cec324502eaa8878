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
                       set and cleared mid-traffic; refusals; extreme cut and lever values
``test=thresholds``    threshold writes at all eight phases of a frame; more seeds than slots; plateaus of 255;
                       ties
``test=random``        two seeds of random traffic with frame gaps, ready patterns, ages and group sizes
====================== ========================================================================================

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation through every
chain, a four-state reset simulation in Icarus, the clock insertion and skew script, the floorplan check, the RC
fit and the stage margins.
