r18: release 1.3, both blocks
=============================

r18 is the closure run of release 1.3: a fresh clone of 225697d with ``build/`` a link to an empty cache folder,
and ``make signoff THREADS=7``, which built the technology set-up and then ``ctm`` and ``ctm8`` side by side, each
to its GDS, its whole sign-off with ``--record`` and its project checks. ``signoff run --release`` then ran for
each block on the same result, with its own ``--out``. The trials behind its changes are in ``r18_trials``.

Restart
-------

Both blocks' ECO stages were stopped and run again in the same clone with the same command after a pull,
``ctm``'s after some 20 minutes, in its repair, and ``ctm8``'s after 4, in its clock slew step:

* Trial t-eco2 stopped in the ECO stage's data slew repair (RSZ-3006) because the clock gates, held as clock
  drivers, refused a buffer on a data net that loads their ``SCE`` pins. 1efe3de frees them for that repair.
* Trial t-eco3 found clock nets over the slew target after the balance's own route. 4e7623e buffers clock nets
  again after a balance round and balances once more when that added a buffer.

Every stage before the ECO stage ran once, from 225697d; the ECO stages and everything after them ran from
4e7623e. ``flow/scripts/eco.tcl`` is the only file that changed between the two.

ctm
---

``ctm``'s tree is its own and unchanged. It takes the library's other changes: no hold repair before the ECO
stage, the clock step, the balance on both edges and the clock guard.

=============================== ============ ======== ================================================================
Stage                           Setup ss     Hold ff  Note
=============================== ============ ======== ================================================================
placement                       +0.891       +0.052   79,446 instances
clock tree                      +2.873       -0.113   setup repair only (r17 also put 203 hold buffers here)
global route                    +1.862       -0.114   setup repair only, no overflow (r17: +1.354 ns)
detailed route, extracted       +1.944       -0.109   0 router markers, 0 antenna violations
ECO, extracted                  +1.967       +0.050   clock step 1 buffer; 3.374/0.437 ns rising, 3.191/0.408 ns
                                                      falling at ss, no balance needed; 314 cells added, most for hold
=============================== ============ ======== ================================================================

The whole sign-off ended::

    SIGNOFF PASS ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the release run::

    SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults

All of ``ctm``'s project checks passed, the RC table's check among them.

``runs/signoff.csv`` had held only ``ctm``'s two bench rows since f2225b4, where a recording run of the bench group
rewrote the file and dropped the rows that r14 had written. Release 1.2's record check of ``ctm`` therefore
compared two figures. r18 writes the rows again, and against r14's they move as follows:

=================== ============ ============ ==============================================================
Figure              r14          r18          Cause
=================== ============ ============ ==============================================================
setup slack at ss   +1.397 ns    +1.967 ns    no hold delay cells from the global-route stage, which had
                                              put them on the worst paths
hold slack at ff    +0.086 ns    +0.050 ns    hold repaired once, to the ECO stage's 0.05 ns margin
cell area           610,807 um2  565,881 um2  the same: 310 ``dlygate4sd3_1`` cells in the final netlist
                                              against 4,736 in r17's
wire length         2.821e6 um   2.796e6 um   as above
power at tt         107.37 mW    107.19 mW    as above
timed endpoints     39,963       39,962       one endpoint fewer, not traced
excepted endpoints  2,240        2,238        two fewer, not traced
=================== ============ ============ ==============================================================

Die, core, period, synthesized cells and the bench figures are unchanged.

ctm8
----

=============================== ============ ======== ================================================================
Stage                           Setup ss     Hold ff  Note
=============================== ============ ======== ================================================================
placement                       +0.368       +0.052   92,431 instances, as in r17
clock tree                      +2.284       -0.029   3.094/0.407 ns rising, 2.884/0.381 ns falling at ss on the
                                                      estimate; 95 buffers sized to ``clkbuf_4``
global route                    +1.478       -0.070   setup repair only, no overflow
detailed route, extracted       +1.298       -0.121   0 router markers, 0 antenna violations
ECO, extracted                  +1.249       +0.048   see below; 331 cells added, most for hold
=============================== ============ ======== ================================================================

The ECO stage's clock steps, at ss on the stage's own extractions (insertion and skew in ns):

====================================== =============== =============== ========================================
Step                                   Rising          Falling         Edits
====================================== =============== =============== ========================================
routed, after the clock slew step      3.490 / 0.728   3.284 / 0.715   8 root nets buffered (up to 1.08 ns)
first balance round                    3.446 / 0.512   3.284 / 0.530   11 steps out, 67 in; target missed
clock slew step again                  3.434 / 0.501   3.222 / 0.469   3 root nets buffered
second balance round                   3.385 / 0.422   3.188 / 0.404   6 steps out, 9 in; targets met
====================================== =============== =============== ========================================

The first round predicted 3.357 ns and read 3.446 ns: its route put padded root nets partly on met1, as in t-eco3,
and three of them then read over 0.70 ns. The stage took 3,784 s. Its final netlist holds 326
``dlygate4sd3_1`` cells against 5,666 in r17's. The clock guard passed in every stage (1,624
clock cells after the clock steps).

The whole sign-off ended::

    SIGNOFF PASS ctm8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +1.249 ns at ss, hold +0.048 ns at ff, 131.2 mW at tt, a static drop of 1.56% (28.0 mV) and 117.8 ps
of register clock slew at tt. The release run on the same result::

    SIGNOFF PASS ctm8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup at ss is 0.395 ns below r17's, on the same worst path (``g_slot[4].g_engine.weight_carry[2]`` to ``chi2``),
whose clock skew is 0.05 ns better and whose data path reads about 0.45 ns longer on r18's routing; the cause was
not traced further. Hold is 0.053 ns below r17's, which repaired hold twice to 0.10 ns.

Project checks
--------------

============================ ====== ====== ===================================================================
Check                        ctm    ctm8   ctm8 figures
============================ ====== ====== ===================================================================
clock report                 PASS   PASS   ss 3.393/0.430 ns rising, 3.195/0.411 ns falling; tt 1.956/0.277 and
                                           1.884/0.271 ns; ff 1.304/0.190 and 1.296/0.201 ns
SRAM read paths              PASS   PASS   +3.917 ns worst at ss (``u_table`` ``dout1[27]``)
scan shift                   PASS   PASS   8 of 8 chains
reset simulation             PASS   PASS   RTL and netlist
stage margins                PASS   PASS   5.048, 1.519, 1.586 and 0.772 ns against 5.6, 1.8, 2.3 and 1.3 ns
RC check                     PASS   FAIL   9.20% worst, 4.32% at the 95th percentile, 7 of 200 beyond 5%
floorplan check              PASS   PASS   as r17
============================ ====== ====== ===================================================================

``ctm``: clock 3.375/0.440 ns rising and 3.191/0.409 ns falling at ss, 1.902/0.215 and 1.855/0.231 ns at tt,
1.269/0.143 and 1.270/0.157 ns at ff; SRAM read paths +4.368 ns; stage margins 4.878, 1.475, 1.296 and 0.791 ns
against 5.0, 1.8, 1.8 and 1.3 ns; RC check 4.44% worst, 3.36% at the 95th percentile, none beyond 5%.

``ctm8``'s RC miss is new. All seven paths beyond 5% start at the ``cand_ready`` input and end on
``u_ctm.u_output_queue.cand_data`` registers, 2.3 ns paths that r17's sample did not hold: without the global-route
hold cells the block's worst register paths have more slack, so port paths with their tighter budget enter the 200
worst. The estimate reads them long: on the worst (``cand_data[47]``, 2.493 ns against 2.283 ns) two weak
complex gates (``a221oi_1`` and ``a22oi_1``) read 0.08 ns slower each, behind a slower input edge from
``clone17854``, whose 137 um net to seven loads the table reads with more load than extraction does. It is listed
in ``signoff/pending`` (``ctm8_rc_fit``). ``ctm``'s table now passes on its own paths; its worst r14 path (to
``track_close_after``) is no longer in its sample.

After the clock fix the walk of ``make clock-edges`` reads ``ctm8``'s F - R from -0.289 to -0.093 ns (r17: -0.262
to +0.015 ns).

Views
-----

``make views`` wrote both blocks' hand-off views from this run, one corner a session.
