# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

![Closure run r08 after global route, placement density](runs/r08_grt.png)

**The block is not signed off.** The last whole sign-off run, r05, ended SIGNOFF FAIL. The closure run r08 was
made with `make signoff` from a fresh clone and stopped in the route stage on a router error (DRT-0206) after an
antenna split, so it wrote no GDS and ran no sign-off. No release run was made. The figures below name the run that
made them (see `runs/runs.rst`); they come from commit 47e7793 and the records it carries.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60 | 12.5 ns, setup slack >= 0 | +1.094 ns at global route (r08); -0.654 ns routed and extracted before the engines' cut copies (r05) | r08, r05 |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.165 ns at global route (r08); -0.012 ns routed (r05) | r08, r05 |
| Throughput | 8 cycles per frame, no dead time | 8.00 | bench `test=workload` |
| Latency, first track to last candidate | at most 32 cycles | 30 | bench `test=workload` |
| Size | about 35,000 cells, NSLOT 6 to 8 | 35,555 cells at NSLOT 6, 8 SRAMs | r08 |
| Clock insertion delay | at most 3.5 ns | 3.486 ns at ss on the global-route estimate, 1.910 ns at tt, 1.260 ns at ff; 3.964 ns routed with the older tree | r08, r05 |
| Clock skew | at most 0.6 ns | 0.627 ns at ss on the global-route estimate (missed), 0.320 ns at tt, 0.214 ns at ff | r08 |
| Outline | 3:2, 46% starting utilization | 2679.105 x 1786.070 um, 46.14% | r08 |
| Routing layers | signals met1 to met4, grid met4 and met5 | global route without overflow; detailed route stopped | r08 |
| Static IR drop | at most 3% per rail | VDD 1.42%, VSS 1.08% (SRAMs at 4 mW, estimate) | r05 |
| RC fit | estimate within 5% of extraction, 200 worst paths | 3.32% worst on the paths it was fitted from; not yet scored on a run that used it | r05 |
| Stage margins | no endpoint loses more than its stage's margin | held at every endpoint from floorplan to global route; detailed route not measured | r08 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in r05 (24 checks passed); no later whole run | r05 |

The figures of the SRAM read paths rest on the kit's typical-only SRAM views and are estimates.

## Status

Closed since r05, each by a change whose routed and signed-off result is still to come:

- The engines keep their own copy of `CHI2_CUT`, which removed r05's worst setup paths (an RTL change after
  freeze, with its reason in its commit and in the specification). Placement setup slack rose from +0.246 to
  +0.738 ns.
- `scan_en` and the other wide inputs get placed buffer trees, every SRAM output a buffer beside its pin, and every
  scan chain an end and an output buffer beside its `scan_out` pin.
- Synthesis names the registers of widened memory arrays by element and then bit, and the `rtl` check passes on
  such a netlist.
- The clock tree is rooted at the sinks' mean, has a clkinv_16 trunk and a finer balancing pass, and names its nets
  apart from its buffers.
- The route and ECO stages rename nets that share an instance's name, which had cost r06's clock nets their
  parasitics.
- An ECO stage on the routed database, stage margins measured at every endpoint of both modes, and the RC check on
  a run's own paths are in the flow.

Open, each in `signoff/pending` with its figure and cause:

- The route stage's third antenna round splits nets with a buffer and lets other routed cells move when it
  legalizes, and the router then stopped on DRT-0206 (r08). The ECO route has the same weakness and also reroutes
  the clock trunk.
- Clock skew at ss is 0.627 ns on the global-route estimate, and insertion 3.486 ns, 14 ps under its limit before
  extraction, after three attempts on the tree.
- Setup repair keeps at most 1.3 ns, not the sum of the margins still to come.
- r05's electrical, slack, antenna and rtl misses stay listed until a routed run of the fixes is signed off.

Weaknesses seen and not yet fixed:

- `cand_ready` reaches the `cand_valid` flip-flop through two gates and the 96 `cand_data` flip-flops through three
  after synthesis, against the one-gate input rule. The interface document lists the exceptions.
- The core ignores ring requests for 14 cycles after its reset. The stale-request rule therefore holds only for a
  ring clock period between 50 ns and 150 ns, both excluded, and the `settle` test runs at 51 ns and 149 ns.
- The ECO trial moved resized cells up to 188 um when it legalized them.
- The placement estimate with the fitted table reads long nets that detour around the SRAMs up to 24% low.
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
