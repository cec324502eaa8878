r05: routed GDS and the whole sign-off run in both modes
=========================================================

The NSLOT 6 design went through the own clock tree of r04, global and detailed routing, filler and KLayout
streaming to ``build/ctm/final.gds``, and then one whole ``signoff run signoff/ctm.toml`` (both modes, all corners,
all groups). RTL as in commit 4bd9883; clock and route scripts as in commit d0df628 and the route stage's commit
that follows it.

.. image:: r05_route.png
   :width: 600

Flow
----

================================ ============ ======== ======== ==============================================
Stage                            setup at ss  TNS      hold ff  note
================================ ============ ======== ======== ==============================================
global route, before repair      -0.477       -13.087  -0.011   no overflow (met1 to met4 at 19% use)
global route, after repair       +0.002       0        +0.050
global route, with diodes        -0.112       -1.136   +0.045   3,913 diodes, no antenna violation left
detailed route, extracted        -0.654       -15.87   -0.012   sign-off's timer; 0 router markers
================================ ============ ======== ======== ==============================================

Detailed routing took about 80 minutes at eight threads on a loaded machine and ended with no router marker. The
antenna rounds that follow went from 54 nets to 2 and then stayed at 2 or 3 for the remaining rounds, and the
stage stopped on its own check, which then required zero violations. The database was saved from the point where
it stopped, by the same commands that the route stage now runs when violations remain (it counts them and leaves
them to sign-off), and the finishing and streaming stages were run by hand on it. Decap insertion raised the
standard-cell area from 561,547 to 860,353 um2 (55% utilization).

Sign-off
--------

``signoff run signoff/ctm.toml -j 12`` took 44 minutes, DRC most of it, with the verdict **SIGNOFF FAIL**: 24
checks passed, 6 failed. Passed: lock, design, size (34,958 cells), bench, coverage, mutants, structure, equiv,
crossings, grid, parasitics, corners, placement, macros, exceptions, constrained, clocks, sdc, power (105.34 mW),
routing, ir (VDD 1.42%, VSS 1.08% against 3%), lvs, drc (the kit's KLayout deck, density not checked) and goals.
Not applicable: frozen, rebuilt, levels, faults. The record check could not run, because ``runs/signoff.csv`` had
no row yet; a run with ``--record`` wrote it afterwards. Failed:

=========== ==========================================================================================
Check       Figure and cause
=========== ==========================================================================================
electrical  slew: ``scan_en`` drives 520 fanout buffers directly (33.93 ns at ss); capacitance: SRAM
            read-data pins to distant capture flip-flops (111.4 fF against 27.56 fF), ``scan_out`` gates
            (541.4 fF against 189.5 fF)
slack       setup -0.654 ns at ss in func, 36 endpoints from ``u_config.chi2_cut`` into the match engines;
            hold -0.0116 ns at ff in func and shift, 9 endpoints from buffer read data
antenna     2 nets over the met1 side-area ratio (422.6 and 701.1 against 400)
rtl         469 of 9,697 registers paired wrongly: synthesis names unpacked-array bits bit first
gatesim     every run failed from the all-ones start: the bench took a byte that the ring node sent
            before its reset acted for the start of a reply; random starts passed
=========== ==========================================================================================

The gatesim failure was the bench's. After it drops what the node sends before reset, ``signoff run --only
gatesim`` passes all 24 items (12 runs on the synthesized and the final netlist, from three random starts and from
all ones). The other four are listed in ``signoff/pending`` with these figures.

Project checks on this run
--------------------------

===================== ========================================================================================
Check                 Result
===================== ========================================================================================
scan shift            8 of 8 chains flush (1304 x 6, 1305, 124 flip-flops) on the global-route database
reset X simulation    RTL and netlist: no control output unknown after reset
clock report          on the final database with sign-off's extracted parasitics, insertion and skew of clk are
                      3.964 / 0.676 ns at ss (both over the limits), 2.243 / 0.407 ns at tt and 1.476 /
                      0.263 ns at ff; on the placement estimate of r04 they were 3.291 / 0.426 ns at ss
RC fit                before the fit the estimate of the 200 worst paths was within 8.16% of extraction (4
                      paths beyond 5%); with the fitted table ``flow/tech/rc_fitted.tcl``, timed again, within
                      3.32% (95th percentile 1.99%)
stage margins         written in ``flow/margins.json`` from the worst loss of matched paths: 2.0, 0.8, 1.4 and
                      0.85 ns; paths that enter the list at the next stage exceed them (see ``signoff/pending``)
===================== ========================================================================================

The hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist and SDC) were written from this database
by ``flow/scripts/views.tcl`` into ``build/ctm/views``, one corner a session.

The tree was balanced on the placement estimate, which the RC fit shows reading met3 capacitance 27% low, so
the routed tree is 0.67 ns slower at ss and misses both clock limits there. The flow now reads the fitted table,
so the next tree is built on it.

Not checked on this run: the density rules, and an ECO for the listed misses.
