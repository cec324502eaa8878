r03: outline, placement and trial clock tree at NSLOT 6
=========================================================

The flow ran from the NSLOT 6 netlist of r01 through floorplan, scan swap, power grid, placement, scan stitching
and a trial clock tree, with scripts as in commit 584c193 (root Makefile, ``flow/lib``, ``flow/ctm``,
``flow/scripts``). A first pass on the NSLOT 8 netlist (r02) gave the same picture on a larger die.

.. image:: r03_place.png
   :width: 600

Outline
-------

The die is sized at exactly 3:2 for 46% utilization of the scan-inserted netlist, macros included, and the core
follows from the ring margins.

=================== =========================== ===========================
Figure              NSLOT 6 (r03)               NSLOT 8 (r02)
=================== =========================== ===========================
die                 2679.105 x 1786.070 um      2940.570 x 1960.380 um
core                2618.32 x 1719.04 um        2879.60 x 1893.12 um
macro area          1,632,087 um2               2,013,512 um2
utilization         46.05% at floorplan         46.05% at floorplan
west column         459 um                      650 um
=================== =========================== ===========================

The bands from south to north are C0 83.1, row A 397.5, CA 155.7, row T 446.5, CB 155.7, row B 397.5 and C3
83.1 um, which fills the core height of 1719.0 um. The narrower NSLOT 6 outline leaves the west column 459 um wide,
because row A (2099 um) and its east gap must still fit.

Placement
---------

====================================== ========
Figure                                 Value
====================================== ========
setup WNS at ss, ideal clocks          +0.246
setup TNS at ss                        0
hold WNS at ff                         +0.052
utilization after repair               48.15%
global-route overflow                  0
====================================== ========

The placed slack meets the trial target of -0.6 ns with margin, so no RTL restructuring was needed. Global routing
of the placed block uses met1 at 26%, met2 at 21%, met3 at 15% and met4 at 7%, with no overflow.

Trial clock tree
----------------

``scripts/clock_report.tcl`` measured the tree over all flip-flops and SRAM clock pins, one corner a session:

============== ============ ============ ============
clk            slow         typical      fast
============== ============ ============ ============
insertion      4.65 ns      2.71 ns      1.88 ns
skew           1.02 ns      0.61 ns      0.43 ns
============== ============ ============ ============

The limits are 3.5 ns and 0.6 ns at every corner, so the tree fails at the slow and typical corners. The trunk from
the southwest pin to the centre (2036 um, four clkbuf_16) takes about 1.5 ns at ss, and the tree builder adds about
nine levels of clkbuf_16 below it. The gated record-store entries arrive last and the gated output-queue entries
first. ``ring_clk`` passes (1.73 ns and 0.22 ns at ss). After the tree, timing repair left setup at +0.059 ns at ss
and hold at +0.050 ns at ff.

The clock structure is reworked next. The SRAM clock pins were already moved off the tree builder's macro tree and
hung on the nearest register leaf, because the builder clocked them 1.5 ns ahead of the registers.
