r01: first synthesis and the choice of NSLOT
=============================================

The RTL was synthesized at its first complete version with ``flow/synth/synth.tcl`` (Yosys with ``read_slang``,
ABC mapping for delay at ss_100C_1v60), once with ``NSLOT`` = 8 and once with 6, counting each unit before the
netlist is flattened. Scripts and RTL as in commit 4bd9883.

============================== ========== ==========
Figure                         NSLOT 8    NSLOT 6
============================== ========== ==========
cells after flattening         40,326     35,174
flip-flops                     10,593     9,521
match array                    15,654     11,913
cluster finder                 12,957     11,941
worst setup slack, ideal wires +1.74      not timed
============================== ========== ==========

Each slot costs about 2,580 cells. The requirements plan about 35,000 cells with 6 to 8 slots, so six slots come
nearest and ``NSLOT`` was set to 6. Seven slots were not synthesized.

The worst path of the NSLOT 8 netlist was the cluster finder's divider step, where ABC maps a 14-bit subtract as a
ripple of maj3 cells (about 0.9 ns each at ss). It met timing after fanout buffering, so the RTL was left as it is.

Not checked in this run: timing of the NSLOT 6 netlist (done at placement in r03).
