r16 and the ctm8 trials
=======================

This record covers the work before ctm8's closure run: the repeat of ctm on the flow library once it served two
blocks (r16), ctm8's first placement (t-p1), the clock tree trials on that placement (t-c0 to t-c27) and one run of
ctm8 to the global route (t-grt1). Figures are at ss_100C_1v60 unless a corner is named.

r16: ctm on the two-block flow library
--------------------------------------

The SRAM masters, scan and test ports, scan chains per clock and the balanced clock moved from the shared scripts
into ``flow/ctm/setup.tcl``, and the banded floorplan and the clock tree moved into ``flow/lib`` with per-block
settings (573d2f6, c12cfbd). r16 was one ``make signoff BLOCK=ctm THREADS=7`` in a fresh clone of c12cfbd.

Its synthesized netlist equals r15's line for line, and its placement, tree, global route and clock figures equal
r15's. The whole sign-off with ``--record`` ended ``SIGNOFF PASS ctm: 29 passed`` and left ``runs/signoff.csv``
unchanged, so every recorded figure lies within the record check's 2% (all equal). The clock report read
3.415 ns and 0.432 ns at ss, 1.936 ns and 0.239 ns at tt and 1.287 ns and 0.156 ns at ff, the stage margins
passed (worst 4.878 ns from floorplan to placement), the floorplan check and the reset simulation passed, and the
RC check read 8.19% as before. The scan-shift check failed only because c12cfbd's script still named ``ctm_top``
against the new ``--design`` option; the script of 31e531e, run on r16's placement, shifted all eight chains.
Thread count 7 against r15's 14 changed no figure.

The library's tree was extended after r16 (trunk ends, root offset, gate drive, free level list). The tree stage
of 5d52fc7 on r16's placement with ctm's settings gives the same tree and the same stage metrics as r16, so the
release 1.2 run covers ctm again in full.

t-p1: ctm8's first placement
----------------------------

``ctm8_top`` synthesizes to 40,343 cells and ten macros (40,375 counted by unit). The outline rule of the banded
floorplan (3:2, 46% of the scan-inserted netlist) gives a die of 2,942.280 by 1,961.520 um (5.771 mm2), 46.01% at
floorplan. The bands read C0 113.8, row A 397.5, CA 213.4, row T 446.5, CB 213.4, row B 397.5 and C3 113.8 um,
with a west column of 650 um, and the floorplan check held. Placement read +0.368 ns setup (ctm: +0.891 ns).

The floorplan-to-placement loss was 5.048 ns, on ``g_slot[7]``'s ``addr1[6]``, the buffer read address at the far
end of row B, as finding D2 of the review predicted. ctm8's margin for that stage pair is 5.6 ns from the cause
(the address wire grows from about 3.7 to 4.9 mm against ctm's 4.878 ns).

Tree trials t-c0 to t-c27
-------------------------

ctm's own tree, measured on r15's tree-stage database by ``scripts/clock_report.tcl`` at ss on the estimate,
reads 3.141 ns of insertion and 0.360 ns of skew (fall 3.001 ns and 0.383 ns). Its latest branch then is an
ungated one (trunk 0.873 ns, root 1.584, large 2.190, middle 2.739, leaf 3.138 ns), and its gated branches take at
most 1.527 ns from a gate's clock pin to its latest register.

Each trial built the tree alone on t-p1's placement (no repair), then the clock report measured it. Insertion and
skew are at ss, rising edge, with the falling edge's skew where it is larger.

============ ======================================================================== ========== ==========
Trial        Tree                                                                     Insertion  Skew
============ ======================================================================== ========== ==========
t-c0         ctm's tree                                                               3.362 ns   0.500 ns
t-c1         no large level                                                           3.376 ns   0.453 ns
t-c2         no large level, every gate drives its leaves                             3.926 ns   0.886 ns
t-c5         no large level, gated leaves of 24, gates with up to 3 leaves direct     3.264 ns   0.433 ns
t-c7         t-c5 with four trunk inverters                                           3.431 ns   0.438 ns
t-c18        no large level, root fanout 8, gated leaves of 96, one-leaf gates direct 3.233 ns   0.396 ns
t-c10, c12   root buffers beside distant loads instead of at the root                 4.10-4.86  .
t-c19, c20   root moved 250 and 500 um east along channel CA                          3.29-3.45  0.37-0.44
t-c22        t-c18 with the last trunk inverter doubled                               3.040 ns   0.371 ns
t-c27        t-c22 with gated leaves of 32 within 400 um                              3.036 ns   0.395 ns
t-c28        t-c22 with gated leaves of 12 within 250 um, as in the CTM               3.182 ns   0.461 ns
t-c30        t-c22 with gated leaves of 20 within 300 um                              3.145 ns   0.463 ns
============ ======================================================================== ========== ==========

The trials found the cause in the last trunk stage. Without the large level the root needs some 66 clkbuf_16,
each with 7.5 fF of input, so the last trunk inverter drives about 0.5 pF of inputs besides 1,125 um of trunk. It
took 0.62 ns, and its slow edge made every root buffer slow (0.80 ns to the arbiter's clock gates 900 um east).
Two inverters side by side, each driving half of the root buffers, took the insertion from 3.233 to 3.040 ns.
Gates cannot drive several leaves themselves (sdlclkp_4 took 0.85 to 1.4 ns for that), moving the root east only
lengthened the trunk, and root buffers away from the root loaded the trunk with long default-rule wire.

t-c22's gated leaves of up to 96 registers read 0.644 ns of sink slew at ss on the estimate, too near the 0.75 ns
limit for routing, so t-c27 (32 registers, 0.302 ns) was taken first. Its gated branches take at most 1.307 ns
from the gate's clock pin to the latest register, 0.22 ns less than ctm's 1.527 ns. The clock slew limit at tt,
150 ps at register clock pins, was not measured on the trials at first: on the closure run's tree-stage database,
t-c27's tree read 0.207 ns there, where ctm's reads 0.114 ns on r15's. The closure run was stopped in its route
stage and restarted from the tree stage with the CTM's gated leaves of 12 within 250 um (t-c28), whose worst sink
reads 0.124 ns at tt, an SRAM clock pin. That tree reads 3.182 ns at ss, within the 3.20 ns, and 0.416 ns of skew
on the rising edge, but 0.461 ns on the falling edge, over the 0.43 ns. t-c30's gated leaves of 20 within 300 um
give the same falling-edge skew. The tree stage balances the rising edge only.

t-grt1: ctm8 to the global route
--------------------------------

t-grt1 ran ctm8 from the floorplan to the global route with t-c27's tree (5d52fc7, 8 threads). The tree stage
with its repair read 3.040 ns of insertion and 0.397 ns of skew at ss on its estimate (fall 2.899 ns and
0.376 ns), within the 3.20 ns and 0.43 ns that routing must start from. The global route overflowed nowhere and
read +1.581 ns of setup.

Congestion was read on the tree-stage database (``make congestion``, summed by ``scripts/congestion_bands.py``).
Channel CA, between row A and row T, is the fullest: 77.0% mean and 2,193 grid cells above 90%, none above
100%. The east end of row T, where the arbiter, combiner and output queue sit, reads 67.5% (489 cells above 90%)
and CB 62.5%.

.. image:: r16_ctm8_congestion.png

The stage margins held from the floorplan to the tree (5.048 against 5.6 ns, 1.519 against 1.8 ns), but five
endpoints lost more than ctm's 1.8 ns from the tree to the global route: ``u_ctm.u_config.ack_rdata[0]`` in shift
mode (2.093 ns) and ``g_slot[7]``'s ``addr0[4]`` and ``addr0[6]`` (up to 1.879 ns). These nets cross the die to
the east end of row B or back to the configuration block, and their global routes detour round the macro rows
where the placement estimate runs straight. ctm8's margin for that pair became 2.3 ns, to be scored on the closure
run.
