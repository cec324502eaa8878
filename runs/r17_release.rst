r17: release 1.2, both blocks
=============================

r17 is the closure run of release 1.2: a fresh clone with ``build/`` a link to an empty cache folder, and
``make signoff THREADS=7``, which builds the technology set-up and then ``ctm`` and ``ctm8`` side by side, each to
its GDS, its whole sign-off with ``--record`` and its project checks. Then ``signoff run --release`` ran for each
block on the same result, with its own ``--out``.

Restarts
--------

The run was started three times in all, each restart in the same clone after a pull, and each rerunning only the
stages whose inputs had changed:

* At 0d0fc21 both blocks' makes built ``build/ctm``, because the top make had exported ``ctm``'s paths into their
  environment. It was stopped at once; 77f5cdf takes the block paths out of each block's environment.
* At 77f5cdf both blocks' makes checked the shared technology stamp at once, and ``ctm``'s stopped on the other's
  rename before synthesis. 2b15ec8 gives each make its own temporary stamp file; ``ctm`` was restarted with
  ``make signoff BLOCK=ctm THREADS=7`` and ran through without a stop.
* ``ctm8`` was stopped in its route stage when its tree-stage database read 0.207 ns of register clock slew at tt
  on the estimate (limit 150 ps, trial record ``runs/r16_trials.rst``). e7363a6 gives it the CTM's gated leaves,
  and ``make signoff BLOCK=ctm8 THREADS=7`` restarted it from the tree stage.

ctm
---

Every stage repeated r15's and r16's figures (setup +1.397 ns at ss and hold +0.086 ns at ff on sign-off's
extraction). The whole sign-off ended ``SIGNOFF PASS ctm: 29 passed`` and left ``runs/signoff.csv``'s ``ctm`` rows
unchanged, and the release run ended ``SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels,
faults``. The project checks passed (clock report 3.415 and 0.432 ns at ss, SRAM read paths +4.308 ns, scan shift
8 of 8 chains, reset simulation, stage margins, floorplan), except the RC check, 8.19% as before. ``ctm``
ran the flow of 2b15ec8; the later ECO change of 67a8eb3 is off for ``ctm`` (``hold_after_slew`` 0) and leaves its
code path as it ran, but ``ctm`` was not built again at that commit.

ctm8
----

=============================== ============ ======== ================================================================
Stage                           Setup ss     Hold ff  Note
=============================== ============ ======== ================================================================
placement                       +0.368       +0.052   92,431 instances; floorplan-to-placement loss 5.048 ns (5.6 ns)
clock tree                      +2.599       +0.046   3.188 ns, 0.414 ns at ss on the estimate (fall: 3.028, 0.456 ns)
global route                    +1.462       +0.127   no overflow
detailed route, extracted       +1.681       +0.063   0 router markers, 0 antenna violations, one antenna split
ECO, extracted                  +1.630       -0.001   clock 3.422/0.778 to 3.345/0.458 ns at ss; 11 slew buffers
=============================== ============ ======== ================================================================

The first ECO stage balanced the clock within its targets on its own extraction and repaired hold to +0.057 ns
at ff on estimated wires, but read -0.001 ns once its changes were routed and extracted, and did not repair
again. Sign-off read the same: ``SIGNOFF FAIL ctm8: 28 passed; failed: slack``, one endpoint
(``u_ctm.u_cluster_finder.fill[3][15]`` to ``queue[3][15]``) at -0.0013 ns of hold at ff in both modes. Setup was
+1.630 ns at ss, power 133.5 mW, static drop 1.597%, register clock slew 118.9 ps at tt.

The project checks of that database:

* clock report: 3.442 ns and 0.544 ns at ss on the rising edge, but 0.723 ns of skew on the falling edge, over
  the 0.6 ns limit (tt 1.992 and 0.329 ns, ff 1.327 and 0.221 ns, both edges within). The latest sink on both
  edges is a cluster-finder register below three tree-stage padding buffers and a slew buffer that the ECO stage
  put on its root net; the earliest, ``u_ctm.u_cluster_finder.lane[5][19]``, reads 2.717 ns falling against
  2.897 ns rising. Both the tree stage and the ECO stage balance the rising edge only.
* stage margins: FAIL on one endpoint from the tree to the global route. ``u_ctm.u_cluster_finder.div_x_rem[4][11]``
  lost 2.487 ns against ctm8's 2.3 ns margin, because the global-route stage's hold repair put two 1.2 ns delay
  cells (``dlygate4sd3_1``) on it, leaving +1.462 ns, above the 1.3 ns that stage must keep. The other pairs held:
  5.048, 1.655 and 0.798 ns against 5.6, 1.8 and 1.3 ns.
* RC check: PASS. The table read ctm8's 200 worst setup paths within 4.61% (95th percentile 2.59%, mean +0.30%,
  none beyond 5%), its first score on another block.
* SRAM read paths: +4.101 ns worst at ss, the access may grow 10.3 times.
* scan shift (8 of 8 chains), reset simulation and floorplan check: PASS.

ECO stage run again
-------------------

The hold miss has its cause in the ECO stage's order: the slew repair runs after the hold repair, and one of its
buffers went on ``clock_root_9``'s net, which delays the capture clock of ``u_ctm.u_cluster_finder.queue[3][15]``
(its clock runs through ``eco_slew_1024907``). A first rerun of the ECO stage at 99ea74e with a hold margin of
0.10 ns, on a copy of r17's ``ctm8`` build, repaired hold to +0.101 ns at ff on estimated wires and again read
-0.001 ns once routed; it was stopped before its sign-off. 67a8eb3 lets a block repair hold again after the slew
buffers (``hold_after_slew``, on for ``ctm8``, off for ``ctm``, whose ECO stage is therefore unchanged), and
``make signoff BLOCK=ctm8 THREADS=7`` ran the ECO stage onward again on another copy of r17's ``ctm8`` build.

That run repaired hold a second time after the 11 slew buffers and the two hold repairs added 209 cells, and read +1.644 ns of
setup at ss and +0.101 ns of hold at ff on its own extraction. Its clock balance was the first ECO run's
(3.422/0.778 to 3.345/0.458 ns at ss). The whole sign-off with ``--record`` ended::

    SIGNOFF PASS ctm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +1.644 ns at ss, hold +0.101 ns at ff, 133.5 mW (72.1 mW in the ten SRAMs, 29.2 mW in the clock
network), a static drop of 1.60% (28.7 mV) and 118.9 ps of register clock slew at tt. It added ``ctm8``'s rows to
``runs/signoff.csv``. The release run on the same result::

    SIGNOFF PASS ctm8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` group compared the run's 17 figures with the ``ctm8`` rows just recorded and passed.

The project checks of the final database:

============================ ======== ========================================================================
Check                        Result   Figures
============================ ======== ========================================================================
clock report                 FAIL     ss 3.440/0.559 ns rising, 3.436/0.732 ns falling; tt 1.989/0.336 and
                                      2.011/0.433 ns; ff 1.325/0.224 and 1.368/0.294 ns
SRAM read paths              PASS     +4.105 ns worst at ss (gain table ``dout1``), access may grow 10.3 times
scan shift                   PASS     8 of 8 chains, 1,466 or 1,467 flip-flops on ``clk``, 124 on ``ring_clk``
reset simulation             PASS     RTL and netlist
stage margins                FAIL     5.048, 1.655, 2.487 and 0.798 ns against 5.6, 1.8, 2.3 and 1.3 ns
RC check                     PASS     4.61% worst, 2.59% at the 95th percentile, none beyond 5%
floorplan check              PASS     46.01%, ten macros in their rows, pins by edge, eight chains
============================ ======== ========================================================================

Both misses are in ``signoff/pending`` with their causes (``ctm8_clock_skew``, ``ctm8_stage_margins``).
``make views BLOCK=ctm8`` wrote the hand-off views of this database under the cell name ``ctm8_top``.
