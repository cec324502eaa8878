Trials for release 1.4: spare cell clusters
===========================================

These trials ran the floorplan, placement and tree stages of both blocks with the flow of b2d9271 and the checks
of 64c874e, ``THREADS=4``, each block in its own build folder. At 8a49f7f, which changes a comment of the flow,
``ctm8``'s three stages and ``ctm``'s floorplan and placement ran again with the same figures. The stages read the synthesized netlists of the release 1.3 flow
(their synthesis stamps unchanged, so synthesis did not run). They show the spare clusters in place, the check passing on them and failing
on doctored copies, and what the spares cost the clock trees.

Placement
---------

The placement stage laid the clusters after scan stitching and passed its own checks, ``check_constraints``
included. ``make check-floorplan`` and ``make scan-shift-sim`` passed on both blocks, the simulation counting the
scan flip-flops besides the spares (``9349 scan flip-flops besides 210 spares`` on ``ctm``, ``10389`` and ``240``
on ``ctm8``, all eight chains flushing).

======== ======== ====== ========== ===================== ============== ===================
Block    Clusters Cells  Area       Share of placed cells Worst register Utilization without
                                                                         and with spares
======== ======== ====== ========== ===================== ============== ===================
``ctm``  105      1,680  13,795 um2 2.48%                 137.3 um       48.33%, 48.64%
``ctm8`` 120      1,920  15,765 um2 2.51%                 135.3 um       48.09%, 48.37%
======== ======== ====== ========== ===================== ============== ===================

The placement stage's setup slack at ss was unchanged (+0.891 ns on ``ctm``, +0.368 ns on ``ctm8``), and
``repair_design`` added exactly the cells it added without spares.

The grid's origin matters. At 190 um on ``ctm8``'s release placement, origins of (95, 95), (110, 93), (95, 40) and
(40, 95) um left the worst register 145.5, 139.3, 148.9 and 191.6 um from a cluster. The grid is therefore
centred on the core.

Tree stage
----------

``make check-spares`` on the tree databases:

.. code-block:: text

   check spares: 105 clusters (105 complete), 1680 cells, 13794.5 um2, 2.33% of 591888 um2 of standard cells
   check spares: 9593 registers, worst 137.3 um from a complete cluster (u_ring_reset_sync.first$_DFF_P_)
   check spares: 210 spare flip-flops on 128 ungated leaf nets, 33.8 um from their leaf buffer on average, at most 125.2 um
   check spares: passed

   check spares: 120 clusters (120 complete), 1920 cells, 15765.1 um2, 2.38% of 662062 um2 of standard cells
   check spares: 10689 registers, worst 135.3 um from a complete cluster (u_ctm.u_output_queue.cand_data\[7\]$_DFFE_PP_)
   check spares: 240 spare flip-flops on 144 ungated leaf nets, 32.1 um from their leaf buffer on average, at most 135.0 um
   check spares: passed

The cells and tie nets were still dont_touch and of their own masters after the tree stage's setup repair. The
clock report on the tree stage's estimate at ss, against the same floorplan built without spares:

======== ============== ============================ ============================
Block    Spares         Rising edge                  Falling edge
======== ============== ============================ ============================
``ctm``  without        3.141 ns                     3.001 ns
``ctm``  with           3.228 ns, skew 0.397 ns      3.000 ns, skew 0.348 ns
``ctm8`` without        3.094 ns, skew 0.407 ns      2.884 ns
``ctm8`` with           3.105 ns, skew 0.454 ns      2.843 ns, skew 0.300 ns
======== ============== ============================ ============================

Both trees grew by 59 leaves. ``ctm``'s latest rising sink is now over the 3.2 ns that the estimate must keep and
``ctm8``'s rising skew over its tree stage's 0.43 ns. ``ctm8``'s root also moved 173 um west, because the mean of
the sinks moved by 1.6 um and the search for a free site found another point at the same distance. Putting the
root back at its earlier place (a root offset of 170 um to the south) made it worse, 3.157 ns and 0.459 ns rising, with
a spare flip-flop (``spare_35_sdfrtp_0``) as the latest sink, so that offset was not kept. Neither tree was
balanced again for the spares.

The tree library was then changed to leave the spare flip-flops out of the root's mean and the clustering and
to hang each on the nearest ungated leaf buffer once the leaves stand, and the spare flip-flops lost their
dont_touch. Trial t-sp1 ran placement and the tree stage of ``ctm8`` on r18's floorplan with that flow (41751a8's
library, 4 threads). The root stayed at r18's point (1585.4, 740.9 um), the tree had r18's 617 leaves, and the clock
report on the estimate at ss read 3.133 ns with 0.427 ns of skew rising and 2.872 ns with 0.345 ns falling, within
the tree stage's 3.2 and 0.43 ns. The 240 spare flip-flops hang on 122 leaf nets, 82 um from their leaf buffer on
average and at most 560 um, in the corner clusters, which no register is near (``make check-spares`` passed).

Self-test
---------

``make check-spares-self-test SPARES_ODB=build/ctm8/3_cts.odb BLOCK=ctm8`` wrote two doctored copies and both
failed, with exit status 1 and their own fault:

.. code-block:: text

   doctor: cluster 58 removed (16 cells, 74 registers within 40 um)
   SPARE FAULT: spare_0_nand2_0/A is unconnected, not tied
   spare self-test: input copy failed as expected
   SPARE FAULT: u_ctm.u_arbiter.g_entry\[17\].entry\[9\]$_DFF_P_ is 185.5 um from the nearest complete cluster, over 150.0 um
   spare self-test: cluster copy failed as expected
   spare self-test: passed, both doctored copies failed

On ``ctm`` the removed cluster 51 left ``u_arbiter.even_bank\[411\]`` 177.4 um away. A missing database ends the
check with status 2 (``check spares: cannot check: build/none.odb is missing``).

Sign-off on the tree database
-----------------------------

``signoff run --only structure`` on a scratch configuration whose ``[files] odb`` was ``ctm8``'s tree database
passed 7 of 7 items with the spares in its netlist: no constant output, unread input or undriven net was found,
so the spares need no ``[[allow]]`` entry there. ``--only equiv`` passed 6 of 6 items in 14 s, proving 10,689 of
10,689 registers, so the 240 spare flip-flops, which drive nothing, are not among its compared points.

Not run
-------

Global and detailed routing, the ECO stage, finishing and the whole sign-off were not run with the spares. The
route stage's antenna repair and the ECO stage's clock steps have not yet met held spare cells or tie nets, and
the timing, layout and deck groups of the sign-off (``constrained``, ``electrical``, ``lvs`` with the open diode
pins) were not seen on them.
