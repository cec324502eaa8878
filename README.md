# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

The same RTL is built as two hard blocks by one flow library:

| Block | Top and cell | Slots | SRAMs | Cells | Die |
|---|---|---|---|---|---|
| `ctm` | `ctm_top` | 6 | 8 | 35,432 | 2679.105 x 1786.070 um |
| `ctm8` | `ctm8_top` | 8 | 10 | 40,303 | 2942.280 x 1961.520 um |

![ctm8, run r28, final database, placement density](runs/r28_ctm8_final.png)

## Status

The present layouts are `ctm8` from run r28, a fresh clone of 0da6193, and `ctm` from run r30, a fresh build of
the flow as committed in 9cd7e0b, whose met4 grid has a pitch of 54.3 um (`runs/r28_antennas.rst`). At the
present commit every stage's stamp of both builds (made with `THREADS=7`) still matches its inputs, so `make` with
`THREADS=7` reruns no stage of either. They are release 1.6.

Each block passes the sign-off command: `SIGNOFF PASS` in the whole sign-off with `--record` (29 passed) and in
the release run (30 passed, lock 2 of 2, record 17 of 17). **Neither block is signed off**, because project
checks that `make signoff` runs after the sign-off command miss:

- the clock layer check (`make clock-layers`) on both blocks: `ctm8` has 24 clock nets with more than 10 um of
  met1 and met2 wire a pin, and `ctm` has 21 such nets and 0.978 ns of clock slew against 0.70 ns, both on the
  route stage's own extraction;
- the stage margins (`make stage-margins`) on `ctm`: 68 endpoint and mode pairs lose more than 1.8 ns from the
  tree stage to global route (worst 2.548 ns), and 4 lose more than 1.3 ns from global route to route
  (1.461 ns).

`signoff/pending` holds these three with figure, cause and attempts, and four stage targets of the clock tree that
the blocks miss before the ECO stage: the tree stage's estimate of insertion and skew (3.20 and 0.43 ns) on both
blocks, and the routed skew before the ECO stage's balance (0.6 ns) on both. Every other project check passes on
both blocks (below).

The layouts of earlier releases are superseded, and their views are not to be used. Release 1.5's GDS (`ctm` r27,
`ctm8` r25) breaks the kit's antenna rules (`runs/r28_antennas.rst`); releases 1.4 and before were laid out from
the RTL before the core's ready level was held low through the settle window (interface, section Resets).

## Targets and results

### ctm8, run r28

Figures from r28's final `ctm8` database on sign-off's extracted parasitics, unless a row names a stage. Clock
insertion and skew are per edge, in ns.

| Target | Required | Measured |
|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.300 ns (shift mode +4.484 ns) |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.044 ns |
| Throughput and latency | 8 cycles per frame; at most 32 cycles | 8.00 and 30 (bench `test=workload` on `ctm8_top`) |
| Size | 10 SRAMs, NSLOT 8; at most 80,000 cells | 40,303 cells, 10 SRAMs |
| Clock insertion delay | at most 3.5 ns | rising 3.340 (ss), 1.916 (tt), 1.279 (ff); falling 3.091, 1.801, 1.226 |
| Clock skew | at most 0.6 ns | rising 0.439 (ss), 0.265 (tt), 0.183 (ff); falling 0.383, 0.241, 0.168 |
| Clock slew | at most 150 ps at tt | 128.6 ps |
| Static IR drop | at most 3% per rail | VDD 1.52%, VSS 1.49% (SRAMs at 4 mW, estimate) |
| Power | reported | 132.8 mW on the workload at tt, 72.1 mW of it in the SRAMs (estimate) |
| Stage margins | no endpoint over its stage's margin | every pair held |
| RC fit | within 5%, 200 worst paths of the route stage | 3.98% worst, 2.42% at the 95th percentile, none beyond 5% |
| Routing | no opens, no markers | 0 router markers, 0 DRC, every net joined |
| Antennas | the kit's rules on the GDS | `check_antennas` 0 (diodes as diffusion only); `make antenna-gds` 0 pieces over on met1 to met5, worst met4 7,958 against 8,915 |
| Clock nets on met3 and met4 | no clock net over 10 um of met1 and met2 a pin, route stage | **24 nets over**; worst clock slew 0.629 ns within 0.70 ns |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off with `--record` (29 passed; frozen, rebuilt, levels, faults and record not applicable) and from the release run (30 passed, record 17 of 17) |

Project checks on r28's `ctm8` (`make signoff` runs them after the sign-off): the clock report is within 3.5 ns
and 0.6 ns at every corner, the SRAM read paths hold +4.310 ns at ss, all eight scan chains flush, the reset
simulation passes, every stage pair is within its margin, the RC check passes, the floorplan check passes, decap is
refilled (887.1 pF before the refill, 9,060.9 pF after), the spare check passes (120 clusters, every register
within 138.8 um of a complete cluster) with its self-test, and the antenna check on the GDS passes. The clock layer
check misses (24 nets).

### ctm, run r30

Figures from r30's final `ctm` database on sign-off's extracted parasitics, unless a row names a stage. Clock
insertion and skew are per edge, in ns.

| Target | Required | Measured |
|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.301 ns (shift mode +4.552 ns) |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.045 ns |
| Throughput and latency | 8 cycles per frame; at most 32 cycles | 8.00 and 30 (bench `test=workload`) |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,432 cells at NSLOT 6, 8 SRAMs |
| Clock insertion delay | at most 3.5 ns | rising 3.454 (ss), 1.931 (tt), 1.274 (ff); falling 3.140, 1.824, 1.243 |
| Clock skew | at most 0.6 ns | rising 0.529 (ss), 0.261 (tt), 0.169 (ff); falling 0.398, 0.241, 0.169 |
| Clock slew | at most 150 ps at tt | 134.7 ps |
| Static IR drop | at most 3% per rail | VDD 1.24% (22.3 mV), VSS 1.25% (22.5 mV), both at the root buffers (SRAMs at 4 mW, estimate) |
| Power | reported | 111.7 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate) |
| Stage margins | no endpoint over its stage's margin | **68 endpoint and mode pairs over** from the tree stage to global route (2.548 ns against 1.8 ns) and **4** from global route to route (1.461 ns against 1.3 ns); the other pairs held |
| RC fit | within 5%, 200 worst paths of the route stage | 3.91% worst, 2.64% at the 95th percentile, none beyond 5% |
| Routing | no opens, no markers | 0 router markers, 0 DRC, every net joined |
| Antennas | the kit's rules on the GDS | `check_antennas` 0 (diodes as diffusion only); `make antenna-gds` 0 pieces over on met1 to met5, worst met4 5,187 against 5,740 |
| Clock nets on met3 and met4 | no clock net over 10 um of met1 and met2 a pin, route stage | **21 nets over**; worst clock slew **0.978 ns** at `clock_middle_13/A` against 0.70 ns (the ECO stage's slew step buffers 7 root nets) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off with `--record` (29 passed; frozen, rebuilt, levels, faults and record not applicable) and from the release run (30 passed, record 17 of 17) |

Project checks on r30's `ctm`: the clock report is within 3.5 ns and 0.6 ns at every corner, the SRAM read paths
hold +4.347 ns at ss, all eight scan chains flush, the reset simulation passes, the RC check passes, the floorplan
check passes, decap is refilled (875.0 pF before the refill, 7,352.8 pF after), the spare check passes (106
clusters, every register within 135.6 um) with its self-test, and the antenna check on the GDS passes. The clock
layer check and the stage margins miss (rows above).

![ctm, run r30, final database, placement density](runs/r30_ctm_final.png)

The figures of the SRAM read paths and the SRAM share of power rest on the kit's typical-only SRAM views and are
estimates. The route-stage rows are on the route stage's own extraction, before the ECO stage.

## Antennas on the GDS

The kit's cell LEF gives `sky130_fd_sc_hd__diode_2`'s `DIODE` pin a gate area equal to its diffusion area, and
`check_antennas` and `repair_antennas` divide a wire's side area by every gate area on the piece, so with that LEF
each diode that the repair adds lowers the ratio it is judged by as well as raising the limit. The flow therefore
reads a run-time copy of the cell LEF without that gate area (`flow/tech/make_tech.tcl`), so its checks and
repairs, and sign-off's `check_antennas` on the final database, count a diode as diffusion only; the repair
inserts layer jumpers and enough diodes, and the route stage splits nets. `make antenna-gds` checks the rule on
the final GDS itself, with the metal and gates inside the cells and SRAMs, one metal at a time, counting a driver
or diode only once a metal at or below joins it (`scripts/antenna_gds.py`); `make antenna-self-test` (in
`make ci`) shows it and the flow's LEF failing a small layout that the kit's LEF passes. The flow guide, section
Antennas, describes both.

## Known weaknesses

- Hold at ff is +0.044 ns (`ctm8`) and +0.045 ns (`ctm`) against the 0.05 ns of margin that the ECO stage's
  hold repair aims at on its own extraction.
- `ctm`'s clock insertion at ss is 3.454 ns, 46 ps inside 3.5 ns; the ECO stage's balance, one round by the block's
  setting, leaves 3.450 ns and 0.527 ns of skew, over its own targets of 3.40 and 0.50 ns (`ctm_clock_route_skew`).
- `ctm`'s 4 endpoint and mode pairs over the margin from global route to route are not traced.
- `make antenna-gds` checks the side areas of met1 to met5 only, not li1 or the cut area ratios. The antenna
  repair puts up to 55 diodes on one net. The route stage's log says that its antenna rounds ended "after six
  rounds" also when the leftover comes from the split nets' reroute.
- `cand_ready` reaches flip-flops through two and three gates against the one-gate input rule.
- The router leaves an antenna split's input and a clock net open without a marker, which the stages' checks route
  again.
- The dynamic drop was not analysed.
- `make views` with another `THREADS` than the build's rebuilds every stage.
- Mutant survivors stand within the bars (specification, Verification).

## Releases

| Release | Layouts | Record | State |
|---|---|---|---|
| 1.6 | `ctm` r30, `ctm8` r28 | `runs/r28_antennas.rst` | present; passes the sign-off command, not signed off (Status) |
| 1.5 | `ctm` r27, `ctm8` r25 | `runs/r27_release.rst`, `runs/r25_release.rst` | superseded; its GDS breaks the kit's antenna rules |
| 1.4 | `ctm` r22, `ctm8` r22, metal-only rehearsal on `ctm8` | `runs/r22_release.rst` | superseded; RTL before the ready-level change |
| 1.3 | `ctm` r18, `ctm8` r18 | `runs/r18_release.rst` | superseded |
| 1.2 | `ctm` r17, `ctm8` r17 | `runs/r17_release.rst` | superseded |
| 1.1 | `ctm` r14, repeated by r15 | `runs/r14_closure.rst`, `runs/r15_repeat.rst` | superseded |
| 1.0 | `ctm` r11 | `runs/r11_closure.rst` | superseded |

The runs index (`runs/runs.rst`) lists every run that decided something, and each record gives its figures.

## Using the repository

You need the installed tools of the flow machine: the `signoff` command (the project's sign-off, required), Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Magic, Netgen and Python 3, and the sky130A kit
in `$PDK_ROOT`. `.ci/run` checks for them.

The test command, run by CI, is

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage, mutants) for both blocks,
the antenna self-test (`make antenna-self-test`), and for `ctm` the flow from synthesis through placement with the floorplan check and `signoff run --early` on the
placed database. It ends with a line `ci: N passed, N failed` and took 30.4 minutes at `THREADS=2` beside a layout run of both blocks (`.ci/run` on a fresh clone at 55428c9, with an empty HOME). It leaves to
`make signoff` everything past `ctm`'s placement: `ctm8`'s flow, both blocks' tree, routing and ECO stages, the
whole sign-off with its layout, timing and power groups, and the project checks.

Every target takes the block as `BLOCK=ctm` (the default) or `BLOCK=ctm8`; the build folder is `build/BLOCK`.

| Command | What it does |
|---|---|
| `make synth` | technology set-up from the kit, then synthesis into `build/BLOCK/synth.v` |
| `make place` | floorplan, scan swap, power grid, placement, scan stitching and fanout trees |
| `make cts` | clock tree and setup repair (hold is repaired in the ECO stage only) |
| `make grt route eco` | global route with repair, detailed route with antenna repair, a check of every net and extraction, the ECO stage (`make signoff` finishes from it; `FINISH_FROM = 5_route` skips it) |
| `make finish gds` | filler, the final database and netlist, and the GDS |
| `make views` | hand-off views into `build/BLOCK/views`: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode |
| `make signoff` | everything to GDS, then the whole sign-off with `--record` and the project's own checks; without `BLOCK`, both blocks side by side, logs in `build/BLOCK.log` |
| `make clock-report` | insertion delay, skew and SRAM clock arrivals per corner on sign-off's extracted parasitics |
| `make clock-report-tree` | the same on the tree stage's placement estimate |
| `make clock-edges` | every clock cell's rise and fall delay at ss on sign-off's parasitics, and each sink's fall/rise offset |
| `make sram-paths` | setup slack of the SRAM read-capture paths at ss on sign-off's parasitics, and how far the access may grow |
| `make congestion` | global route of the placed block, its congestion map and a summary by floorplan band |
| `make scan-shift-sim` | shifts patterns through all eight chains of the stitched netlist |
| `make reset-xsim` | four-state reset simulation of the RTL and the netlist in Icarus |
| `make stage-margins` | every endpoint's setup loss between stages, in both modes, against `flow/BLOCK/margins.json` |
| `make rc-check` | the fitted RC table scored on the run's own 200 worst setup paths |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-spares` | holds the spare clusters to their rule on the final database, or on `SPARES_ODB`; `make check-spares-self-test` shows it failing on two doctored copies |
| `make antenna-gds` | the antenna rule on the final GDS, one metal at a time, with the cells' and SRAMs' own metal and gates (`scripts/antenna_gds.py`); `make antenna-self-test` shows it, and `check_antennas` on the flow's cell LEF, failing `tests/antenna/bad.def` and passing `good.def` |
| `make clock-layers` | each clock net's met1 and met2 wire per pin and the clock slew on the route stage's own extraction, and the routed clock's skew there |
| `make decap-bands` | decap count and capacitance per floorplan band at the route stage's fill, after its antenna rounds and in the final database |
| `make spare-map RUN=rNN` | writes the spare map of the final database to `doc/spares_BLOCK.rst` (generated; the integration guide includes it) |
| `make eco-source eco-synth eco-bench metal-eco BLOCK=ctm8` | the metal-only ECO of `eco/ECO` (default `sync-lost`) on a copy of the final database, into `build/ctm8_eco`; `signoff run signoff/ctm8_eco.toml` signs it off. `eco/sync-lost` runs at e317efc on r22's final `ctm8` database, whose nets its gate mapping names; the present layout does not need it, and neither `make signoff` nor CI runs it |

Every stage writes its database, a report of the 200 worst setup paths and the slack of every endpoint in both
modes into `build/BLOCK/`, and reruns only when the content of its inputs or the thread count changes. Give every
`make` target on one build the `THREADS` that built it: `make views` with its default of 8 after
`make signoff THREADS=14` builds every stage again. `build/` may
be a link to a cache folder; nothing in it is committed.

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review of the plan
`doc/design_review.rst`, the flow guide for the next sky130 blocks `doc/flow.rst` and the chip team's guide
`doc/integration.rst`. The runs that decided something are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, tops `ctm_top` and `ctm8_top` |
| `design.json`, `designs/` | design descriptions of `ctm` and `ctm8` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, by clock and interface |
| `flow/lib/`, `flow/tech/`, `flow/scripts/` | the reusable flow: stage library and checks, banded floorplan, clock tree, technology set-up and fitted RC table, stage scripts |
| `flow/ctm/`, `flow/ctm8/`, `flow/scan/`, `flow/synth/` | each block's setup, floorplan pins, clock settings, ECO settings and stage margins; scan insertion; synthesis |
| `scripts/` | the project's own checks and correlation scripts |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `eco/` | metal-only changes on the spare cells, each a patch with its gate mapping and README |
| `doc/`, `runs/` | specification, guides and run records |
