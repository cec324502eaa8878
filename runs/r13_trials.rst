Trials on r11's databases before r13
====================================

Each change that went into the closure run r13 was judged first in a session of its own on run r11's saved
databases, which stand for a faithful base: a second ``make signoff`` from a fresh clone had repeated r11 exactly.
No trial was finished or signed off, except t-slew1, whose result was finished, streamed and given to sign-off's
``electrical`` group alone.

Slew on the routed block (t-slew1)
----------------------------------

Sign-off's 55 pins over 0.75 ns at ss in r11 sat on seven nets. Read on r11's final database:

===================== ======================== ======= ======= ============================================ ========
Net                   Driver                   Loads   Diodes  Wire by layer (um)                           Worst
===================== ======================== ======= ======= ============================================ ========
``ring_clk``          port (buf_4 model)       3       0       met1 308, met2 590, met3 310                 0.969 ns
``clock_root_2_net``  clkbuf_16                5       1       met1 70, met2 246, met3 1,126, met4 682      0.857 ns
``net15530``          buf_12 (``load_slew``)   4       1       met1 136, met2 693, met3 472, met4 619       0.857 ns
``net16119``          buf_12 (``wire``)        12      11      met1 585, met2 888, met3 37, met4 101        0.847 ns
``net15878``          buf_12 (``wire``)        12      11      met1 92, met2 671, met3 1,102, met4 57       0.842 ns
``net9865``           clkbuf_8 (``place``)     12      11      met1 231, met2 307, met3 711, met4 70        0.779 ns
``net10863``          buf_4 (``place``)        6       5       met1 621, met2 98, met3 71, met4 9           0.760 ns
===================== ======================== ======= ======= ============================================ ========

The two clock nets are long wires from a weak or lone driver: the port's buf_4 model drives 1.2 mm to the ring
node, and ``clock_root_2`` drives 2.1 mm of root net, because the root span was counted over the loads and not from
the root. Both were fixed in the tree stage (below). The five signal nets run 0.8 to 1.9 mm of wire, and four of
them carry 700 to 1,500 um on met1 and met2, whose wire R the estimate read at half the extractor's value (see RC
table). Their diodes mark those long low-metal runs. The ECO stage's ``repair_design`` read them within the limit
on its own estimate.

The new slew step of the ECO stage ran on r11's ``6_eco.odb`` and its extraction (4 threads). It listed 103 pins
over 0.70 ns on 14 nets, gave each net one buffer halfway between its driver and its late pins, placed in the
nearest free row stretch in place of decap cells, and routed the 28 changed nets::

    eco: slew round 1: 103 pins over 0.700 ns on 14 nets, 14 buffers added, 19 decap cells removed,
         no other cell resized or moved, furthest from its spot 12.6 um (limit 50.0 um)
    slew round 1, extracted:  slow setup WNS 0.809  hold WNS 0.401  fast hold WNS 0.111  slew 0 cap 0

The route left two antenna nets, which one diode round cleared, and left both clock trunk nets open at their
drivers without a marker. The open-net check routed them again in the same session and they joined. The first
two attempts failed on placement: the legalizer found no free site within 50 um for two buffers, because the route
stage fills the free rows with decap. Finished and streamed, the result passed every item of sign-off's
``electrical`` group at every corner and mode. The only failing item was the pending row for ``electrical``,
which no longer had anything to list.

Clock tree (t-tree1, t-bal1)
----------------------------

t-tree1 ran the tree stage on r11's placement with the root span counted from the root (1,200 um) and one
clkbuf_16 beside the ``ring_clk`` pin. The root buffers went from 18 to 28, the worst root net read 0.492 ns of
slew at ss on the estimate where r11's read 0.545 ns, and the ring port's net 0.081 ns where r11's read 0.809 ns.
The latest sink on the estimate moved from 3.220 to 3.184 ns.

t-bal1 ran the ECO stage's new clock balance on r11's ``5_route.odb`` and its extraction (4 threads):

=============================== =============== ============ ==========================
At ss, stage's extraction       Insertion       Skew         ff latency, skew
=============================== =============== ============ ==========================
r11 routing                     3.480 ns        0.650 ns     1.088 to 1.318 ns, 0.231
after one balance round         3.352 ns        0.471 ns     1.105 to 1.287 ns, 0.183
=============================== =============== ============ ==========================

The round removed 4 clkbuf_2 padding buffers on late branches and added 29 clkbuf_2 on early ones (3 large,
4 middle, 22 leaf), each on the site of decap cells, 8.7 um at most from its load. It routed 42 nets again with
no marker and no antenna violation after one diode round; ``clock_trunk_1_net`` was again left open and routed
again. Setup at ss went from +0.877 to +0.943 ns and hold at ff from +0.133 to +0.096 ns. The round took 2,568 s
at 4 threads on a loaded machine. The second round and the undo of a round that does not improve were not
exercised.

The whole ECO stage (t-eco1)
----------------------------

t-eco1 ran the ECO stage as committed for r13 on r11's ``5_route.odb`` (4 threads): the clock balance, the
repair, the slew repair before the ECO route, the route and extraction, then the slew rounds. The balance
repeated t-bal1. The stage's first slew round then failed: its session ran the balance's extraction again instead
of the slew round, because ``run_child`` had restored ``::env`` with ``array unset`` and ``array set``, after which
Tcl handed each later child the settings of the one before. The same fault had made r11's shift-mode report after
the ECO a copy of the one before it. ``run_child`` now passes the settings on ``env``'s command line (78007f8), and
the round was run again on the saved database:

=================================== ============ ============ ======= ==========================================
Step (stage's extraction)           Setup ss     Hold ff      Slew    Cells
=================================== ============ ============ ======= ==========================================
r11 routing                         +0.877       +0.133       81      .
after the clock balance             +0.943       +0.096       81      4 padding removed, 29 clkbuf_2 added
after repair, slew repair, route    +0.939       +0.097       2       1 repair cell, 14 slew buffers, 19 decaps
after slew round 1                  +0.926       +0.097       0       2 slew buffers, 2 decaps
=================================== ============ ============ ======= ==========================================

The two pins left after the ECO route were on the output nets of two of the 14 new buffers, which still ran long,
and round 1 gave each a second buffer. Every route left both clock trunk nets open at their drivers without a
marker, and the open-net check routed them again in the same session each time.

Placement and the tree's repair (t-place1, t-rep1 to t-rep3, t-pre1)
--------------------------------------------------------------------

t-place1 ran the placement stage on r11's floorplan with a second SRAM output buffering pass after legalization
and the new reach check: 244 read-data pins, the nearest load at most 38.0 um away (r11: two pins at 40.5 and
40.9 um). It also gave the clock gates' clock pins their planned latency before the tree. The gate enables then
lose at most 0.912 ns from placement to the tree, against 2.313 ns in r11.

t-rep1 ran the tree stage on r11's placement with the repair keeping the full 3.1 ns still to come: 670
endpoints repaired to +2.870 ns in 333 s (3 threads). t-rep2 repeated it with the new tree and RC table and read
2,894 hold misses at ff, -1.350 ns worst, although the saved database timed clean in a new session: the gates'
pre-tree pin latencies still held after the SDC was read again. With them cleared, the tree built on r11's
placement read -0.091 ns of hold at ff before repair. t-pre1 then ran placement and the tree stage on r11's
floorplan with every change: setup +2.873 ns at ss and hold +0.051 ns at ff after the tree stage, 203 hold
buffers, the worst read-data pin 36.8 um from its load.

Global-route detour (t-detour0 to t-detour5)
--------------------------------------------

The first global route of the global-route step was repeated on r11's tree database. The SRAM obstructions on
met2 and met4 end 0.62 um inside the macro's pin edge, and the floorplan puts that edge 0.8 um past a gcell edge,
so 0.18 um of obstruction falls into the pin row, and the router blocks those tracks for the whole row. Moving the
gcell grid had no effect in this build (t-detour1), and neither did a lower met4 adjustment (t-detour2) or an
incremental route of the detoured nets (t-detour3). Moving the six north-pin macros down by the sliver removed
every detour (t-detour4), and the committed step does that around the routes from scratch only (t-detour5):

=============================== =============== ===============
First global route              r11 settings    sliver cleared
=============================== =============== ===============
nets over the guide limit       5 of 244        0 of 244
worst excess over pin span      235.7 um        20.8 um
slot 1 ``dout1[17]`` span       117.3 um        27.6 um
congestion iterations           22              14
=============================== =============== ===============

The whole global-route stage was not run in this trial.

RC table (t-rc1 to t-rc4)
-------------------------

On r11's two paths beyond 5%, the error sat on a few long nets whose extracted wire R was twice the estimate's,
because the technology set-up takes R from the capacitance tables' resistance column, half the value that the
extractor applies. t-rc3 scored the table with R at the extraction rules on r11's own paths, which it was made
from, so it is an indication only: worst 7.23%, 95th percentile 3.88%, 1 path beyond 5%, against 8.52%, 4.25% and
2 with the r05 table. The fit of C and via R (t-rc2) stopped after 40 minutes, because a script was edited while it
ran, so C and via R stay at r05's fit in the table that r13 reads. A table with all C halved made
``make rc-check`` fail on 20 of 20 paths.

t-rc4 fitted C and via R again with R held at the rules, after r13 had started, and is not in r13. It multiplied
met1 C by 0.795, met2 C by 1.170, met3 C by 1.292, met4 C by 1.425 and via R by 1.013. On r11's own paths it read
worst 4.40%, 3.27% at the 95th percentile and no path beyond 5%, but the values are not physical: extraction reads
long met3 nets at about 0.95 times the old C, and the fit lowers met1 C to offset the global route's extra length on
short nets and raises met3 and met4 C to offset the coupling of long nets. Fitted on one half of the paths and
scored on the other, it raised the 95th percentile in both halves (3.92% to 4.56%, 2.40% to 3.87%), and the two
halves disagreed on met3 and met4 C (1.08 and 1.04 against 1.36 and 1.35). It was not taken.

Stage-margin check
------------------

The check was run on copies of r11's reports with a loss over a margin, an unparsable line, a report cut short, a
missing report, an unchecked mode, a diode endpoint that appears at the global route and loses 1.667 ns, and an
endpoint missing at the tree. Each failed with its reason; the clean copy passed.
