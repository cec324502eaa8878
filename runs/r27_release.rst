r27: ``ctm``'s ECO stage with the clock trunk held
=================================================

r27 takes ``ctm`` from the route database of r26's tree trial t2 (3c32a96's tree on r25's floorplan and
placement, ``runs/r26_trials.rst``) through a mended ECO stage to the GDS, the whole sign-off with ``--record``
and the project checks. The mend is in ``flow/ctm/eco.tcl`` alone, which only ``ctm``'s ECO stage's stamp hashes:
r25's ``ctm8`` results stand, and ``ctm``'s stamps up to the route stage matched their inputs by content, so make
ran the ECO stage and the stages after it only.

The run is a clone of the repository whose ``build/`` links to t2's cache folder, pulled to each commit named
below, and ``make signoff BLOCK=ctm THREADS=7`` started from a shell with a clean environment.

Why the stage's clock steps broke the trunk
-------------------------------------------

r26 stopped t2's ECO stage after its clock slew step had taken the latest branch from 3.429 to 3.736 ns of rising
insertion at ss (``runs/r26_trials.rst``, section ECO stage of t2). Probes of that step alone on copies of t2's
route database, with ``ctm``'s settings, read the trunk after each route:

- Its first detailed route (iteration 0: 233 markers, 52 met3 and 26 met4 shorts among them) ripped up all four
  trunk nets where the slew buffers' new root nets, lifted to met3 and met4, ran along them west and east of the
  root. Of 45,555 routed nets, 37 changed, the four trunk nets, the root-side padding nets (``clock_delay_*``) and
  some fanout nets near the root among them; ``clock_trunk_0_net`` was left open at its driver.
- The antenna check after that route read two nets over the met1 and met2 side-area ratio:
  ``clock_trunk_end_2_net`` (at ``clock_root_42/A`` and four other root buffers) and ``clock_root_15_net``. The
  diode on the trunk net made the next route take it to 3,820 um.

Marking the trunk nets do-not-touch or their wiring FIXED changed nothing: the router's first route read the same
233 and 123 markers in its first two iterations and left the same lengths.

Attempts at holding the trunk
-----------------------------

Three trials ran ``make signoff BLOCK=ctm THREADS=7`` in the run's clone and folder with uncommitted versions of
the shield in ``flow/ctm/eco.tcl``, then the two starts of the run with committed ones:

1. Special wiring (trials s1 and s2, not committed): each trunk net's wires and vias copied into special wiring
   and the net marked special for the route, its guides set aside (the router stopped with DRT-0218 on a special
   net's guides). The router then left the trunk alone, but ended with two to five markers between a trunk net's
   met1 and a padding net at the root buffers' inputs, present on the untouched route database too (a route with
   no edit read 5), and aborted after every such route (``Error: out of memory``, then SIGABRT; SIGSEGV once),
   whether the trunk's wiring stayed on the net (s1) or was detached from it, with a second route for the markers
   (s2). Both trials aborted so in the clock slew step.
2. Routing obstructions (trial s3, then 56e146a): for the route, each routed trunk net gives up its pins, guides
   and wiring, and routing obstructions stand in place of its wires and vias; afterwards everything is given
   back, markers left are routed once more with the trunk given back, and the stage fails if a trunk net was
   wired meanwhile or grows by over 2%. A route with no edit on t2's database: 0 markers, every trunk net back as
   before, no abort. s3 lifted the clock guides after the trunk was held, when the clock network no longer
   reached the nets below the trunk, so the lift moved nothing (against 33 runs of 2,180 um before); it was
   stopped after its first route, and the lift now comes first (56e146a). In the first start (56e146a) the clock
   slew step's first route held the trunk (129 markers in iteration 0, 0 at the end, every trunk net's length
   unchanged), but the antenna repair after it, with one diode on ``clock_root_15_net``, rerouted
   ``clock_trunk_0_net``, ``clock_trunk_end_1_net`` and ``clock_trunk_end_2_net`` in its incremental global
   route (GRT-0273: NDR disabled on ``clock_trunk_end_1_net``) and left them without wiring. That start was
   stopped. A plain incremental global route after a held route left the trunk's wiring (probe).
3. Obstructions through every route and every antenna repair (ca12a61): the second start.

The shield's own check, ``tests/flow/trunk_shield.tcl`` (router replaced by stubs) on t2's route database, with
``ctm``'s settings:

.. code-block:: text

   trunk_shield: case 1 (route leaves the trunk alone) passed, 4 trunk nets as before
   trunk_shield: case 3 (second route lengthens a trunk net) failed as expected: flow_fail: trunk shield: case 3
     routed clock_trunk_0_net to 3077.5 um from 1017.8 um
   trunk_shield: case 2 (router wires a held trunk net) failed as expected: flow_fail: trunk shield: the router
     wired held trunk net clock_trunk_0_net
   trunk_shield: 3 of 3 cases as expected

ECO stage, second start (ca12a61)
---------------------------------

From the stage's logs and ``reports/6_eco_clock_balance.txt``; insertion and skew at ss on the stage's own
extraction, rising / falling, in ns:

=================================== ===========================================================================
Step                                ``ctm``
=================================== ===========================================================================
clock slew step 1                   3 ``clkbuf_16`` on ``clock_root_10_net``, ``clock_root_15_net`` and
                                    ``clock_root_48_net`` (38 pins over 0.70 ns on 7 nets, 3 of them clock
                                    nets); route with the trunk held, 129 markers in iteration 0 and 0 at the
                                    end; antenna repair, 1 diode on ``clock_root_15_net``; 0 markers, 0 antenna
                                    violations, no net open; every trunk net's length as before (1,017.8,
                                    2,059.8, 1,926.6 and 1,606.7 um); 1,062 s
routed, before balance              3.424 / 3.139 insertion, 0.751 / 0.652 skew (t2's route stage: 3.429 /
                                    3.154, 0.752 / 0.663; r26's unheld step: 3.736 / 3.577, 1.062 / 1.089)
clock balance, round 1              0 padding cells out, 40 in (39 ``clkbuf_2``, 1 ``clkdlybuf4s18_2``), 74
                                    nets routed again, 1,451 s
after round 1                       3.425 / 3.141 insertion, 0.566 / 0.469 skew: targets 3.40 / 0.50 missed
                                    by 0.025 and 0.066 ns
clock slew step 2                   2 ``clkbuf_16`` on ``clock_root_13_net`` and ``clock_root_28_net`` (17
                                    pins over 0.70 ns on 6 nets); 1,158 s
routed, before balance 2            3.427 / 3.164 insertion, 0.564 / 0.489 skew
clock balance, round 2              0 padding cells out, 32 ``clkbuf_2`` in, 45 nets routed again
after round 2                       3.427 / 3.164 insertion, 0.530 / 0.427 skew: targets 3.40 / 0.50 missed
                                    by 0.027 and 0.030 ns
ECO, extracted (setup ss / hold ff) +1.694 / +0.040 ns; every trunk route and antenna repair held, every
                                    trunk net's length as before after each; no pin over 0.70 ns after the
                                    slew rounds
cells added; stage time             338 added, 2 resized or moved; 6,728 s
=================================== ===========================================================================

The latest rising sink stays ``u_arbiter.g_entry[21].entry[41]``, on a gated branch through ``clock_root_38``
and an arbiter gate 1,010 um east of the root, which carries no padding for the balance to remove; the balance
therefore misses its 3.40 ns target, which sits 0.1 ns inside sign-off's limit, by 0.027 ns. The second clock slew
step buffered two root nets that the first balance round had pushed over 0.70 ns by padding their far ends; the
second round padded the branches that these buffers had left early. Finishing took 56 s and the GDS 14 s.

Sign-off and project checks
---------------------------

``signoff run signoff/ctm.toml --record`` (as ``make signoff`` runs it) ended ``SIGNOFF PASS ctm: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (drc 1,985 s, lvs 1,097 s) and renewed ``ctm``'s rows of
``runs/signoff.csv``. Its figures: setup +1.694 ns at ss (shift +4.624 ns), hold +0.040 ns at ff, clock slew
141.3 ps at tt (r25: 150.98 ps), static drop 3.00% on VDD (2.9978% against at most 3%, 54 mV at
``clock_root_25`` beside the root) and 1.24% on VSS, 111.7 mW on the workload at tt (57.9 mW in the SRAMs,
24.8 mW in the clock network), cell area 596,129 um2. The mutants check passed, listing the survivors it listed
on r25 (12 of the whole sample, 97 and 103 of the control ones).

Project checks (``make signoff``): the clock report is within 3.5 ns and 0.6 ns at every corner: ss 3.426/0.530
rising and 3.168/0.431 ns falling (latest ``u_arbiter.g_entry[21].entry[41]``, earliest ``spare_98_sdfrtp_1``;
r25: 3.653/0.596), tt 1.930/0.274 and 1.830/0.250 ns, ff 1.285/0.192 and 1.246/0.169 ns. SRAM read paths hold
+4.212 ns at ss (the access may grow 10.19 times). Reset simulation passed. RC check passed (worst 3.78%, 95th
percentile 2.32%, none beyond 5%). Decap 878.5 pF before the refill and 7,365.8 pF after. Spare check passed (106
clusters, 2.17% of the standard-cell area, worst register 135.6 um), and its self-test. Misses, as listed in
``signoff/pending``: the clock layer check (23 clock nets over 10 um of met1 and met2 a pin, 0.811 ns at
``clock_middle_12/A``; it reads the route stage, which did not run again) and the stage margins (tree to global
route 2.266 ns against 1.8 ns on 46 endpoint and mode pairs, r26's figure; the other pairs held: 3.701, 1.618 and
0.596 ns).

``scan-shift-sim`` and ``check-floorplan`` first failed with ``build/ctm/reports/scan_chains.txt is missing``:
r26's trial folders had been seeded with r25's placement databases and stamps but not with the placement stage's
reports ``scan_chains.txt`` and ``spares.txt``. Both files were copied from r25's folder, whose
``2_place.odb`` is byte-identical to this run's (sha256 ``b777ea61...``), and both checks then passed: 8 of 8
scan chains flush, floorplan, pins, layers and scan chains hold. The technology folder was seeded the same way,
so its ``setup.tcl`` names r25's run-time SRAM views, written by the same generator from the same kit files.

``make spare-map BLOCK=ctm RUN=r27`` wrote ``doc/spares_ctm.rst``, and ``make views BLOCK=ctm THREADS=7`` the
views, one corner a session.

Release run
-----------

``signoff run signoff/ctm.toml --release -j 4 --out build/release/ctm``, on the same results from a second clone
of 5de1b96 (which holds the renewed rows of ``runs/signoff.csv``) whose ``build/`` links to the same folder, so
that the lock is compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2453 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults

It listed the same mutant survivors as the whole sign-off. ``signoff run signoff/ctm8.toml --release -j 4`` was
started beside it on r25's ``ctm8`` results from a clone of the same commit; it had passed every check up to
``mutants`` and was still in ``drc`` at hand-in, so r25's release run of ``ctm8`` (30 passed) stands.

Picture: ``runs/r27_ctm_final.png``, the final database, placement density by ``flow/scripts/image.tcl``.
