# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

![Routed block, run r05](runs/r05_route.png)

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, and the review of the
plan `doc/design_review.rst`. The runs that decided something are recorded in `runs/`.

## Targets and results

The block is **not signed off**. Figures name the run that made them (see `runs/runs.rst`); the bench figures come
from `signoff run signoff/ctm.toml --only bench` on the commit that carries this README.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | -0.654 ns routed and extracted (36 endpoints); +0.246 ns placed | r05, r03 |
| Hold at ff_n40C_1v95 | slack >= 0 | -0.012 ns routed and extracted (9 endpoints) | r05 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload` |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload` |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,174 cells at NSLOT 6, 8 SRAMs | r01 |
| Clock insertion delay | at most 3.5 ns | 3.96 ns at ss routed (missed), 2.24 ns at tt, 1.48 ns at ff; 3.29 ns at ss on the placement estimate | r05, r04 |
| Clock skew | at most 0.6 ns | 0.68 ns at ss routed (missed), 0.41 ns at tt, 0.26 ns at ff; 0.43 ns at ss on the placement estimate | r05, r04 |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.05% | r03 |
| Routing layers | signals met1 to met4, grid met4 and met5 | met1 to met4 routed, no router marker | r05 |
| Static IR drop | at most 3% per rail | VDD 1.42%, VSS 1.08% (SRAMs at 4 mW, estimate) | r05 |
| RC fit | estimate within 5% of extraction, 200 worst paths | 3.32% worst with the fitted table (8.16% before) | r05 |
| Stage margins | no path loses more than its stage's margin | matched paths hold; entering paths exceed (listed) | r05 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed (DRC and LVS among them); electrical, slack, antenna and rtl listed in `signoff/pending` | r05 |

The figures of the SRAM read paths rest on the kit's typical-only SRAM views and are estimates.

## Status

RTL is frozen at commit 4bd9883 (the last RTL change, which set NSLOT to 6). After freeze, an RTL change needs a
reason from a report, a review or a failing test, written in its commit. The open items are in `signoff/pending`:
the remaining setup and hold misses, the clock insertion and skew at ss after routing, the electrical
misses on the `scan_en` tree, SRAM read-data pins and the `scan_out` gates, two antenna nets, and the register pairing of the `rtl` check. They are fixed by an ECO on the
routed database and by a change of the synthesis naming, which the next run carries.

Weaknesses seen and not yet fixed:

- Run r05 did not come from one clean `make signoff`. Its detailed-route stage stopped on two antenna nets and was
  saved by hand with the commands that the route script now runs when violations remain, and its global route ran
  before the route script's later timing margins. The finishing, streaming and views stages ran by hand on it.
- The clock tree names its nets as its buffers; the finishing stage renames the nets so that the netlist is legal.
- `cand_valid` sits two gates from `cand_ready` after synthesis, against the one-gate input rule.
- The core ignores ring requests for 14 cycles after its reset, a window chosen between one and two ring cycles, so
  it depends on the 10 MHz ring clock.
- The locked limit `cells = 70000` is twice the requirements' 35,000; it is listed as `size_limit` in the pending
  list.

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
| `make grt route eco` | global route with repair, detailed route with antenna repair and extraction, the ECO stage |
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
