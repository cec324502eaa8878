r12: ECO stage with slew and capacitance margins, on r11's routing
==================================================================

The ECO stage alone ran again (``make eco THREADS=8``) at commit 1e77965 in a clone whose ``build/`` was a copy
of r11's cache folder. The stamps hash every stage's inputs, so only the ECO stage ran, on r11's ``5_route.odb``.
1e77965 gave the ECO stage's ``repair_design`` the global route's margins, 35% on slew and 25% on capacitance,
because on r11 it had read five signal nets with antenna diodes within the limit on its own wire estimate, where
its extraction read up to 0.86 ns at ss (``runs/r11_closure.rst``).

Result
------

The stage's own figures, func mode (``reports/6_eco_timing.txt``)::

    routed, before ECO:  slow setup WNS  0.877 TNS    0.000  fast hold WNS 0.133  slew  81 cap  0
    repaired, estimated: slow setup WNS  0.865 TNS    0.000  fast hold WNS 0.133  slew  37 cap  0
    ECO, extracted:      slow setup WNS -4.208 TNS -121.939  fast hold WNS 0.114  slew 560 cap 18

With the margins the repair added 44 cells and resized or moved 765, against 1 and 2 in r11. Every other cell was
locked for the legalization, so resized registers found room only far away: up to 246.0 um
(``u_match_array.g_slot[5].g_engine.energy[3][1]``), with four more over 140 um. The stage unrouted 2,033 nets and
routed them again: 44 antenna nets, then 3, then none, no router marker, and its check found
``clock_trunk_0_net`` open at its driver and routed it again in the same session, which joined it. On the
extraction, 99 endpoints missed setup at ss, the worst in ``u_match_array.g_slot[4].g_engine`` (``ay[0]``,
-4.208 ns), beside the registers that the legalization had moved, and 560 pins broke the slew limit.

Decision
--------

The margins came out again (78fb1c6). The trial was stopped after the ECO stage's extraction; it was not
finished, streamed or signed off. A slew repair on the routed block needs room where the repaired cells stand:
the repair either has to be limited to the nets over the limit on the extraction, or the cells around them have to
be free to move. Neither was tried.

.. image:: r12_eco.png
   :alt: r12 after the ECO stage, placement density
