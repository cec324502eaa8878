# Calorimeter-track matcher

The calorimeter-track matcher (CTM) is one sector's matching block in the far-backward tagger's trigger ASIC, in
sky130 at 80 MHz. It finds clusters in a stream of 128 trigger cells without dead time, keeps them for 256 frames in
a buffer of SRAMs, extrapolates the track finder's tracks to the crystal face, tests each track against every
cluster of its frame in one cycle, resolves clusters claimed by two tracks, and sends out one combined candidate
per track, two per cycle. Registers and tables are loaded over a byte-wide register ring on its own 10 MHz clock.

![Closure run r11, routed, placement density](runs/r11_final.png)

**The block is not signed off.** The closure run r11 (`make signoff THREADS=8` from a fresh clone with an empty
`build/`, see `runs/r11_closure.rst`) built every stage from synthesis to the GDS in one pass and routed the block
with no open net, no router marker, no antenna violation and no DRC violation. Its whole sign-off ended
`SIGNOFF OPEN ctm (not signed off): 28 passed; open: electrical`: routing, LVS, parasitics, clocks, slack, IR drop
and DRC passed, and 55 pins break the 0.75 ns slew limit at ss. The release run on the same result (`--release`,
which allows nothing open) ended `SIGNOFF FAIL` on electrical. The project's own checks fail on the clock skew at
ss, one endpoint over its stage margin and the RC table's score. The stages of r11 ran at commit e1b14cb and its
sign-off at 056a489 (the pending list brought to the run); the figures below come from r11 unless another run is
named.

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

## Status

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

Open, each in `signoff/pending` with its figure and cause:

- Slew on 55 pins at ss, on seven nets: the `ring_clk` port net into its three root buffers and one root stage's
  net, which the ECO stage holds out of repair, and five signal nets with antenna diodes, which the ECO stage's
  repair read within the limit on its own estimate. Giving that repair the global route's margins made the block
  worse (trial r12: setup -4.208 ns at ss, 560 slew pins, after resized registers moved up to 246 um), and the
  margins were taken out again.
- Clock skew at ss, 0.655 ns against 0.6 ns, after four attempts on the tree.
- One endpoint lost 2.805 ns from the tree to the global route against a 2.7 ns margin, and setup repair keeps at
  most 1.3 ns, not the sum of the margins still to come.
- The RC table reads r11's paths within 8.52% (2 of 200 beyond 5%).

Weaknesses seen and not yet fixed:

- `cand_ready` reaches the `cand_valid` flip-flop through two gates and the 96 `cand_data` flip-flops through three
  after synthesis, against the one-gate input rule. The interface document lists the exceptions.
- The core ignores ring requests for 14 cycles after its reset. The stale-request rule therefore holds only for a
  ring clock period between 50 ns and 150 ns, both excluded, and the `settle` test runs at 51 ns and 149 ns.
- The router leaves the input of a buffer that the antenna split adds unjoined, and the ECO route leaves a clock
  trunk net open, each without a marker (r10, r11). The stages' own checks find and route them again; the cause in
  the router was not found.
- The clock tree's branch delays move by up to 0.4 ns from one global route to the next (r09), so a balance on one
  route does not hold.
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
