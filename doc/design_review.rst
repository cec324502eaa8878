Design review
=============

The plan was reviewed before design work began, by working concrete cases through it: pin and area counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. A second round on the plan and the requirements added cases C1 to C6, and a review of the eight-slot
derivative ``ctm8`` added D1 to D3. Release 1.3's traces of ``ctm8``'s clock and hold repair added E1 to E4, and
the review of release 1.4's spare cells, clock layers, decap and RC table added F1 to F5. The traces on the
rebuilt r22 databases (r23) and the r24 trials toward release 1.5 added G1 to G7. The table keeps each
fault that held, with the fix now in the specification and the test or run that covers it. A finding stays open until that test or
run exists and passes. The README's table of targets and ``signoff/pending`` give the state of each.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Matching is enabled by RUN over the 10 MHz ring, so frame 0 falls on a different physical frame in every run
       and on every ASIC, and tracks match the neighbouring frame.
     - high
     - ``cell_sync`` with ``cell_first`` restarts the frame count at 0. Both sides number frames from this marker,
       and RUN only enables matching.
     - bench run ``test=sync``: ``cell_sync`` at several offsets from RUN, every candidate checked against the model.
   * - R2
     - A ``cand_ready`` stall holds ``trk_ready`` low, so a track offered 250 frames late transfers 260 frames late;
       an 8-bit frame number wraps and the track matches frame F+256.
     - high
     - 12-bit frame numbers, age judged at the transfer, 256 frames or more is STALE.
     - bench run ``test=stall``: long stalls with tracks near 255 frames old.
   * - R3
     - A ring reset during an open request clears address and data, and the core writes 0 to register 0; a core
       reset while the request is high lets the core act after its reset although the ring got an error.
     - high
     - Request, address and data are not cleared by a ring reset; the late acknowledge is discarded; the core acts
       only on a request edge seen after its reset and answers a request already high with RESET.
     - bench run ``test=resets``: each reset alone at several phases of a handshake, an access in the first usable
       cycle after each reset.
   * - R4
     - A group of one track closes while a group of eight is still reading gains, and a single hand-off register
       loses candidates of one of them.
     - high
     - A record store of 32 tracks ahead of the combiner, counted in the ``trk_ready`` credit.
     - bench run ``test=mixed``: group sizes 8, 1, 2, 3, 8 back to back, no candidate lost.
   * - R5
     - A registered ``cand_ready`` lets a word leave only every other cycle, so eight candidates need 32 cycles.
     - high
     - Every input reaches a flip-flop through at most one gate; ``cand_ready`` drives the output register's load
       enable.
     - bench runs ``test=workload`` (``FIGURE latency_cycles``) and ``test=toggle`` (``cand_ready`` toggling every
       cycle).
   * - R6
     - From the slow-corner Liberty, a 1 mm trunk and a tree to the far corner give 3.1 to 3.5 ns of insertion
       against the 3.5 ns limit.
     - high
     - Budget from the Liberty and the worst sink distance; trunk buffers branch into the tree; clock gates at the
       leaves; a trial tree on the first floorplan.
     - trial clock tree run and ``scripts/clock_report.tcl`` on every routed run.
   * - R7
     - Tracks keep arriving after RUN is cleared, and a table write collides with lookups on the same port.
     - medium
     - With RUN clear a track reads no table; table writes are accepted only while RUN is clear and no running
       track is in flight.
     - bench run ``test=run``: RUN cleared in mid-traffic, both tables written and read back, refusals counted.
   * - R8
     - A missing LAST flag merges two frames, and sixteen tracks meet an eight-track group.
     - medium
     - A group also closes on a frame change, on its eighth track and after 64 idle cycles, with CLOSE on its
       candidates and the event counted.
     - bench run ``test=frames``: a missing LAST, a ninth track, a frame change, a timeout.
   * - R9
     - Square and weight are two dependent multiplies of two stages each, but the engine had three stages.
     - medium
     - Five engine stages (cycles 6 to 10) and the latency re-derived to 29 of 32 cycles.
     - ``FIGURE latency_cycles`` of ``test=workload``, and placed timing of the engines at ss.
   * - R10
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no driver meets at ss.
     - medium
     - The pins are listed as macro pins with the reason, the SDC sets a limit that the drivers meet, and the flow
       reads a run-time copy of the view without the pin limit.
     - the electrical check of the full sign-off run.
   * - R11
     - The NSLOT rule can leave nine or eight SRAMs while the floorplan was drawn for four plus four.
     - medium
     - Row A takes slots 0 to 3 and row B the rest, found by query, and the outline follows the synthesized area.
     - ``scripts/check_floorplan.py`` in CI (macro count, rows and orientation).
   * - R12
     - New thresholds taking effect at row 0 of the next frame apply to row 7 of the current one, whose seed test
       comes a cycle later.
     - low
     - The threshold set is latched at row 0 and travels with its frame.
     - bench run ``test=thresholds``: writes at every phase of a frame.
   * - R13
     - A core with equal ring margins on each side gave a die of 1.482, not 3:2.
     - low
     - The die is sized at exactly 3:2 and the core derived from it.
     - ``scripts/check_floorplan.py`` (die aspect).
   * - R14
     - A path at -0.55 ns after placement loses skew, derate and extraction error later and ends near -1.5 ns.
     - low
     - -0.6 ns is only where RTL restructuring stops; the stage margins then require placed slack of at least their
       sum over the later stages.
     - the stage-margin script, comparing per-path slack between stages.
   * - C1
     - A request flip-flop that powers up at 1 is never acknowledged, because the core sees no rising edge, and
       the ring hangs; a short core reset during an access ends the same way.
     - high
     - The core acknowledges a request that is already high when it leaves reset without executing it, status
       RESET, so every reset leaves a usable ring; its synchronizer has no reset, so no false edge appears. Its
       ready level stays low for 28 cycles after the reset, so the ring node sees even a 3-cycle core reset at the
       slowest ring clock, and a request that the node raised before seeing it is always taken as stale.
     - bench run ``test=resets`` (core reset during an access), the ``settle`` runs at ring clock periods of 51,
       103 and 149 ns (a short core reset swept around a table write's last byte), and the four-state reset
       simulation (request flip-flop at X and at 1 at power-up).
   * - C2
     - An asynchronous core reset clears the flip-flops that drive an SRAM port between clock edges, so a write in
       progress can land at a wrong address.
     - high
     - The core reset is asserted and released through a two-flop synchronizer on ``clk``, and the flip-flops that
       drive SRAM pins have no asynchronous reset, so every SRAM pin changes only at an edge and is timed.
     - the timing checks (recovery and removal from the synchronized reset) and ``test=resets`` with table
       read-back after a reset during a table write.
   * - C3
     - A stall of 4,096 frames makes the 12-bit age of a held track read 100 again, and it matches the wrong frame.
     - high
     - A stall in which ``trk_ready`` stays low while 3,840 frames start clears the synchronized state, so every
       track leaves UNSYNCHRONIZED until the next ``cell_sync``; the interface states the longest total track delay.
     - bench run ``test=stall`` (long stall, sync loss, resync).
   * - C4
     - With RUN clear, tracks that read no table still keep the pipeline busy, so table writes are refused while
       traffic lasts.
     - medium
     - Only tracks accepted with RUN set count as in flight for the refusal rule.
     - bench run ``test=run``: tables written while the track finder keeps sending.
   * - C5
     - After a core reset alone the frame count restarts while the track finder's does not, and a track matches
       the clusters of another frame.
     - high
     - A core reset clears the synchronized state, and only ``cell_sync`` sets it; until then every track leaves
       UNSYNCHRONIZED.
     - bench run ``test=resets`` (core reset alone in mid-traffic, then a new ``cell_sync``).
   * - C6
     - A reply to a read and the next packet, forwarded one ring cycle later, need ``ring_out_data`` in the same
       cycles, and the ring has no ready.
     - medium
     - The master keeps one packet on the ring and waits for each reply; the node defers its reply while bytes
       arrive and drops bytes that arrive during its reply, so a violation loses a packet without corrupting one.
     - bench run ``test=ring``: packets for other nodes forwarded, replies after forwarding.
   * - D1
     - ``ctm8``'s trunk is about 220 um longer and its root nets about 10%, which adds 0.1 to 0.15 ns at ss to the
       CTM's 3.415 ns on a latest branch that carries no padding, so the clock insertion at ss passes 3.5 ns.
     - high
     - ``ctm8``'s tree drops the large level and doubles the last trunk inverter, each half driving half of the
       root buffers. Faster gated branches (1.307 ns from gate to latest register against the CTM's 1.527 ns)
       broke the 150 ps clock slew limit at tt, so the gated leaves stayed the CTM's (1.497 ns). The tree must read
       at most 3.20 ns and 0.43 ns at ss on the tree stage's estimate before routing: r17 read 3.188 ns and
       0.414 ns on the rising edge, 0.456 ns of skew on the falling edge.
     - the tree trials t-c0 to t-c30 (``runs/r16_trials.rst``), and the clock report on sign-off's parasitics of
       ``ctm8``'s closure run r17 at every corner.
   * - D2
     - At eight slots the buffer read address reaches eight SRAMs over both rows, about 4.9 mm against 3.7 mm, so
       the floorplan-to-placement loss passes the CTM's 5.0 ns margin.
     - high
     - Margins are kept per block; ``ctm8``'s margin for that pair is 5.6 ns, set from the cause before its first
       run (the first placement then lost 5.048 ns).
     - ``make stage-margins`` on r17, both modes, every endpoint.
   * - D3
     - The RC table already misses 5% on the CTM, and its error grows with path length and met1 share, so its
       score on ``ctm8`` was wrongly called its first out-of-sample score.
     - medium
     - ``ctm8`` is the table's first score on another block; a table for ``ctm8`` would be a fourth attempt.
     - ``make rc-check`` on r17, with ``ctm8``'s pending row giving figure and cause if it misses.
   * - E1
     - The SRAMs launch read data on the falling edge, but the tree stage and the ECO balance judged only the rising
       one. Branches of long, loaded nets and branches of lightly loaded buffers end with fall/rise offsets 0.28 ns
       apart, so the falling edge's skew passes 0.6 ns while the rising edge's stays within it (r17: 0.732 ns).
     - high
     - ``ctm8``'s tree pads with ``clkbuf_2``, gives its lightly loaded buffers ``clkbuf_4`` and balances on both
       edges; the ECO balance judges every sink on both edges in both blocks.
     - ``make clock-edges`` on r17 and r18, the tree trials t-e0 to t-f3 (``runs/r18_trials.rst``) and the clock
       report on sign-off's parasitics of r18 at every corner on both edges.
   * - E2
     - The ECO stage's slew repair runs after its hold repair and may buffer a clock net, which moves capture clocks
       after hold was repaired (r17: -1.3 ps on ``queue[3][15]``).
     - high
     - No data repair touches a clock net after the tree stage: clock nets get their slew buffers in the ECO stage's
       clock step before the balance, and hold is repaired once, last. Every stage after the tree stops on a repair
       cell on a clock net.
     - the clock guard, failing on r17's ``ctm8`` ECO database and passing every stage of r18 in both blocks; hold
       at ff in r18's sign-off.
   * - E3
     - The global-route stage repairs hold on its estimate to a 0.2 ns margin with 1.2 ns delay cells, so endpoints
       with positive hold slack lose over 2 ns of setup between the tree and the global route (r17:
       ``div_x_rem[4][11]``, +0.196 ns of hold before the repair, 2.487 ns lost).
     - high
     - Hold is repaired in the ECO stage only, on the balanced clock and extracted wires, to 0.05 ns.
     - ``make stage-margins`` on r18, both blocks, both modes (``ctm8``: 1.586 ns against 2.3 ns).
   * - E4
     - A balance round routes the padded clock nets again, and the router can put a root net partly on met1, so a
       clock net ends over the slew target after the balance, where no data repair may touch it.
     - medium
     - The ECO stage checks the clock nets' slew again after a balance round, buffers those over the target and
       balances once more.
     - trial t-eco3 and r18's ECO stage of ``ctm8`` (3 root nets buffered after its first round); the electrical
       group of r18's sign-off.
   * - F1
     - A metal-only change cannot mend an antenna without breaking the base layers: a ``sdfrtp`` D input takes
       about 36 um of floating met3 and a ``nand2_1`` input about 62 um, while a spare lies 75 to 150 um from the
       register it serves, and every antenna fix of the flow adds or moves cells.
     - high
     - Each cluster holds two unconnected ``diode_2``. The metal-only ECO stage mends antennas only by layer jumps
       and the cluster diodes, and stops otherwise.
     - the rehearsal's sign-off run on ``ctm8`` with ``frozen``, ``antenna`` and ``equiv`` (run record r22).
   * - F2
     - Clock root nets forced onto met3 and met4 may overflow at ``ctm8``'s root cluster in channel CA, where 66
       root buffers stand in about 8 by 8 gcells at 77% mean use.
     - medium
     - ``ctm8``'s root buffers stand up to 100 um from the root along CA, towards their loads.
     - trial t-c1 (met3 and met4 use at the root, ``runs/r21_trials.rst``) and r22's global route with no overflow.
   * - F3
     - A 0.50 ns skew target at the route stage leaves routing 0.07 ns, since the tree stage may reach 0.43 ns on
       its estimate and routing has added 0.08 to 0.32 ns.
     - medium
     - The layer fix is judged by 10 um of met1 and met2 a pin and the 0.70 ns slew step. The routed skew at ss is
       recorded beside the estimate and held to 0.6 ns, and the ECO balance keeps 0.50 ns.
     - ``make clock-layers`` on the route stage's extraction of r22, each edge, both blocks.
   * - F4
     - Fixed spare tie cells lose their npc.2 padding, so a later legalization can put an ``o21ai_0`` or
       ``and3_1`` beside one, seen only at sign-off's DRC.
     - medium
     - Each spare tie cell stands between its cluster's two flip-flops, and the cluster uses ``o21ai_1``.
     - sign-off's DRC on both blocks of r22.
   * - F5
     - A table refitted on ``ctm8`` alone re-scores ``ctm``, whose met1 nets extract up to 1.56 times the
       estimate's C while ``ctm8``'s worst net extracts less than it.
     - medium
     - The error was traced to the global-route estimate, which wires each pin to its gcell's centre. Short nets
       are now estimated from their pins, and one table is fitted on both blocks' r18 samples and scored on r22.
     - ``make rc-check`` on both blocks of r22.
   * - G1
     - The global-route stage timed its other mode on guides that the clock lift had trimmed to the pins, so the
       estimate saw clock nets almost without load and shift mode read a launch clock 1.243 ns early.
     - high
     - The stage writes ``4_grt_timing.odb`` before the lift and times the other mode on it, with the SDC read
       again on the estimate in both sessions.
     - trial t-g0 on r23's tree databases: a func session on it matches the stage within 0.9 ps on ``ctm``
       (``runs/r23_trials.rst``); the release run's stage margins, not yet run.
   * - G2
     - OpenROAD's antenna repair sets the spare flip-flops beside its diodes back to PLACED, so every stage
       database from the global route to the ECO stage carried some unfixed.
     - medium
     - Every antenna repair runs through ``repair_antennas_keep_spares``, and ``save_stage`` stops on an unfixed
       spare cell.
     - the check stopping on r23's ``ctm`` global-route database; trial t-g0's global-route stage (one flip-flop
       fixed again in each block).
   * - G3
     - ``repair_design`` keeps weak repeaters on long nets, so ``ctm8``'s read address lost 6.397 ns from the
       floorplan to placement against its 5.6 ns margin.
     - medium
     - Buffers on nets over 250 um, and the weak buffers feeding them, get ``buf_8`` at placement.
     - trial t-s3 on r23's floorplans (3.767 ns on ``ctm8``, 3.428 ns on ``ctm``); the release run's stage
       margins, not yet run.
   * - G4
     - The placement estimate runs a net straight over an SRAM that the router must go round, and round the
       extrapolator's table both short ways are full (92.2% and 90.0% mean use), so ``ctm``'s ``net13794`` is
       routed the long way and the path loses 2.095 ns from the tree to the global route.
     - medium
     - Open after four attempts. Timing the placement and tree stages on a global route (trial t-g1) moved the
       loss to the pair from placement to the tree (37 endpoints over 1.8 ns on ``ctm``). A 180 um gap between
       the tables (t-g3, 2.700 ns) and a partition that moved logic to one side of each macro (t-g4, 2.517 ns;
       harmful on ``ctm8``) did not cure it. A buffer at the macro's end for every net across it
       (``flow/lib/macro_crossings.tcl``, on for ``ctm``) ends the table's misses (t-g7: 2.358 ns, 15
       endpoints over, on row B's SRAM inputs); on ``ctm8`` it overfilled the gap between the tables, so
       ``ctm8`` keeps the straight estimate.
     - ``make stage-margins`` on the release run; listed as ``ctm_stage_margins`` until it passes.
   * - G5
     - A spare grid whose points fall on macros or in soft-blocked channels leaves holes, so a placement that
       moves registers into a macro gap breaks the 150 um reach (``ctm`` with the r23 table: 166.4 um).
     - medium
     - After the grid, a cluster is added beside each register beyond 140 um, in soft-blocked channels too.
     - the placement stage's reach check on ``ctm`` with the r23 table (one cluster added, worst 137.0 um).
   * - G6
     - The spare clusters' tie nets are held against repair, and ``repair_antennas`` stops with ODB-0373 when it
       gives a held net a diode, which ends the global-route stage (``spare_104_hi`` in trial t-g3).
     - medium
     - ``repair_antennas_keep_spares`` frees the held spare nets around the repair and holds them again.
     - trial t-g3's global-route stage run again with the fix, which passed its antenna repair; the release run.
   * - G7
     - Each antenna round's incremental route can push a neighbour net over its ratio, and the route stage
       stopped after four rounds with one violation (``ctm8``, trial t-r1, ``fanout_net_945``).
     - medium
     - The split rounds go on to the sixth.
     - trial t-r2's route stage (``ctm``: 335, 19, 4, 1, 0 violations in its rounds); the release run.
