Trials for release 1.3: the clock's two edges, clock nets and hold
==================================================================

These trials ran on r17's ``ctm8`` databases at 225697d and the commits before it, each in a folder of its own.
They decided the changes that r18 then ran from a fresh clone.

Falling edge on r17's final tree
--------------------------------

``make clock-edges`` (``scripts/clock_edges.tcl``) walks the tree from the ``clk`` pin and times every cell on
both edges at ss on sign-off's parasitics. R is the edge that the port's rising edge starts and F the one that
its falling edge starts, counted from that edge, so a sink's F - R is its falling arrival less its rising one.
On r17's final database (sign-off's ``ss_100C_1v60.spef``) the sinks read R from 2.881 to 3.440 ns (skew 0.559 ns)
and F from 2.704 to 3.436 ns (skew 0.732 ns), with F - R from -0.262 to +0.015 ns.

============================ ====== =========================== ===================================
Branch kind                  Sinks  F - R, min / mean / max     Cells on the branch
============================ ====== =========================== ===================================
ungated                      384    -0.183 / -0.175 / -0.165    trunk, root, middle, leaf
ungated, padded              7728   -0.233 / -0.152 / +0.015    as above with ``clock_delay``/``edelay`` steps
gated                        1586   -0.262 / -0.203 / -0.148    trunk, root, gate, gate driver, gated leaf
gated, padded                867    -0.234 / -0.197 / -0.063    as above with steps
SRAM clock pin, padded       20     -0.173 / -0.108 / -0.034    trunk, root, steps, middle, leaf
============================ ====== =========================== ===================================

The earliest sink on both edges is ``u_ctm.u_cluster_finder.lane[5][19]``. Its F - R of -0.177 ns is common; the
latest falling sink, ``u_ctm.u_cluster_finder.buf_wr_words[161]``, is the outlier at +0.015 ns. The two paths,
cell by cell (delays and slews in ns, each cell's F - R added to the running sum):

====================== ============ ======= ======= ======= ============== ============== =========================
Cell                   Master       Cell R  Cell F  F - R   Input slew R/F Output slew    Output net, length
                                                            (ns)           R/F (ns)
====================== ============ ======= ======= ======= ============== ============== =========================
**lane[5][19]**
clock_trunk_0          clkinv_16    0.234   0.178   -0.111  0.213/0.115    0.221/0.203    1,160 um
clock_trunk_end_1      clkinv_16    0.369   0.385   -0.090  0.265/0.259    0.431/0.454    1,593 um, 33 root buffers
clock_root_14          clkbuf_16    0.637   0.618   -0.116  0.494/0.506    0.480/0.320    1,468 um
clock_middle_20        clkbuf_16    0.586   0.542   -0.162  0.541/0.406    0.271/0.190    689 um, 15 loads
clock_delay_249        clkbuf_2     0.290   0.258   -0.194  0.271/0.191    0.088/0.068    2 um
clock_leaf_197         clkbuf_16    0.271   0.288   -0.177  0.088/0.068    0.109/0.084    162 um, 16 loads
**buf_wr_words[161]**
clock_trunk_0          clkinv_16    0.234   0.178   -0.111  0.213/0.115    0.221/0.203    1,160 um
clock_trunk_1          clkinv_16    0.373   0.390   -0.089  0.266/0.259    0.470/0.494    1,568 um, 34 loads
clock_delay_20         clkbuf_8     0.435   0.483   -0.048  0.550/0.563    0.083/0.065    46 um, 1 load
clock_root_33          clkbuf_16    0.337   0.324   -0.061  0.083/0.065    0.287/0.182    1,019 um
eco_slew_624913        clkbuf_16    0.453   0.443   -0.076  0.408/0.338    0.235/0.162    965 um, 12 loads
clock_delay_47         clkbuf_8     0.336   0.346   -0.070  0.339/0.289    0.069/0.055    22 um, 1 load
clock_middle_33        clkbuf_16    0.198   0.230   -0.038  0.069/0.055    0.048/0.043    10 um, 1 load
clock_delay_91         clkbuf_8     0.203   0.224   -0.017  0.048/0.043    0.062/0.051    17 um, 1 load
clock_leaf_302         clkbuf_16    0.197   0.231   +0.015  0.062/0.051    0.050/0.044    21 um, 2 loads
====================== ============ ======= ======= ======= ============== ============== =========================

The wires add the input-wire column's difference, under 0.01 ns after the trunk. The offset is made in the
cells, two ways. A buffer that drives a long net (root, middle, gate driver) gives it a slower rising than falling
edge (0.48 against 0.32 ns at ``clock_root_14``), and the next cell's rising delay grows with it: 0.03 to 0.08 ns
off F - R at each such stage. A lightly loaded buffer does the opposite: with one or two pins on a short net a
``clkbuf_16`` or ``clkbuf_8`` falls 0.02 to 0.05 ns later than it rises, more behind a slow input edge. The
latest falling sink hangs below three ``clkbuf_8`` steps, a middle buffer with one load and a leaf with two,
which gave back 0.16 ns of what the trunk and root took. The gated branches have a long net at three levels and
read the lowest offsets. The two last trunk inverters are not a cause: their outputs read -0.089 and -0.090 ns.
Neither are the clock gates (-0.017 ns on average against -0.026 ns for a root buffer).

The same walk on r17's tree-stage estimate read F - R from -0.258 to -0.016 ns, ungated branches at -0.247 ns,
padded branches from -0.221 ns up; the estimate already carried the spread.

Tree trials on r17's placement
------------------------------

Each trial built the tree alone on r17's ``2_place.odb`` and was measured by the clock report at ss on the
placement estimate (``make clock-report-tree``'s script).

====== ====================================================== ============== ============== ====================
Trial  Tree                                                   Rising         Falling        F - R
====== ====================================================== ============== ============== ====================
t-e0   r17's (``clkbuf_8`` steps, balanced on rise)            3.182 / 0.416  3.017 / 0.461  -0.258 to -0.016
t-e1   as t-e0, balanced on both edges                         3.184 / 0.485  2.928 / 0.331  -0.258 to -0.038
t-f3   ``clkbuf_2`` steps, both edges                          3.120 / 0.436  2.862 / 0.355  -0.270 to -0.105
t-f1   ``clkbuf_2`` steps, light buffers ``clkbuf_4``, rise    3.093 / 0.383  2.905 / 0.392  -0.279 to -0.122
t-f2   ``clkbuf_2`` steps, light buffers ``clkbuf_4``, both    3.087 / 0.420  2.871 / 0.380  -0.279 to -0.107
====== ====================================================== ============== ============== ====================

Insertion and skew are in ns at ss. Balancing on both edges alone pads fewer branches and leaves the rising skew
over 0.43 ns, because the offsets still spread by 0.24 ns. ``clkbuf_2`` steps and ``clkbuf_4`` on the 95 tree
buffers under 25 fF of load narrow the spread to 0.17 ns, and t-f2 meets 3.20 and 0.43 ns on both edges. Its
full tree stage (t-g2, setup repair only) read +2.284 ns of setup at ss and no repair cell on the clock nets.

Hold at the global route
------------------------

``scripts/hold_need.tcl`` timed ``u_ctm.u_cluster_finder.div_x_rem[4][11]`` at ff, one corner a session.

======================================== ============ ============ ========= ============
Database and parasitics                  Launch clock Capture clk. Data path Hold slack
======================================== ============ ============ ========= ============
r17 tree stage, placement estimate       1.144        1.288        0.326     +0.196
r17 global route, the cells taken out    1.151        1.297        0.327     +0.196
r17 global route, as repaired            1.150        1.297        0.627     +0.539
r19 final, sign-off's SPEF, cells out    1.132        1.350        0.299     +0.088
======================================== ============ ============ ========= ============

The need was the repair's 0.2 ns margin, not a violation: 0.004 ns short of it before the repair, and +0.088 ns
without the cells on the final clock. The capture register's leaf is 0.146 ns later than the launch register's.
Of the 2.4 ns that the endpoint lost at ss, 1.18 ns is its own ``dlygate4sd3_1`` (``hold20891``, 0.34 ns at ff)
and 1.21 ns one that the repair put on ``div_energy[3][2]``'s output for another endpoint. r17's global-route
stage added 5,269 such cells on 5,281 endpoints, and 5,140 of those endpoints lost more than 1 ns of setup.

Clock guard
-----------

``flow/scripts/clock_guard.tcl`` noted 1,786 clock cells on r17's ``6_eco_clock_1.odb`` (the balanced tree) and
failed on r17's ``6_eco.odb``::

    clock guard: eco_slew_1024907 (sky130_fd_sc_hd__clkbuf_16) added on clock net clock_root_9_net
    ...
    FLOW CHECK FAILED: clock guard: 6_eco.odb, 8 repair cells on the clock nets

It passed r17's tree-to-global-route and global-to-detailed-route pairs (1,728 clock cells each).

ECO stage on r17's routing (t-eco2)
-----------------------------------

The new ECO stage ran on a copy of r17's ``5_route.odb`` and its SPEF. Its clock step put a ``clkbuf_16`` on 7
root nets over 0.70 ns (up to 1.08 ns) and took 1,226 s with its route, antenna rounds and extraction. The
buffers moved the routed tree to 3.563 and 0.885 ns rising, 3.580 and 1.090 ns falling at ss. One balance round on
both edges took 3 padding cells out and put 90 in, and read, on its own extraction:

========================= ===================== =====================
After the balance (ss)    Rising                Falling
========================= ===================== =====================
insertion                 3.343 ns              3.210 ns
skew                      0.416 ns              0.436 ns
========================= ===================== =====================

r17's balance, on the rising edge only, had read 3.345 and 0.458 ns rising, and sign-off 0.732 ns falling.

Seen and not changed
--------------------

Root nets run long on met1 and met2 although the clock layers are met3 and met4: on r17's ``5_route.odb``
``clock_root_31_net`` has 1,569 of its 1,818 um there, and the global router's guides on r17's tree database put
1,201 um of ``clock_root_10_net`` on met1. The block stores the clock layer range (levels 4 to 5) and the router
counts 1,730 clock nets, so the cause lies in how the router applies the range, which was not traced. It is why
the root nets need the ECO stage's slew buffers and why the routed tree reads some 0.4 ns more skew than the
estimate.
