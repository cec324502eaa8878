Calorimeter-track matcher interface
===================================

The calorimeter-track matcher (``ctm_top``) takes one sector's trigger cells and the track finder's tracks, and
sends out one candidate per track. This document gives everything that can be seen at its ports and registers.
Internal structure is in the specification (``doc/plan.rst``).

All times are in cycles of ``clk`` (12.5 ns) unless a ring cycle (``ring_clk``, 100 ns) is named. A rising edge of
``clk`` is called an edge. A value "sampled at edge e" is the value present on the port just before edge e.

Ports
-----

==================== ===== ====== ======== ============================================================
Port                 Dir   Width  Clock    Function
==================== ===== ====== ======== ============================================================
``clk``              in    1      .        core clock, 80 MHz, southwest corner
``rst_n``            in    1      async    core reset, active low
``cell_valid``       in    1      clk      a cell row is present
``cell_first``       in    1      clk      the row is row 0 of a frame
``cell_sync``        in    1      clk      with ``cell_first``: this frame is frame 0
``cell_data``        in    128    clk      cells of one row, cell c in bits 8c+7 to 8c
``trk_valid``        in    1      clk      a track word is offered
``trk_data``         in    64     clk      track word
``trk_ready``        out   1      clk      the block takes the track word
``cand_valid``       out   1      clk      a candidate word is offered
``cand_data``        out   96     clk      two candidates, lane 0 in bits 95 to 48
``cand_ready``       in    1      clk      the receiver takes the candidate word
``ring_clk``         in    1      .        register ring clock, 10 MHz, asynchronous to ``clk``
``ring_rst_n``       in    1      async    ring node reset, active low
``ring_in_valid``    in    1      ring_clk a ring byte is present
``ring_in_data``     in    8      ring_clk ring byte
``ring_out_valid``   out   1      ring_clk a ring byte is sent
``ring_out_data``    out   8      ring_clk ring byte
``scan_en``          in    1      .        scan shift enable, 0 in functional mode
``test_mode``        in    1      .        scan test mode, 0 in functional mode
``scan_in``          in    8      .        scan chain inputs
``scan_out``         out   8      .        scan chain outputs, 0 in functional mode
==================== ===== ====== ======== ============================================================

Every output is driven by a flip-flop. Every input reaches a flip-flop through at most one gate, except in the cases
below, which the synthesized netlist shows. ``cand_ready`` is sampled by one flip-flop directly, but it also forms the
next value of ``cand_valid`` and the load enable of the 96 ``cand_data`` flip-flops. ``rst_n`` and ``test_mode`` pass
the reset bypass multiplexer, whose output also feeds the enables of a few core registers:

=================== ================================================= =====
Input               Reached through more than one gate                Gates
=================== ================================================= =====
``cand_ready``      ``cand_valid`` flip-flop                          2
``cand_ready``      ``cand_data`` flip-flops, all 96 bits             3
``rst_n``           the two gain table port enable flip-flops         3
``rst_n``           the gain table write flip-flop, five clock gates  2
``test_mode``       the same as ``rst_n``                             3
=================== ================================================= =====

The ``rst_n`` paths carry a change only with ``test_mode`` high. In functional mode ``rst_n`` reaches its synchronizer
with no gate. Both valid/ready links transfer a word at an edge where ``valid`` and ``ready`` were both sampled high.
``trk_ready`` does not wait for ``trk_valid``, and ``cand_valid`` does not wait for ``cand_ready``. An offered candidate
word stays unchanged until it is taken.

Cell rows
---------

A frame is eight rows on eight consecutive edges, row 0 marked by ``cell_first``. Row r carries the trigger cells
(r, 0) to (r, 15). Each cell is the 8-bit unsigned amplitude of a 2x2-crystal trigger cell, following chapter 3 of
the COMET calorimeter primary-trigger dissertation abstract. Frames may follow each other with no gap, so the
block takes a new frame every 8 cycles and has no dead time. ``cell_data`` has no ready and is never stalled.

Every frame gets a 12-bit frame number. The frame count advances by one at every row sampled with
``cell_valid`` and ``cell_first``. A row 0 sampled with ``cell_sync`` gets number 0 and starts a new numbering.
The track finder numbers frames from the same marker, so both sides agree without a ring command.

Rows 1 to 7 must follow row 0 on the next seven edges with ``cell_valid`` high and ``cell_first`` low. A frame in
which ``cell_valid`` is low, or ``cell_first`` is high, on one of those edges is broken. A broken frame is written
to the cluster buffer with every slot empty, at the time its row 7 would have been written, and ``FRAME_ERRORS``
counts it. A frame ends at the edge that breaks it. A ``cell_first`` row that breaks a frame starts the next frame
as usual. A row with ``cell_valid`` high and ``cell_first`` low outside a frame is ignored and counted in
``FRAME_ERRORS``, and so is each such row that follows a break by ``cell_valid`` low within the broken frame's eight
edges.

Clusters
--------

The cluster finder follows the overlapping-window clustering of the CMD-3 neutral-trigger paper ("Development of a
new neutral trigger algorithm for the CMD-3 detector", section on the clustering algorithm), with a 3x3 window
around a local maximum. Let E(r, c) be a cell's amplitude, with cells outside the sector taken as 0. Cell (r, c)
is a seed if both hold:

* E(r, c) > ``SEED_THRESHOLD``,
* E(r, c) > E(n) for each of its eight neighbours n that comes earlier in scan order, and E(r, c) >= E(n) for each
  that comes later. Scan order is row 0 first, and column 0 first within a row.

The cluster of a seed holds the seed and each of its eight neighbours with E > ``GROW_THRESHOLD``. A cell can
belong to more than one cluster. With dr and dc the neighbour's row and column offsets (-1, 0 or 1), the cluster
has:

============ ===================================================================================
Quantity     Value
============ ===================================================================================
S            sum of E over the cluster's cells, at most 2,295
Sx           sum of E times dc
Sy           sum of E times dr
N            number of cells, 1 to 9
X            16c + sgn(Sx) floor(16 abs(Sx) / S), in 1/16 of a cell, 0 to 240
Y            16r + sgn(Sy) floor(16 abs(Sy) / S), in 1/16 of a cell, 0 to 112
============ ===================================================================================

Seeds take cluster slots 0, 1, 2 and so on in scan order. A frame has ``NSLOT`` slots (see the specification
for its value). Seeds beyond the last slot are dropped, and ``SLOT_OVERFLOWS`` counts each one, except in a broken
frame, whose dropped seeds are not counted.

Cluster word (32 bits, one per slot and frame):

======== ========= ================================================
Bits     Field     Meaning
======== ========= ================================================
31       VALID     the slot holds a cluster
30:19    ENERGY    S
18:11    X         X
10:4     Y         Y
3:0      NCELLS    N
======== ========= ================================================

An empty slot's word is all zeros. The seed and growth thresholds in force for a frame are those in the registers
when its row 0 is sampled, so one frame is never clustered with two threshold sets.

Cluster buffer and frame age
----------------------------

Every frame writes all ``NSLOT`` slots of the cluster buffer at entry ``FRAME mod 256``. The write of a frame whose
row 7 was sampled at edge e7 takes effect at edge e7 + 20 exactly. This latency is part of the interface, because
it decides whether a track finds its frame written.

A track transferred at edge et is judged by these quantities:

* W, the number of the latest frame written at or before edge et,
* D, the number of frames written from the latest sync frame on, that frame included, counting only frames written
  at or before edge et and saturating at 256. A core reset and every ``cell_sync`` row set D to 0, and a core reset
  sets W to 0,
* d = (W - FRAME) mod 4096, the track's age in frames.

So a frame whose row 7 was sampled at e7 counts as written for a track transferred at edge et exactly when
et >= e7 + 20. The track reads its buffer entry at edge et + 1. If frame FRAME + 256 is written into that entry at
that same edge, the track is STALE although d = 255, because its clusters are being overwritten as it reads them.

Tracks
------

Track word (64 bits):

======== =========== ======================================================================
Bits     Field       Meaning
======== =========== ======================================================================
63:52    FRAME       number of the track's frame
51       LAST        last track of its frame
50       CHARGE      0 positive, 1 negative
49:38    MOMENTUM    unsigned, in units of the cluster energy scale
37:28    X0          signed, position at the reference plane, 1/16 of a cell
27:19    Y0          signed, 1/16 of a cell
18:10    TX          signed slope
9:1      TY          signed slope
0        .           ignored
======== =========== ======================================================================

The tracks of one frame arrive contiguously, at most eight, up to 255 frames after their frame. A track may arrive
on any edge; gaps between the tracks of a frame are allowed.

Track groups
~~~~~~~~~~~~

Tracks are grouped in arrival order. A group is the tracks of one frame that are arbitrated together. The first
track after a closed group opens a new group. A group closes:

* with a track that has LAST set,
* with its eighth track,
* when a track with another FRAME arrives (the new track opens the next group),
* 64 cycles after its latest track was transferred, if none of the above came first.

The last two cases, and a close by the eighth track without LAST, mark the group's candidates with CLOSE and are
counted in ``CLOSE_EVENTS``.

A track is an extra track if it arrives after a group closed by LAST or by its eighth track, has that group's
FRAME, and no track of another frame came in between. An extra track opens a new group as usual, and every track
of a group opened by an extra track is an extra track too. ``EXTRA_TRACKS`` counts them.

Track outcome
~~~~~~~~~~~~~

Each track is given a reason code, by the first rule that applies:

====== ================= =================================================================
Code   Name              Rule
====== ================= =================================================================
3      NOT_RUNNING       RUN was clear when the track was transferred
4      UNSYNCHRONIZED    the block was not synchronized when the track was transferred
7      EXTRA             the track is an extra track
5      NOT_WRITTEN       d >= 2048, or d < 256 and d >= D
6      STALE             256 <= d < 2048, or d = 255 and its entry is overwritten as it reads it
1      NO_MATCH          no cluster of its frame lies within the cut
2      LOST              it claimed a cluster that another track of its group won
0      MATCHED           it won the cluster it claimed
====== ================= =================================================================

Only tracks that reach rule 1 are matched. ``STALE_TRACKS`` counts the tracks with codes 4, 5 and 6.

The block is synchronized from a ``cell_sync`` row on, and a track transferred at the edge that samples that row
counts as synchronized (D is then 0, so its reason is NOT_WRITTEN). A core reset clears the synchronized state. So
does a stall in which ``trk_ready`` stays low while 3,840 frames start, because the frame numbers of tracks held that
long can wrap; ``SYNC_LOSSES`` counts those. A frame counts towards the stall when ``trk_ready`` is sampled low at
the edge after the one that samples its row 0. In both cases matching resumes at the next ``cell_sync``. The system must
therefore keep every track's total delay, from its frame to its transfer, below 3,840 frames (384 us) in
operation; the block detects a longer stall of its own output, but not a delay inside the track finder.

Extrapolation
~~~~~~~~~~~~~

A running track reads word ``MOMENTUM[11:3]`` of the extrapolation table:

======== ======= =========================================================
Bits     Field   Meaning
======== ======= =========================================================
31:28    .       written as stored, not used
27:16    BEND    signed field deflection, 1/16 of a cell
15:8     WX      inverse variance in X, unsigned
7:0      WY      inverse variance in Y, unsigned
======== ======= =========================================================

The track's position at the crystal face, with ``>>>`` an arithmetic shift (floor):

* XT = X0 + ((LEVER_ARM * TX) >>> 4) + BEND if CHARGE is 0, or - BEND if CHARGE is 1,
* YT = Y0 + ((LEVER_ARM * TY) >>> 4).

Match
~~~~~

For each valid cluster of the track's frame, with AX = min(abs(X - XT), 255) and AY = min(abs(Y - YT), 255):

    CHI2 = min((AX * AX * WX + AY * AY * WY) >> 8, 65535)

A cluster is within the cut if CHI2 < ``CHI2_CUT``. The track claims the cluster within the cut with the lowest
CHI2, the lowest slot on a tie. Within a group, each claimed cluster is won by the claiming track with the lowest
CHI2, the earliest track on a tie.

Combination
~~~~~~~~~~~

A matched track reads entry {MOMENTUM[11:7], ENERGY[11:7]} (10 bits) of the gain table, a gain G from 0 to 255. Its
combined energy is

    COMBINED = (G * ENERGY + (256 - G) * MOMENTUM) >> 8

where ENERGY is the won cluster's. Every other track leaves with COMBINED = MOMENTUM.

Candidates
----------

Candidate (48 bits):

======== ========== ===========================================================
Bits     Field      Meaning
======== ========== ===========================================================
47:36    FRAME      the track's FRAME
35:33    INDEX      the track's position in its group, 0 to 7
32:30    REASON     reason code
29:27    SLOT       the won cluster's slot, 0 unless MATCHED
26       CLOSE      the group closed without a LAST flag on its final track
25       CHARGE     the track's CHARGE
24:12    COMBINED   combined energy
11:0     CHI2       min(CHI2, 4095) of the won cluster if MATCHED, else 4095
======== ========== ===========================================================

A group's candidates leave once the group has closed, in INDEX order, two per word, lane 0 (bits 95 to 48) first.
A group with an odd number of tracks fills the last word's lane 1 with the empty pattern, all 48 bits set; no
candidate has that value, since an unmatched candidate has SLOT 0. Groups leave in the order in which they closed,
and never share a word.

With ``cand_ready`` high and tracks arriving at most eight per frame, ``trk_ready`` stays high and the last
candidate of a group with LAST leaves at most 32 cycles after its first track was transferred. While ``cand_ready``
is low, the block keeps taking tracks until it holds 32 whose candidates have not left the combiner, and then drops
``trk_ready``. Up to six candidate words wait behind the combiner, the offered word included, so the block holds at
most 44 tracks in all. No candidate is ever lost.

Register ring
-------------

The register ring links the four ASICs of the tagger and the ring master on ``ring_clk``. It carries 6-byte
packets, one byte per ring cycle with ``ring_in_valid`` high on six consecutive ring cycles:

====== ====================================================================================
Byte   Content
====== ====================================================================================
0      header: bit 7 REPLY, bit 6 WRITE, bits 5:4 STATUS, bits 3:0 HOPS
1      register address
2 to 5 data, most significant byte first
====== ====================================================================================

A request (REPLY 0) with HOPS 0 is for this node. The node takes it off the ring, executes it and later sends a
reply in its place. Any other packet is forwarded with two ring cycles of delay (a byte sampled at one ring edge
leaves on ``ring_out_data`` after the next), a request with HOPS decremented and a reply unchanged. A reply carries HOPS 0, the request's WRITE and address, the read data (for a write, the data as sent)
and one of these status codes:

======= ============ ====================================================================
STATUS  Name         Meaning
======= ============ ====================================================================
0       OK           the access was executed
1       RESET        the core was in reset, or was reset during the access; repeat the access
2       REFUSED      a table or track setting access while RUN is set or tracks are in flight
3       UNKNOWN      no register at this address, or a write to a read-only register
======= ============ ====================================================================

The master must keep at most one packet on the whole ring, and send the next packet only after the reply to the
previous one has come back. The node sends its reply only in a ring cycle in which no byte is arriving and none is
being forwarded. Bytes that arrive while a reply is being sent are dropped, and a request for this node that
arrives while its previous access is still open gets no reply. A byte sequence broken by ``ring_in_valid`` low is
forwarded as it came, and ignored if it was for this node.

An access reaches the core through a 4-phase request and acknowledge. Address and data are held from before the
request until the acknowledge, so the core never sees them change. A register read or write takes about 6 ring
cycles from the last request byte to the first reply byte; a table access a few core cycles more.

Registers
---------

All registers are 32 bits wide; unused bits read 0 and are ignored on write. Counters are 16-bit, saturating,
cleared by a core reset and by any write to ``COUNTER_CLEAR``.

======= ===================== ====== ======== ===================================================================
Address Name                  Access Reset    Function
======= ===================== ====== ======== ===================================================================
0x00    CONTROL               RW     0        bit 0 RUN: enables matching
0x01    STATUS                RO     .        bit 0 synchronized, bit 1 tracks accepted with RUN set in flight
0x02    SEED_THRESHOLD        RW     0x20     bits 7:0
0x03    GROW_THRESHOLD        RW     0x08     bits 7:0
0x04    LEVER_ARM             RW*    0x10     bits 7:0
0x05    CHI2_CUT              RW*    0x0400   bits 15:0
0x06    FRAME_COUNT           RO     0        bits 11:0, number of the latest frame started
0x07    NSLOT                 RO     NSLOT    bits 3:0, cluster slots per frame
0x08    TABLE_ADDR            RW     0        bit 10 table (0 extrapolation, 1 gain), bits 9:0 entry
0x09    TABLE_DATA            RW*    .        access to the entry at TABLE_ADDR, then TABLE_ADDR bits 9:0 advance by 1
0x10    SLOT_OVERFLOWS        RO     0        seeds dropped for lack of a slot
0x11    FRAME_ERRORS          RO     0        broken frames and stray rows
0x12    STALE_TRACKS          RO     0        tracks with reason 4, 5 or 6
0x13    CLOSE_EVENTS          RO     0        groups closed without a LAST flag
0x14    EXTRA_TRACKS          RO     0        extra tracks
0x15    REFUSALS              RO     0        accesses answered REFUSED
0x16    SYNC_LOSSES           RO     0        synchronization lost by a long stall
0x1F    COUNTER_CLEAR         WO     .        any write clears the counters, and a read is answered OK with 0
======= ===================== ====== ======== ===================================================================

Registers marked RW* are refused (status REFUSED, counted in ``REFUSALS``, nothing changed) while RUN is set or
while any track accepted with RUN set has not yet passed its gain lookup (STATUS bit 1). Tracks accepted with RUN
clear read no table and do not count, so tables can be loaded while the track finder keeps sending. A refused
TABLE_DATA access does not advance TABLE_ADDR. An extrapolation entry is 32 bits; a gain entry is bits 7:0 and
reads back with bits 31:8 zero. The entry field of TABLE_ADDR wraps at the table's size (512 or 1024). With the
extrapolation table selected, an entry of 512 or more reads back as written, but the access and the advance take it
modulo 512, so the advance clears bit 9 (0x205 reaches entry 5 and advances to 6).

Table contents are not reset. They are undefined after power-up and must be loaded before RUN is set.

Where requests meet
-------------------

=============================================== ===================================================================
Case                                            Outcome
=============================================== ===================================================================
Buffer write and read of one entry at one edge  the reading track is STALE (frame FRAME + 256 written) or
                                                NOT_WRITTEN (its own frame written), so its read data is never used
Table write against a lookup                    cannot happen: table accesses are refused while lookups can occur
Gain table, both lanes on one entry             both read the same value
RUN set or cleared                              takes effect for tracks transferred from the second edge after the
                                                core executes the write; each track keeps the RUN it was taken with
Threshold write                                 takes effect from the next frame whose row 0 is sampled after the
                                                write; a frame in progress keeps its thresholds
Counter event and COUNTER_CLEAR at one edge     the clear wins
``cell_sync`` and a frame in the finder         the earlier frame is written with its old number and does not
                                                count towards D
Group close and a new track at one edge         the group closes first; the new track opens the next group
=============================================== ===================================================================

Resets
------

Both resets are asserted and released through two-flop synchronizers on their own clocks, so each clock must run
while its reset is low, and a reset pulse must be at least 3 cycles of its clock long. With ``test_mode`` high the
synchronizers are bypassed.

A core reset (``rst_n`` low) empties the track pipeline, the candidate queues and the cluster finder, clears the
frame count, D, the synchronized state, RUN and the counters, and sets the other registers to their reset values.
Table contents and the cluster buffer contents stay. From the second edge after ``rst_n`` is sampled low until the
core leaves reset, ``trk_ready`` and ``cand_valid`` are low, cell rows are ignored, and ring accesses are answered
RESET. Tracks transferred on the first two edges are lost with the pipeline. Call e1 the first edge that samples
``rst_n`` high. The core leaves reset at e2, the next edge. Cell rows are taken from edge e3 on, ``trk_ready`` can
rise after e3, so the first track can be transferred at e4. A frame cut by the reset is not written.

A ring reset (``ring_rst_n`` low) clears the ring node only. The core keeps running with its settings. An access
that already reached the core completes there with the address and data that were sent, and its reply is
discarded. Call r1 the first rising edge of ``ring_clk`` that samples ``ring_rst_n`` high. The node leaves reset at
r2, the next edge, and takes bytes sampled at r3 or later.

A RESET reply means that a register write was lost in the reset. A table access answered RESET may or may not have
taken effect before the reset. A core reset sets ``TABLE_ADDR`` to 0, and after a ring reset that discarded a reply
``TABLE_ADDR`` may or may not have advanced, so software writes ``TABLE_ADDR`` again before it repeats a table
access. The node answers RESET at once, without a request to the core, while it sees the core in reset or in its
settle window, which ends at e31 (below). The core's ready level falls at the second edge that samples ``rst_n``
low, where the core enters reset, and rises at e31. The node sees it from the second ring edge after the first ring
edge that samples it. Call s the ring edge that samples an access's last byte, and n the ring edge from which the
node sees the ready level low. When the node answers RESET itself, the reply's header leaves after ring edge s + 3
if n is s + 2 or earlier, and after ring edge n + 1 otherwise. The node sees the window end within three ring
cycles, so an access whose last byte arrives in the fourth ring cycle after e31, or later, is executed, and one
whose last byte arrives earlier may be answered RESET.

The core executes an access only on a request that rises after the core left reset. A request that is already high
when the core leaves reset, for example after power-up or after a core reset during an access, is acknowledged
without being executed and answered RESET. So after any reset, or any combination of them, the ring works again
without help from software.

The core tells the two kinds of request apart by time. After a core reset its ready level, which the node samples
through a two-flop synchronizer, stays low until e31, and the core ignores requests until then (a settle window of
28 edges, e3 to e30). Its request synchronizer has two flip-flops. A request first sampled high at e29 or earlier is
treated as stale and acknowledged at e31, while one first sampled at e30 or later is executed.

The ready level stays low for at least 32 cycles (400 ns) from the edge at which the core enters reset, so the node
sees every core reset, however short. Until it does, it can still load a packet that has just arrived and raise its
request. Such a request rises at most two ring cycles after the core entered reset, and is first sampled well before
e29, so it is treated as stale. A request that the node loads after it has seen the ready level rise again rises at
least three ring cycles after e31, because the level takes two ring edges to pass the synchronizer and the request is
loaded and raised on the next two edges, so it is always executed. For the shortest core reset and every phase
between the clocks:

============ ============ ============= ================= ============================
Ring clock   Period       Frequency     Ready level low   Latest stale request sampled
============ ============ ============= ================= ============================
Shortest     above 50 ns  below 20 MHz  8 ring cycles     at e8
Nominal      100 ns       10 MHz        4 ring cycles     at e16
Longest      below 150 ns above 6.7 MHz 2.7 ring cycles   at e24
============ ============ ============= ================= ============================

The ring clock period must lie between 50 and 150 ns, both excluded, which is the range that the testbench covers.
The rule itself needs no shorter limit, and it holds up to a period of 180 ns, where the latest stale request can
first be sampled at e29.

Scan
----

In scan shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 MHz from the tester. Eight chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the ring-domain flip-flops and chains 0 to 6 the core
flip-flops, so no chain crosses a clock. Every clock gate passes the clock, the reset synchronizers are bypassed,
and the SRAM selects are held inactive. In functional mode both ``scan_en`` and ``test_mode`` must be 0.
