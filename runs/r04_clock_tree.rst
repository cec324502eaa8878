r04: own clock tree
====================

The trial tree of r03 missed both clock limits at ss. Tracing every one of the 9,529 sinks back to the clock pin
showed two causes:

* OpenROAD's tree builder splits only two ways per level. It clustered 6,920 ungated flip-flops into 286 leaves and
  then needed five binary levels above them, plus a buffer to split the registers from the clock gates, and the
  trunk had four repeaters where three were needed. Every clkbuf_16 stage costs 0.3 to 0.4 ns at ss, so ungated
  flip-flops sat twelve buffers deep (4.27 ns mean, 4.48 ns at most).
* The builder took the 43 clock gates as macro sinks and grouped them over a 1,366 um diameter. The gate of
  record-store entry 1 at (2185, 933) was fed from a leaf at (880, 653), 0.64 ns away, and then drove two more
  levels itself. The record-store flip-flops arrived at 3.7 to 4.65 ns, the output-queue gates early.

``flow/ctm/clock.tcl`` now builds the tree itself (scripts as in commit d0df628): a trunk of two clkbuf_16 about 1,018 um apart on double-width wire ending in 13
clkbuf_16 at the centre, then 25 large buffers, 53 middle buffers and 513 leaf buffers, so every register is five
stages below the trunk. Each gate hangs on a large buffer, sits at the centre of its flip-flops as sdlclkp_4, and
drives its own leaves. A bottom-up pass puts a clkbuf_8 in front of any branch more than 0.3 ns early (110 buffers).

``make clock-report`` on the tree, placement-estimated wires:

=========== ===================== ===================== ======================
Corner      clk insertion / skew  ring_clk              trial tree, clk (r03)
=========== ===================== ===================== ======================
slow        3.291 / 0.426 ns      1.602 / 0.126 ns      4.65 / 1.02 ns
typical     1.898 / 0.225 ns      0.924 / 0.102 ns      2.71 / 0.61 ns
fast        1.303 / 0.144 ns      0.634 / 0.096 ns      1.88 / 0.43 ns
=========== ===================== ===================== ======================

The skew column gives the worse of the rising and falling edges. The clock-pin slew at typical is at most 117 ps
(limit 150 ps). After re-reading the SDC with the tree built and repairing, setup slack at ss is +0.027 ns and hold
slack at ff +0.052 ns; hold repair needed 195 buffers, against 642 on the trial tree.

Unchecked here: the figures rest on placement-estimated wires, with 0.21 ns of insertion headroom at ss, so the
report is repeated on the routed database. The sign-off rule that registers on port paths lie within 300 ps of the
mean arrival is not judged by this script.
