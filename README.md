# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

![Closure run r14, final database, placement density (r15 is the same layout)](runs/r14_final.png)

**Release 1.1** is the result of the closure run r14, repeated exactly by r15. r15 was one uninterrupted
`make signoff THREADS=14` in a fresh clone of 7635606 with `build/` a link to an empty cache folder, on a newly
installed flow machine (`runs/r15_repeat.rst`): every stage, every sign-off figure and every project check's
figure equal r14's. Its whole sign-off with `--record` ended
`SIGNOFF PASS ctm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` on its first run, writing
`runs/signoff.csv` unchanged, and the release run on its result, `signoff run signoff/ctm.toml --release`, ended
`SIGNOFF PASS ctm: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The project's own checks passed,
except the RC table's score (8.19% worst against 5%), which stays open in `signoff/pending` after three tables.

r14 (`runs/r14_closure.rst`) is the run that decided release 1.1: its stages to the route stage ran at commit
95545c2, its ECO stage and what follows with the flow of b895738, after two restarts of `make signoff` in the same
clone that each reran only the ECO stage onward, and its release run at 8a439f9. Its release run ended
`SIGNOFF PASS ctm: 30 passed`, and its whole sign-off, run again once the pending list had been brought to the
result, `SIGNOFF PASS ctm: 29 passed`.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.397 ns on sign-off's extraction | r14, r15 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.086 ns | r14, r15 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload`, r14 and r15 sign-offs |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload`, r14 and r15 sign-offs |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,547 cells at NSLOT 6, 8 SRAMs | r14, r15 |
| Clock insertion delay | at most 3.5 ns | 3.415 ns at ss, 1.936 ns at tt, 1.287 ns at ff, routed, on sign-off's SPEF | r14, r15 |
| Clock skew | at most 0.6 ns | 0.432 ns at ss, 0.245 ns at tt, 0.156 ns at ff | r14, r15 |
| Clock slew | at most 150 ps at tt | 115.1 ps worst register clock pin | r14, r15 |
| Slew and capacitance | 0.75 ns; Liberty capacitance | 0 pins over at any corner (worst 0.674 ns at ss); no capacitance miss | r14, r15 |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.14% | r14, r15 |
| Routing | signals met1 to met4, grid met4 and met5; no opens | 0 router markers, 0 DRC, 0 antenna, no open net | r14, r15 |
| Static IR drop | at most 3% per rail | VDD 2.11%, VSS 1.15% (SRAMs at 4 mW, estimate) | r14, r15 |
| Power | reported | 107.4 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate) | r14, r15 |
| RC fit | estimate within 5% of extraction, 200 worst paths | 8.19% worst, 3.68% at the 95th percentile, 1 of 200 paths beyond 5% (missed after three tables) | r14, r15 |
| Stage margins | no endpoint loses more than its stage's margin | worst 4.878, 1.626, 1.718 and 0.871 ns against 5.0, 1.8, 1.8 and 1.3 ns, both modes | r14, r15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off (29 passed) and the release run (30 passed) | r14, r15 |

The figures of the SRAM read paths rest on the kit's typical-only SRAM views and are estimates. The clock skew at tt
is the larger of the rising and falling edges' (0.239 and 0.245 ns).

## Release 1.1

The changes of release 1.1, each with the trial that judged it on r11's databases (`runs/r13_trials.rst`) and its
figure in r14:

| Change | Where | Trial figure | r14 |
|---|---|---|---|
| Root span counted from the root, 1,200 um; one clkbuf_16 beside the `ring_clk` pin | `flow/ctm/clock.tcl` | worst root net 0.492 ns on the estimate (r11 0.545), ring port net 0.081 ns (0.809) | no clock net over the slew limit |
| Clock gates' clock pins get the estimate less 1.45 ns before the tree | `constraints/ctm_*.sdc` | gate enables lose at most 0.912 ns from placement to the tree (r11 2.313) | tree stage loses at most 1.626 ns |
| SRAM outputs buffered again after legalization, reach checked | `flow/scripts/place.tcl` | 244 pins, worst 38.0 um (r11 40.9) | worst 36.8 um |
| Stage margins set from their causes, 5.0, 1.8, 1.8 and 1.3 ns; the tree repairs to the full 3.1 ns | `flow/margins.json` | tree stage 333 s, +2.870 ns (t-rep1) | check passes, +2.873 ns after the tree |
| Global route from scratch with the SRAMs' pin-row slivers cleared, guides checked | `flow/scripts/route.tcl` | 0 of 244 nets over the guide limit (5 before) | 0 of 244 |
| RC table with the extraction rules' wire R | `flow/tech/rc_fitted.tcl` | 7.23% worst on r11's own paths (indication only) | 8.19% worst, 1 path beyond 5% |
| Clock balance on the ECO stage's extraction | `flow/lib/clock_eco.tcl` | 3.352 ns, 0.471 ns at ss (r11 3.480, 0.650) | 3.416 ns, 0.432 ns (3.455, 0.610 before) |
| Local slew repair on extraction, decap cleared for new cells | `flow/lib/slew_eco.tcl`, `flow/scripts/eco.tcl` | 0 pins over the limit (r11 55), sign-off electrical clean | 10 buffers, furthest 10.4 um; 0 pins over |
| Antenna rounds clear the decap at violating pins and split a net once | `flow/lib/wiring.tcl` | r13's router stop (DRT-0206) | antennas 238, 9, 2, 0; no router stop |

The closure runs (`runs/r14_closure.rst`):

- r13 (fresh clone at fbf10fe) built every stage to the global route and stopped in the route stage, when its
  fourth antenna round split a net a second time and the router stopped on DRT-0206.
- r14 (fresh clone at 95545c2) repeated r13 exactly to the global route and routed with no router marker, no
  antenna violation and every net joined. Its ECO stage balanced the clock in one round, added 10 slew buffers in
  place of decap, and read setup +1.404 ns at ss, hold +0.086 ns at ff and no slew pin over the limit on its own
  extraction. Its first ECO run stopped in a second clock round that had nothing to gain (empty legalization), so
  the CTM runs one round (b895738).
- r14's whole sign-off (`--record`) passed every group but `electrical`, whose only failing item was the pending
  row of the slew miss that no longer named one. The project checks passed except `rc-check`.
- r15 (fresh clone at 7635606, one uninterrupted `make signoff THREADS=14` on a newly installed machine) repeated
  r14's every figure, ran b992896's ECO stage as a whole, and passed the whole sign-off on its first run and the
  release run (`runs/r15_repeat.rst`). The flow to the GDS took 54 minutes there.

## Status of release 1.1

Closed by r14's and r15's sign-offs and project checks:

- Every sign-off group: setup and hold in both modes at every corner, electrical (release 1.0's 55 slew pins at ss
  are gone), clocks, routing, LVS, parasitics, antenna, DRC, IR drop, power, equivalence, the RTL comparison,
  bench, coverage and mutants.
- Clock insertion and skew at every corner on sign-off's parasitics (release 1.0 read 0.655 ns of skew at ss).
- The stage margins, set from their causes, at every endpoint of both modes.
- The scan shift through all eight chains, the four-state reset simulation and the floorplan check.

Open, in `signoff/pending` with its figure, cause and attempts:

- The RC table reads r14's 200 worst paths within 8.19%, with 1 path beyond 5% (to
  `u_track_input.track_close_after`, 46% of it on met1, whose nets read 1.13 to 1.56 times the estimate's wire C
  once extracted). Three tables have missed it on paths they were not fitted on: r05's fit (8.52% on r11),
  release 1.1's table (8.19% on r14) and a per-layer C fitted to r11's nets (trial t-rc5, 12.99% on r14).

Weaknesses seen and not yet fixed:

- `cand_ready` reaches the `cand_valid` flip-flop through two gates and the 96 `cand_data` flip-flops through three
  after synthesis, against the one-gate input rule. The interface document lists the exceptions. It is also the
  start of r14's worst setup path (+1.397 ns).
- The core ignores ring requests for 14 cycles after its reset. The stale-request rule therefore holds only for a
  ring clock period between 50 ns and 150 ns, both excluded, and the `settle` test runs at 51 ns and 149 ns.
- The router leaves the input of a buffer that the antenna split adds unjoined, and the ECO stage's routes leave
  clock trunk nets open at their drivers, each without a marker (both trunk nets in r10 and r11, and in trials
  t-slew1 and t-eco1; in r14, `clock_trunk_1_net` with 16 pins off its wiring after the clock balance's route, and
  none after the repair's route). The stages' own checks find and route them again; the cause in the router was not
  found.
- The ECO stage's undo of a round that does not improve the tree has not run on the CTM. r14's first ECO run
  stopped on a second clock round that added no cell, so the CTM runs one round; b992896 fixes the stop, and
  `tests/flow/clock_eco_legalize_none.tcl` stops on the old code and passes on the new on r14's route database
  (trial t-leg1). r15 ran b992896's ECO stage as a whole, but with one round, so the fixed path was not taken.
- The clock balance missed its own insertion target of 3.40 ns on the stage's extraction by 0.016 ns in r14 and
  r15 (3.416 ns at ss; sign-off reads 3.415 ns against the 3.5 ns limit). The latest branch (trunk, root, clock
  gate, gated driver, gated leaf) carries no padding, so the balance, which removes padding and pads early
  branches, cannot bring it in; a faster gated branch would need a change to the tree stage.
- The antenna rounds cleared 2,730 decap cells beside violating pins in r14's route stage; the static IR analysis
  does not count decap, and the dynamic drop was not analysed. VDD's static drop rose from 1.698% (r11) to 2.11%
  at the root buffers in the core's middle.
- Three mutants survive the bench; the specification's section on verification gives the reasoning why none can
  show at the ports. It is reasoning, not a proof.
- `flow/scripts/pdn.tcl`, `flow/scan/scan_stitch.tcl` and `flow/scripts/place.tcl` still name CTM details (SRAM
  masters, the two clocks, `scan_en` and `test_mode`), which a next block must change there.

Release 1.0 was the closure run r11 (`runs/r11_closure.rst`): routed clean, setup +0.876 ns and hold +0.131 ns,
sign-off `SIGNOFF OPEN` on 55 slew pins at ss, release run `SIGNOFF FAIL`, and the project checks failed on the
clock skew at ss (0.655 ns), one stage-margin endpoint and the RC table's score (8.52%).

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
modes into `build/ctm/`, and reruns only when the content of its inputs or the thread count changes. Give every
`make` target on one build the `THREADS` that built it: `make views` with its default of 8 after
`make signoff THREADS=14` builds every stage again. `build/` may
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
