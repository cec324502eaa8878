# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

![Closure run r11, routed, placement density](runs/r11_final.png)

**The block is not signed off.** Release 1.0 is the closure run r11 (`make signoff THREADS=8` from a fresh clone
with an empty `build/`, see `runs/r11_closure.rst`). It routed the block with no open net, no router marker, no
antenna violation and no DRC violation, and its whole sign-off ended
`SIGNOFF OPEN ctm (not signed off): 28 passed; open: electrical`, with 55 pins over the 0.75 ns slew limit at ss.
The release run on the same result ended `SIGNOFF FAIL` on electrical, and the project's own checks failed on the
clock skew at ss, one endpoint over its stage margin and the RC table's score. The stages of r11 ran at commit
e1b14cb and its sign-off at 056a489. The table below gives r11's figures unless another run is named.

Release 1.1 is not finished. Its changes are in the repository, each judged first on r11's databases
(`runs/r13_trials.rst`). On r11's routing the ECO stage's new clock balance took the skew at ss from 0.650 to
0.471 ns and the insertion from 3.480 to 3.352 ns on the stage's own extraction, and its local slew repair took
the pins over the limit from 55 to none, which sign-off's `electrical` group confirmed on that result (trials
t-bal1, t-slew1, t-eco1). The first closure run, r13, stopped in the route stage on a router error (DRT-0206)
after its fourth antenna round split a net a second time. The second, r14, runs from a fresh clone at the commit
that fixed that, and its sign-off and release run have not been made. See "Release 1.1" below.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +0.876 ns on sign-off's extraction | r11 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.131 ns | r11 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload`, r11 sign-off |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload`, r11 sign-off |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,547 cells at NSLOT 6, 8 SRAMs | r11 |
| Clock insertion delay | at most 3.5 ns | 3.499 ns at ss, 2.001 ns at tt, 1.328 ns at ff, routed, on sign-off's SPEF | r11 |
| Clock skew | at most 0.6 ns | 0.655 ns at ss (missed), 0.365 ns at tt, 0.233 ns at ff | r11 |
| Clock slew | at most 150 ps at tt | 117.8 ps worst register clock pin | r11 |
| Slew and capacitance | 0.75 ns; Liberty capacitance | 55 pins over at ss (worst 0.969 ns), none at tt or ff; no capacitance miss (missed) | r11 |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.14% | r11 |
| Routing | signals met1 to met4, grid met4 and met5; no opens | 0 router markers, 0 DRC, 0 antenna, no open net | r11 |
| Static IR drop | at most 3% per rail | VDD 1.698%, VSS 1.131% (SRAMs at 4 mW, estimate) | r11 |
| Power | reported | 106.7 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate) | r11 |
| RC fit | estimate within 5% of extraction, 200 worst paths | 8.52% worst, 4.25% at the 95th percentile, 2 of 200 paths beyond 5% on r11's own paths (missed; 3.32% on r05's paths it was fitted from) | r11 |
| Stage margins | no endpoint loses more than its stage's margin | one endpoint over, tree to global route: 2.805 ns against 2.7 ns; the other three pairs held (missed) | r11 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed; open: electrical); release run SIGNOFF FAIL | r11 |

The figures of the SRAM read paths rest on the kit's typical-only SRAM views and are estimates.

## Release 1.1

The changes of release 1.1, each with the trial that judged it on r11's databases (`runs/r13_trials.rst`):

| Change | Where | Trial figure |
|---|---|---|
| Root span counted from the root, 1,200 um; one clkbuf_16 beside the `ring_clk` pin | `flow/ctm/clock.tcl` | worst root net 0.492 ns on the estimate (r11 0.545), ring port net 0.081 ns (0.809) |
| Clock gates' clock pins get the estimate less 1.45 ns before the tree | `constraints/ctm_*.sdc` | gate enables lose at most 0.912 ns from placement to the tree (r11 2.313) |
| SRAM outputs buffered again after legalization, reach checked | `flow/scripts/place.tcl` | 244 pins, worst 38.0 um (r11 40.9) |
| Stage margins set from their causes, 5.0, 1.8, 1.8 and 1.3 ns; the tree repairs to the full 3.1 ns | `flow/margins.json` | tree stage 333 s, +2.870 ns (t-rep1) |
| Global route from scratch with the SRAMs' pin-row slivers cleared, guides checked | `flow/scripts/route.tcl` | 0 of 244 nets over the guide limit (5 before) |
| RC table with the extraction rules' wire R | `flow/tech/rc_fitted.tcl` | 7.23% worst on r11's own paths (indication only) |
| Clock balance on the ECO stage's extraction | `flow/lib/clock_eco.tcl` | 3.352 ns, 0.471 ns at ss (r11 3.480, 0.650) |
| Local slew repair on extraction, decap cleared for new cells | `flow/lib/slew_eco.tcl`, `flow/scripts/eco.tcl` | 0 pins over the limit (r11 55), sign-off electrical clean |
| Antenna rounds clear the decap at violating pins and split a net once | `flow/lib/wiring.tcl` | r13's router stop (DRT-0206) |

The closure runs so far (`runs/r14_closure.rst`):

- r13 (`make signoff THREADS=10`, fresh clone at fbf10fe) built every stage to the global route: setup +2.873 ns at
  ss after the tree, +1.354 ns after the global route, no overflow and no detoured read-data net. The route stage
  split one net a second time in its fourth antenna round, and the router stopped on DRT-0206.
- r14 (`make signoff THREADS=14`, fresh clone at 95545c2) repeated r13 exactly to the global route, then routed
  with no router marker, no antenna violation and every net joined: setup +1.416 ns at ss and hold +0.086 ns at
  ff on the route stage's extraction. The stage-margin check passed at every endpoint of both modes (worst 4.878,
  1.626, 1.718 and 0.871 ns against 5.0, 1.8, 1.8 and 1.3 ns), and the floorplan check, the reset simulation and
  the scan shift passed. The RC table read worst 8.19% on r14's own paths (1 of 200 beyond 5%).
- r14's ECO stage balanced the clock in one round from 0.610 to 0.432 ns of skew and from 3.455 to 3.416 ns of
  insertion at ss on its extraction. Its second round had nothing to change and stopped the stage, so the CTM now
  runs one round (b895738), and `make signoff` was started again in the same clone from the ECO stage. Its
  sign-off and release run are still to come.

## Status of release 1.0

Closed by r11's sign-off (each group passed):

- Setup and hold in both modes at every corner. The engines keep their own copy of `CHI2_CUT`, which removed
  r05's worst setup paths (an RTL change after freeze, with its reason in its commit and in the specification).
- Routing, LVS and parasitics: r10's three nets left open by the antenna split are gone. The route stage checks
  every signal net's wiring and routes the split nets again when open; it did so for one net in r11.
- Clocks: clock slew at tt (117.8 ps worst against 150 ps; r10 had 21 pins over) with gated leaves of at most
  250 um, and the port skew.
- Antenna, the `rtl` check's register pairing, DRC, IR drop, power, equivalence, bench, coverage and mutants.
- The ECO stage runs in `make signoff` again: its check found the clock trunk net that its route left open, and
  routed it again in the same session.
- Clock insertion at ss: 3.499 ns against 3.5 ns, on sign-off's parasitics.

Open, each in `signoff/pending` with its figure, cause and attempts, until a closure run of release 1.1 is signed
off:

- Slew on 55 pins at ss, on seven nets: the `ring_clk` port net, one root net, and five long signal nets with
  antenna diodes, which the ECO stage's repair read within the limit on its own estimate. The 1.1 fixes (tree
  stage, and local repair on the ECO stage's extraction) cleared every pin on r11's routing (trial t-slew1).
- Clock skew at ss, 0.655 ns against 0.6 ns. The ECO stage's balance on its extraction reads 0.471 ns on r11's
  routing (trial t-bal1).
- One endpoint lost 2.805 ns from the tree to the global route against a 2.7 ns margin, on a global-route detour
  that release 1.1 removes.
- The RC table reads r11's paths within 8.52% (2 of 200 beyond 5%). The 1.1 table is scored on the next closure
  run.

Weaknesses seen and not yet fixed:

- `cand_ready` reaches the `cand_valid` flip-flop through two gates and the 96 `cand_data` flip-flops through three
  after synthesis, against the one-gate input rule. The interface document lists the exceptions.
- The core ignores ring requests for 14 cycles after its reset. The stale-request rule therefore holds only for a
  ring clock period between 50 ns and 150 ns, both excluded, and the `settle` test runs at 51 ns and 149 ns.
- The router leaves the input of a buffer that the antenna split adds unjoined, and every ECO route leaves the
  clock trunk nets open at their drivers, each without a marker (r10, r11, trials t-slew1 and t-eco1). The stages'
  own checks find and route them again; the cause in the router was not found.
- The clock tree's branch delays move by up to 0.4 ns from one global route to the next (r09), so the tree stage's
  balance on the estimate does not hold; release 1.1 balances again on the ECO stage's extraction.
- The RC table's C and via R are still r05's fit. A refit with the rules' R (trial t-rc4) read better on r11's own
  paths but worse at the 95th percentile on held-out halves, and was not taken.
- The ECO stage's clock balance stops the stage when a round has nothing to change (r14's second round), so the
  CTM runs one round. The undo of a round that does not improve the tree has not run.
- `flow/scripts/pdn.tcl`, `flow/scan/scan_stitch.tcl` and `flow/scripts/place.tcl` still name CTM details (SRAM
  masters, the two clocks, `scan_en` and `test_mode`), which a next block must change there.

## Using the repository

You need the installed tools of the flow machine: the `signoff` command (the project's sign-off, required), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen and Python 3, and the sky130A kit
in `$PDK_ROOT`. `.ci/run` checks for them.

The test command, run by CI, is

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the flow from
synthesis through placement with the floorplan check, and `signoff run --early` on the placed database. It ends
with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | technology set-up from the kit, then synthesis into `build/ctm/synth.v` |
| `make place` | floorplan, scan swap, power grid, placement, scan stitching and fanout trees |
| `make cts` | clock tree and post-tree repair |
| `make grt route eco` | global route with repair, detailed route with antenna repair, a check of every net and extraction, the ECO stage (`make signoff` finishes from it; `FINISH_FROM = 5_route` skips it) |
| `make finish gds` | filler, the final database and netlist, and the GDS |
| `make views` | hand-off views into `build/ctm/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode |
| `make signoff` | everything to GDS, then the whole sign-off with `--record` and the project's own checks |
| `make clock-report` | insertion delay, skew and SRAM clock arrivals per corner on sign-off's extracted parasitics |
| `make clock-report-tree` | the same on the tree stage's placement estimate |
| `make scan-shift-sim` | shifts patterns through all eight chains of the stitched netlist |
| `make reset-xsim` | four-state reset simulation of the RTL and the netlist in Icarus |
| `make stage-margins` | every endpoint's setup loss between stages, in both modes, against `flow/margins.json` |
| `make rc-check` | the fitted RC table scored on the run's own 200 worst setup paths |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Every stage writes its database, a report of the 200 worst setup paths and the slack of every endpoint in both
modes into `build/ctm/`, and reruns only when the content of its inputs or the thread count changes. `build/` may
be a link to a cache folder; nothing in it is committed.

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review of the plan
`doc/design_review.rst`, the flow guide for the next sky130 blocks `doc/flow.rst` and the chip team's guide
`doc/integration.rst`. The runs that decided something are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ctm_top` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, by clock and interface |
| `flow/lib/`, `flow/tech/`, `flow/scripts/`, `flow/margins.json` | the reusable flow: stage library and checks, technology set-up and fitted RC table, stage scripts, stage margins |
| `flow/ctm/`, `flow/scan/`, `flow/synth/` | the CTM's own setup, floorplan, clock tree and ECO, scan insertion, synthesis |
| `scripts/` | the project's own checks and correlation scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/`, `runs/` | specification, guides and run records |
