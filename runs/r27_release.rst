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
=================================== ===========================================================================

The latest rising sink stays ``u_arbiter.g_entry[21].entry[41]``, on a gated branch through ``clock_root_38``
and an arbiter gate 1,010 um east of the root, which carries no padding for the balance to remove.
