# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

The same RTL is built as two hard blocks by one flow library:

| Block | Top and cell | Slots | SRAMs | Cells | Die |
|---|---|---|---|---|---|
| `ctm` | `ctm_top` | 6 | 8 | 35,440 | 2679.105 x 1786.070 um |
| `ctm8` | `ctm8_top` | 8 | 10 | 40,303 | 2942.280 x 1961.520 um |

![ctm8, run r28, final database, placement density](runs/r28_ctm8_final.png)

## Antennas on the GDS

Release 1.5's GDS of both blocks breaks the kit's antenna rules, though `check_antennas` and sign-off's antenna
check passed them: `make antenna-gds` on `ctm` rebuilt from a clean checkout of 4615efc finds 20 pieces on 19 nets
over their limits (up to 6,857 against 5,785 on met4 and 4,976 against 2,774 on met3, ten of them more than 10%
over), and `ctm8`'s GDS breaks them on 17 nets (up to 9,578 against 5,785 on met4; not rebuilt here). The kit's cell LEF gives
`sky130_fd_sc_hd__diode_2`'s `DIODE` pin a gate area equal to its diffusion area, and `check_antennas` and
`repair_antennas` divide a wire's side area by every gate area on the piece, so each diode that the repair added
lowered the ratio as well as raising the limit. Release 1.5's layouts are therefore not to be handed off.

The flow now reads a run-time copy of the cell LEF without that gate area (`flow/tech/make_tech.tcl`), so its
checks and repairs, and sign-off's `check_antennas` on the final database, count a diode as diffusion only; the
repair then inserts layer jumpers and enough diodes, and the route stage splits nets. `make antenna-gds` checks the
rule on the final GDS itself, with the metal and gates inside the cells and SRAMs, one metal at a time, counting a
driver or diode only once a metal at or below joins it (`scripts/antenna_gds.py`); `make antenna-self-test` (in
`make ci`) shows it and the flow's LEF failing a small layout that the kit's LEF passes. The flow guide, section
Antennas, and `runs/r28_antennas.rst` give the figures.

- `ctm8` (r28, fresh clone of 0da6193): `SIGNOFF PASS ctm8: 29 passed` in the whole sign-off with `--record`,
  `SIGNOFF PASS ctm8: 30 passed` in the release run (`signoff run signoff/ctm8.toml --release` from a clone of
  27f17df whose `build/` links to r28's folder; lock 2 of 2, record 17 of 17), and the GDS check finds no piece
  over its limit on met1 to met5.
- `ctm` (r28, the same clone): the GDS check found no piece over its limit, but sign-off failed on the static drop
  on VDD, 3.0569% against at most 3% (r27: 2.9978%), in the channel between the extrapolation table and the gain
  RAM where the clock root buffers stand: the grid's one met4 VDD strap there was 0.8 um wide, too narrow for a via
  to met5, and was fed only at its ends. With the met4 pitch at 54.3 um instead of 54.4 (r30), that strap is 1.6 um
  and joins the eight met5 straps above it: `SIGNOFF PASS ctm: 29 passed` in the whole sign-off with `--record`,
  VDD 1.24%, and the GDS check finds no piece over its limit. `ctm` has had no release run on r30 yet.

## Release 1.5

After a core reset the core's ready level now stays low until its settle window ends, at e31, 28 cycles after the
core leaves reset (ce29a0c). The ring node therefore sees even the shortest core reset at every allowed ring clock
period, and a request that it loaded before it saw the reset is never executed after it (interface, section
Resets). Before this change a short core reset could let a ring access run after the reset, on the reset state,
and be answered OK, at ring clock periods above 100 ns. The first access after a core reset is now executed once
its last byte arrives in the fourth ring cycle after e31, where it was e3 before.

The RTL change needs a new layout of both blocks, so release 1.4's layouts (r22) do not match the RTL and are not
handed off with it. Both blocks are now signed off on the present RTL:

- `ctm8` from the closure run r25 (`runs/r25_release.rst`), a fresh clone of ce29a0c, second start from the ECO
  stage: `SIGNOFF PASS ctm8: 28 passed` in the whole sign-off, and the release run passed (figures below).
- `ctm` from run r27 (`runs/r27_release.rst`): r25's floorplan and placement, the clock tree of 3c32a96 (`ctm8`'s
  tree without the large level, three last trunk inverters; run r26, `runs/r26_trials.rst`), and an ECO stage that
  holds the clock trunk out of its detailed routes and antenna repairs (56e146a, ca12a61). `SIGNOFF PASS ctm: 29
  passed` in the whole sign-off with `--record`, and the project's clock report is within its limits at every
  corner (3.426 ns rising insertion at ss). Every stage's stamp matched the committed inputs by content, so make
  ran only the ECO stage and the stages after it on the earlier runs' databases.

r25's `ctm` had reached its GDS but failed sign-off on 150.98 ps of clock slew at tt and the clock report on
3.653 ns of insertion at ss. r26's tree took both away at the route stage, but its ECO stage's clock slew step
rerouted the trunk (3.736 ns); held out of the router, the trunk keeps its wiring and the step leaves 3.424 ns.

Release 1.5 is `ctm` from r27 and `ctm8` from r25. `ctm`'s release run, `signoff run signoff/ctm.toml --release
-j 4` from a second clone of 5de1b96 whose `build/` links to r27's folder, ended `SIGNOFF PASS ctm: 30 passed`
(lock 2 of 2, record 17 of 17). `ctm8`'s release run passed on r25's results (30 passed); a second one on the same
results from a clone of 5de1b96 had not finished at hand-in.

What changed since release 1.4, besides the RTL:

- The testbench's `settle` runs, at ring clock periods of 51, 103 and 149 ns, sweep a `TABLE_DATA` write against
  core resets of 3 to 12 cycles around its last byte, read back `TABLE_ADDR`, extrapolation entry 0 and the gain
  entry addressed, and time the node's own RESET replies. On the RTL before the change they fail in 2, 33 and 136
  of 308 trials.
- The global-route stage times its other mode on its guides before the clock lift (f8bb9ee). Release 1.4's shift
  figures there were estimated on trimmed guides, a launch clock 1.243 ns early.
- Every antenna repair fixes the spare flip-flops again and a stage stops on an unfixed spare cell (f8bb9ee), the
  spare tie nets are freed for the repair (57be6b7), and the route stage's antenna rounds go on to the sixth.
- Placement gives `buf_8` to buffers on nets over 250 um and to the weak buffers feeding them (ea1b610).
- On `ctm`, each net across a macro gets a buffer in a gap at the macro's end (1b3d2bd, setting `crossing_room`).
- The RC table is fitted again on both blocks' r23 paths (6c0946b).
- A spare cluster is added beside any register that the grid leaves beyond 140 um (d884588).
- `run_tables` carries a precision sweep that catches two of `ctm8`'s mutant survivors.
- The ECO stage runs its clock slew step and each clock balance in a session of its own (1895781).
- `ctm`'s clock tree is `ctm8`'s, without the large level, with three last trunk inverters (3c32a96).
- `ctm`'s ECO stage holds the clock trunk out of its detailed routes and antenna repairs (56e146a, ca12a61).

## Targets and results

### ctm8, r28 (the present RTL and flow, signed off)

Figures from r28's final `ctm8` database, built from a fresh clone of 0da6193, on sign-off's extracted parasitics,
unless a row names a stage. Clock insertion and skew are per edge, in ns.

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
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off with `--record` (29 passed; frozen, rebuilt, levels, faults and record not applicable) and from the release run (30 passed, record 17 of 17) |

Project checks on r28's `ctm8` (`make signoff` runs them after the sign-off): the clock report is within 3.5 ns
and 0.6 ns at every corner, the SRAM read paths hold +4.310 ns at ss, all eight scan chains flush, the reset
simulation passes, every stage pair is within its margin, the RC check passes, the floorplan check passes, decap is
refilled (887.1 pF before the refill, 9,060.9 pF after), the spare check passes (120 clusters, every register
within 138.8 um of a complete cluster) with its self-test, and the antenna check on the GDS passes. The clock layer
check misses (24 nets).

### ctm, r30 (the present RTL and flow, signed off)

Figures from r30's final `ctm` database (a fresh build with the met4 grid pitch of 54.3 um) on sign-off's extracted
parasitics, unless a row names a stage. Clock insertion and skew are per edge, in ns.

| Target | Required | Measured |
|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.301 ns (shift mode +4.552 ns) |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.045 ns |
| Throughput and latency | 8 cycles per frame; at most 32 cycles | 8.00 and 30 (bench `test=workload`) |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,440 cells at NSLOT 6, 8 SRAMs |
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
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off with `--record` (29 passed; frozen, rebuilt, levels, faults and record not applicable); no release run yet |

Project checks on r30's `ctm`: the clock report is within 3.5 ns and 0.6 ns at every corner, the SRAM read paths
hold +4.347 ns at ss, all eight scan chains flush, the reset simulation passes, the RC check passes, the floorplan
check passes, decap is refilled (875.0 pF before the refill, 7,352.8 pF after), the spare check passes (106
clusters, every register within 135.6 um) with its self-test, and the antenna check on the GDS passes. The clock
layer check and the stage margins miss (rows above; `signoff/pending` holds them with figure, cause and attempts,
`ctm_clock_layers` and `ctm_stage_margins`).

![ctm, run r30, final database, placement density](runs/r30_ctm_final.png)

The tables below are release 1.4's (r22), made from the RTL before the ready-level change. Figures are from
r22's final databases on sign-off's extracted parasitics unless a row says otherwise. Clock insertion and skew are
per edge, in ns.

### ctm (release 1.4, r22)

| Target | Required | Measured |
|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.349 ns |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.045 ns |
| Throughput | 8 cycles per frame, no dead time | 8.00 (bench `test=workload`) |
| Latency, first track to last candidate | at most 32 cycles | 30 (bench `test=workload`) |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,547 cells at NSLOT 6, 8 SRAMs |
| Clock insertion delay | at most 3.5 ns | rising 3.452 (ss), 1.970 (tt), 1.313 (ff); falling 3.236, 1.884, 1.288 |
| Clock skew | at most 0.6 ns | rising 0.452 (ss), 0.263 (tt), 0.168 (ff); falling 0.358, 0.217, 0.141 |
| Clock slew | at most 150 ps at tt | 141.5 ps worst register clock pin (`spare_102_sdfrtp_1`) |
| Slew and capacitance | 0.75 ns; Liberty capacitance | 0 pins over at any corner (worst 0.558 ns at ss); no capacitance miss |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.14% at floorplan |
| Routing | signals met1 to met4, grid met4 and met5; no opens | 0 router markers, 0 DRC, 0 antenna, no open net |
| Static IR drop | at most 3% per rail | VDD 2.34%, VSS 1.19% (SRAMs at 4 mW, estimate) |
| Power | reported | 110.7 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate) |
| Clock nets on met3 and met4 | no clock net over 10 um of met1 and met2 a pin, route stage | **24 nets over** (worst `clock_root_10_net`, 26.5 um a pin) |
| Clock slew before the ECO stage | no clock net over 0.70 ns, route stage | **0.757 ns** at `clock_delay_19/A` |
| Routed skew at ss, route stage | within 0.6 ns, beside the tree's estimate | **0.639** rising, **0.619** falling (estimate 0.385, 0.392) |
| Tree stage, estimate at ss | 3.20 ns and 0.43 ns | **3.285**/0.385 rising, 3.120/0.392 falling |
| ECO clock slew step | adds nothing | **2 buffers** |
| ECO balance, own extraction | 3.40 ns and 0.50 ns | **3.472**/0.453 rising, 3.251/0.356 falling |
| Spare clusters | every register within 150 um of a complete cluster, 2 to 3% of the cell area | 105 clusters, 1,680 cells, 13,795 um2 (2.18%); worst register 134.9 um; utilization 50.32% with spares, 50.01% without |
| Decap | refilled after the last repair | 22,871 cells (860.6 pF) after the antenna rounds, 175,069 (7,398 pF) final |
| RC fit | estimate within 5% of extraction, 200 worst paths of the route stage | 3.12% worst, 2.81% at the 95th percentile, none beyond 5% |
| Stage margins | no endpoint loses more than its stage's margin | **17 endpoints over** from the tree stage to global route (worst 2.095 ns against 1.8 ns) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off (29 passed) and the release run (30 passed) |

### ctm8 (release 1.4, r22)

| Target | Required | Measured |
|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +0.678 ns |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.044 ns |
| Throughput | 8 cycles per frame, no dead time | 8.00 (bench `test=workload` on `ctm8_top`) |
| Latency, first track to last candidate | at most 32 cycles | 30 (bench `test=workload` on `ctm8_top`) |
| Size | 10 SRAMs, NSLOT 8; at most 80,000 cells | 40,343 cells, 10 SRAMs |
| Clock insertion delay | at most 3.5 ns | rising 3.319 (ss), 1.890 (tt), 1.250 (ff); falling 3.033, 1.767, 1.197 |
| Clock skew | at most 0.6 ns | rising 0.467 (ss), 0.255 (tt), 0.168 (ff); falling 0.353, 0.212, 0.146 |
| Clock slew | at most 150 ps at tt | 147.3 ps worst register clock pin (`spare_14_sdfrtp_1`) |
| Slew and capacitance | 0.75 ns; Liberty capacitance | 0 pins over at any corner (worst 0.603 ns at ss); no capacitance miss |
| Outline | 3:2, 46% starting utilization, 5.70 to 5.83 mm2 | 2942.280 x 1961.520 um, 5.771 mm2, 46.01% at floorplan |
| Routing | met1 to met4 signals; no opens | 0 router markers, 0 DRC, 0 antenna, no open net |
| Static IR drop | at most 3% per rail | VDD 1.53%, VSS 1.48% (SRAMs at 4 mW, estimate) |
| Power | reported | 132.7 mW on the workload at tt, 72.1 mW of it in the SRAMs (estimate) |
| Clock nets on met3 and met4 | no clock net over 10 um of met1 and met2 a pin, route stage | **17 nets over** (worst `clock_root_48_net`, 28.9 um a pin); r18 had 660 |
| Clock slew before the ECO stage | no clock net over 0.70 ns, route stage | **0.714 ns** at `clock_middle_25/A` (r18 1.158 ns) |
| Routed skew at ss, route stage | within 0.6 ns, beside the tree's estimate | **0.671** rising, **0.624** falling (estimate 0.446, 0.349) |
| Tree stage, estimate at ss | 3.20 ns and 0.43 ns | 3.161/**0.446** rising, 2.898/0.349 falling |
| ECO clock slew step | adds nothing | **2 buffers** |
| ECO balance, own extraction | 3.40 ns and 0.50 ns | 3.319/0.473 rising, 3.034/0.349 falling |
| Spare clusters | every register within 150 um of a complete cluster, 2 to 3% of the cell area | 120 clusters, 1,920 cells, 15,765 um2 (2.23%); worst register 135.9 um; utilization 49.79% with spares, 49.50% without |
| Decap | refilled after the last repair | 23,186 cells (884.6 pF) after the antenna rounds, 213,654 (9,093 pF) final |
| RC fit | within 5%, 200 worst paths of the route stage | **5.81% worst (over)**, 3.05% at the 95th percentile, 8 of 200 beyond 5% |
| Stage margins | no endpoint over its stage's margin | **10 endpoints over** from floorplan to placement (6.397 ns against 5.6 ns), **6** from global route to route (1.499 against 1.3 ns) |
| Metal-only rehearsal | signed off with `frozen` and `equiv` | SIGNOFF PASS ctm8_eco, 30 passed, `frozen` 5 of 5 and `equiv` 6 of 6; 7 spares of cluster 38, 18 nets routed again |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from the whole sign-off (29 passed) and the release run (30 passed) |

The figures of the SRAM read paths and the SRAM share of power rest on the kit's typical-only SRAM views and are
estimates. SRAM read capture at ss: `ctm` +4.293 ns, `ctm8` +3.941 ns of slack. The route-stage clock rows are on
the route stage's own extraction, before the ECO stage; sign-off's clock figures stand within 3.5 ns and 0.6 ns at
every corner in both blocks.

## Release 1.4

| Change | Where | Figure |
|---|---|---|
| Clock runs lifted to met3 and met4, access guides trimmed to the pins, before every detailed route | `flow/lib/clock_guard.tcl` | clock wire on met1 and met2: `ctm8` r18 175.4 mm, r22 66.2 mm; nets over 10 um a pin 660 and 17 |
| `ctm8`'s root buffers spread along channel CA | `flow/ctm8/clock.tcl`, `flow/lib/clock_tree.tcl` | met3 at the root 6.8 against 7.9 wires a gcell (trial t-c1); no overflow in r22 |
| Spare clusters on a 190 um grid, held by `make check-spares` | `flow/lib/spares.tcl`, `scripts/check_spares.tcl` | `ctm` 105 clusters, `ctm8` 120, every register within 134.9 and 135.9 um (r22) |
| Spare flip-flops far from every leaf on leaves of their own, one stage higher where the tree allows | `flow/lib/clock_tree.tcl` | `ctm` tree estimate 3.285 ns against 3.320, 3.406 and 3.314 ns for the other placements (r22 starts) |
| Spare flip-flops fixed again after the antenna repair | `flow/scripts/finish.tcl` | 22 and 16 flip-flops, none moved (r22) |
| Decap refill before the filler | `flow/scripts/finish.tcl`, `scripts/decap_bands.py` | `ctm8` 861.8 pF before, 9,092.7 pF after (r22) |
| Global-route estimate of local nets from their pins, table fitted on both blocks | `flow/lib/stage.tcl`, `flow/tech/rc_fitted.tcl` | `ctm8`'s r18 paths in-sample 5.25% against 9.20%; r22 3.12% and 5.81% |
| Metal-only ECO stage and the `sync-lost` rehearsal | `flow/metal_eco.mk`, `flow/scripts/metal_eco.tcl`, `flow/lib/metal_eco.tcl`, `eco/sync-lost/` | see Status |

## Status of release 1.4

Both blocks are built, pass the sign-off command in both of r22's runs and are handed off from r22. The project checks that pass on both
blocks are the clock report at every corner, the SRAM read paths, the scan shift through all eight chains, the
reset simulation, the floorplan check, the decap bands and the spare check with its self-test. `ctm`'s RC check
passes as well.

Open, in `signoff/pending` with figure, cause and attempts:

- Clock layers, both blocks: the lift and trim brought `ctm8`'s clock wire on met1 and met2 from r18's 175 mm to
  66 mm and the nets over 10 um a pin from 660 to 17, but both blocks miss the target (`ctm` 24 nets, `ctm8` 17),
  the 0.70 ns slew (0.757 and 0.714 ns) and the 0.6 ns routed skew (0.639 and 0.671 ns rising), and each ECO clock
  slew step added two buffers. Each antenna round's incremental global route puts clock runs back on met1 and
  met2. The spare flip-flops' own leaves stand at an end of the routed clock window in both blocks.
- `ctm`'s tree estimate (3.285 ns against 3.20 ns) and ECO balance (3.472 ns against 3.40 ns) miss their stage
  targets, inside sign-off's 3.5 ns; `ctm8`'s tree estimate skew reads 0.446 ns against 0.43 ns.
- Stage margins, both blocks: in `ctm` global-route detours around the extrapolator's table and the SRAM rows
  (one slot 4 net from 522 um on the placement estimate to 3,762 um of guides); in `ctm8` slot 7's address
  repeater chain of twelve buffers (1.84 ns a mm), and a shift-mode figure at the global route timed on the lifted
  and trimmed clock guides, which reads a launch clock 1.24 ns early.
- `ctm8`'s RC check: 5.81%, eight paths of one cone from `u_match_array.yt[0]` to slot 4, whose long met2 nets the
  table reads 11 to 38% low in C (0.103 against 0.152 to 0.195 fF a um extracted, two thirds coupling).

Closed: the metal-only rehearsal. On a copy of r22's final `ctm8` database, the change `eco/sync-lost` (one
flip-flop, six gates) went onto seven spares of cluster 38, and the stage routed its 15 nets and the three clock
trunk nets that the router left open again, with no marker, no antenna violation, no open net, no slew or
capacitance violation, and no cell added, moved or resized. Setup at ss went from +0.678 to +0.689 ns and hold at
ff from +0.044 to +0.049 ns on the stage's extraction. `signoff run signoff/ctm8_eco.toml --record` ended
`SIGNOFF PASS ctm8_eco: 30 passed`, with `frozen` (the same cells in the same places, met5 and via4, pins and
outline against the copied release database) and `equiv` against the patched RTL's synthesis. Its first try on the final database failed sign-off on three
faults of the stage, all fixed (`runs/r22_release.rst`). The rehearsal changes nothing that release 1.4 ships.

Weaknesses seen and not yet fixed:

- The shift mode's endpoint slacks at the global-route stage are timed in a second session on the saved guides,
  after the clock lift has trimmed them; that session reads some clock nets with almost no wire (EST-0026) and so
  misstates the shift figures of that stage.
- OpenROAD's antenna repair sets fixed cells beside a new diode back to PLACED; the finishing stage fixes the
  spare flip-flops again, but the databases of the stages before it carry them PLACED.
- Setup slack at ss fell from r18's +1.967 and +1.249 ns to +1.349 and +0.678 ns, since the repairs stop at their
  stage targets; `ctm8`'s worst path crosses the long met2 nets that the RC table reads low.
- Hold at ff is +0.045 and +0.044 ns against 0.05 ns of repair margin on the ECO stage's extraction.
- From earlier releases: `cand_ready` reaches flip-flops through two and three gates against the one-gate input
  rule; the router leaves an antenna split's input and a clock net open without a marker, which the stages'
  checks route again; dynamic drop was not analysed; `make views` with another `THREADS` than the build's rebuilds
  every stage; mutant survivors within the bars (specification, Verification).

## Release 1.3

| Change | Where | Figure |
|---|---|---|
| Clock trace on both edges, cell by cell | `scripts/clock_edges.tcl`, `make clock-edges` | r17's falling-edge outlier traced to lightly loaded buffers and steps |
| `ctm8` tree: `clkbuf_2` steps, light buffers `clkbuf_4`, balance on both edges | `flow/ctm8/clock.tcl`, `flow/lib/clock_tree.tcl` | F - R spread 0.196 ns against 0.277 ns; tree stage within 3.20/0.43 ns on both edges |
| ECO balance on both edges, clock slew step before and after it | `flow/lib/clock_eco.tcl`, `flow/scripts/eco.tcl` | `ctm8` 3.385/0.422 and 3.188/0.404 ns at ss after the balance |
| Clock guard in every stage after the tree | `flow/lib/clock_guard.tcl`, `flow/scripts/clock_guard.tcl` | fails on r17's `ctm8` ECO database (8 repair cells on root nets) |
| Hold repaired once, last, in the ECO stage | `flow/scripts/cts.tcl`, `flow/scripts/route.tcl`, `flow/scripts/eco.tcl` | `ctm8` 326 delay cells against 5,666; worst tree-to-global-route loss 1.586 ns |
| Hold need of one endpoint, traced | `scripts/hold_need.tcl` | `div_x_rem[4][11]` +0.196 ns at ff before r17's repair |

## Status of release 1.3

Both blocks are closed by r18's sign-off and their project checks (clock report on both edges at every corner,
SRAM read paths, scan shift through all eight chains, the reset simulation, the stage margins, the floorplan
check), except one.

Open, in `signoff/pending` with figure, cause and attempts:

- `ctm8`'s RC check: 9.20% worst, 7 of 200 paths beyond 5%. The seven are 2.3 ns paths from the `cand_ready`
  input that entered the sample once the register paths lost their global-route hold cells; the estimate reads two
  weak complex gates on them 0.08 ns slow each. The table's three attempts were all made on `ctm`, and `ctm`'s own
  r18 paths now read 4.44%.

Weaknesses seen and not yet fixed:

- The global router puts parts of some clock root nets on met1 and met2 although the clock layers are met3 and met4
  (`clock_root_12_net` 966 um of met1 guides on an incremental route). That is why root nets need the ECO stage's
  clock slew buffers and why a balance round can miss its prediction (`ctm8`'s first round read 3.446 ns where it
  predicted 3.357 ns); the cause inside the router was not traced.
- `ctm8`'s hold slack at ff is +0.048 ns against 0.05 ns of repair margin, and the ECO stage's hold repair is the
  only one now, so a later change in the ECO stage's route can reach hold directly.
- `ctm8`'s setup slack at ss fell from +1.644 to +1.249 ns on the same worst path, whose data path reads about
  0.45 ns longer on r18's routing; not traced.
- The ECO stage of `ctm8` takes 63 minutes, 24 of them in its two clock slew steps and their routes.
- Mutant survivors: `ctm` 1 of 30 and 1 of 20, `ctm8` 2 of 30 and 1 of 20, within the bars (specification,
  Verification).
- From release 1.1: `cand_ready` reaches flip-flops through two and three gates against the one-gate input rule;
  the router leaves an antenna split's input and a clock net open without a marker, which the stages' checks route
  again; the antenna rounds clear decap cells and the dynamic drop was not analysed; `make views` with another
  `THREADS` than the build's rebuilds every stage.

## Release 1.2

Release 1.2 added `ctm8` beside `ctm` from the closure run r17 (`runs/r17_release.rst`), with `ctm8`'s falling-edge
clock skew (0.732 ns at ss) and one stage-margin endpoint (2.487 ns against 2.3 ns) open.

## Release 1.1

Release 1.1 is `ctm` from the closure run r14 (`runs/r14_closure.rst`), repeated exactly by r15
(`runs/r15_repeat.rst`): `SIGNOFF PASS` from the whole sign-off (29 passed) and the release run (30 passed), with
the RC table's score (8.19%) open. Release 1.0 was the closure run r11 (`runs/r11_closure.rst`).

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
