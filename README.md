# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

![Closure run r10, routed, placement density](runs/r10_final.png)

**The block is not signed off.** The closure run r10 (`make signoff THREADS=8`, resumed at the global-route
stage from r08's cache, see `runs/r10_closure.rst`) routed the block to a GDS with no router marker, no antenna
violation and no DRC violation, and met setup and hold at every corner on sign-off's extraction. Its whole sign-off
ended SIGNOFF FAIL: three nets are open at the input of the buffers that the route stage's antenna split inserted,
1,180 pins break the slew limit at ss, 21 clock pins the clock slew limit at tt, and the clock tree misses its
insertion and skew targets. With the pending list holding each of them with its figure and cause, the whole
sign-off ends `SIGNOFF OPEN ctm (not signed off): 24 passed; open: routing, lvs, parasitics, clocks, electrical`.
The release run (`--release`, which allows nothing open) ended `SIGNOFF FAIL` on the same groups and on `record`,
since it ran before the recorded figures were committed. The figures below come from r10, whose stages ran at
commit e3026d8 and whose finishing and sign-off ran at b736f8f, unless another run is named.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +0.530 ns on sign-off's extraction | r10 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.091 ns | r10 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload` |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload` |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,547 cells at NSLOT 6, 8 SRAMs | r10 |
| Clock insertion delay | at most 3.5 ns | 3.541 ns at ss (missed), 2.037 ns at tt, 1.358 ns at ff, routed, on sign-off's SPEF | r10 |
| Clock skew | at most 0.6 ns | 0.773 ns at ss (missed), 0.442 ns at tt, 0.288 ns at ff | r10 |
| Clock slew | at most 150 ps at tt | 167.74 ps on 21 of 9,593 clock pins (missed) | r10 |
| Slew and capacitance | 0.75 ns; Liberty capacitance | 1,180 pins over at ss (worst 1.854 ns), one SRAM pin at 41.76 fF against 27.56 fF (missed) | r10 |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.14% | r08 (r10's stages) |
| Routing | signals met1 to met4, grid met4 and met5; no opens | 0 router markers, 0 DRC; 3 nets open at the antenna split buffers (missed) | r10 |
| Static IR drop | at most 3% per rail | VDD 1.741%, VSS 1.133% (SRAMs at 4 mW, estimate) | r10 |
| Power | reported | 106.6 mW on the workload at tt, 57.9 mW of it in the SRAMs (estimate) | r10 |
| RC fit | estimate within 5% of extraction, 200 worst paths | 5.97% worst, 5.69% at the 95th percentile, 17 of 200 paths beyond 5% on r10's own paths (missed; 3.32% on r05's paths it was fitted from) | r10 |
| Stage margins | no endpoint loses more than its stage's margin | held at every endpoint of both modes from floorplan to detailed route (route stage: 1.142 ns against 1.3 ns) | r10 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (24 passed; open: routing, lvs, parasitics, clocks, electrical); release run SIGNOFF FAIL | r10 |

The figures of the SRAM read paths rest on the kit's typical-only SRAM views and are estimates.

## Status

Closed by r10's sign-off (each group passed):

- Setup and hold in both modes at every corner. The engines keep their own copy of `CHI2_CUT`, which removed
  r05's worst setup paths (an RTL change after freeze, with its reason in its commit and in the specification).
- Antenna: the route stage's diode rounds and split left no violation.
- The `rtl` check's register pairing: synthesis names the registers of widened memory arrays by element and bit.
- r05's electrical misses on `scan_en`, `test_mode` and the `scan_out` ports; all SRAM read-data pins but one.
- DRC, LVS apart from the three opens, IR drop, power, equivalence, bench, coverage and mutants.

Open, each in `signoff/pending` with its figure and cause:

- Three nets open at the input of the antenna split buffers (`routing`, `lvs`, `parasitics`): the router routed
  the rest of each net and left the new input pin unjoined, without a marker.
- Slew on 1,180 pins at ss, on long nets of fanout buffers and wire repeaters that carry antenna diodes added after
  the last design repair, and one SRAM read-data pin over its capacitance limit.
- Clock slew at tt on 21 clock pins, and clock insertion and skew at ss after four attempts on the tree.
- The ECO stage repaired the slew to 268 pins on its estimate, but its route left both clock trunk nets open, so
  the block is finished from the route stage (`FINISH_FROM = 5_route`).
- Setup repair keeps at most 1.3 ns, not the sum of the margins still to come.

Weaknesses seen and not yet fixed:

- `cand_ready` reaches the `cand_valid` flip-flop through two gates and the 96 `cand_data` flip-flops through three
  after synthesis, against the one-gate input rule. The interface document lists the exceptions.
- The core ignores ring requests for 14 cycles after its reset. The stale-request rule therefore holds only for a
  ring clock period between 50 ns and 150 ns, both excluded, and the `settle` test runs at 51 ns and 149 ns.
- The ECO stage moved resized cells up to 140 um when it legalized them (r10).
- The clock tree's branch delays move by up to 0.4 ns from one global route to the next (r09), so a balance on one
  route does not hold.
- r10 was resumed from r08's databases up to the tree stage rather than built in one pass from an empty folder.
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
| `make grt route eco` | global route with repair, detailed route with antenna repair and extraction, the ECO stage (not part of `make signoff` while `FINISH_FROM = 5_route`) |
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
