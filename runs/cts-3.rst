cts-3: port registers held together, and a probe of the hold ECO
================================================================

cts-2 left the clk port registers from -35.6 to +20.8 ps about their mean at
SS. Sign-off holds them within 5% of the period (62.5 ps) of that mean, and
eco-3 passed with only 0.6 ps to spare. ``port_skew.tcl`` now runs after the
SRAM gates are hung and before repair: every leaf net that drives port
registers more than 15 ps early gets one BUFx4 in front of just those
registers. This run repeated the tree from cts-2's placed database on 4
threads::

   [INFO FLW-0966] 258 clk port registers: mean arrival 381.9 ps, from -34.7 to +20.9 ps
   [INFO FLW-0967] 11 leaf groups delayed: mean arrival 383.9 ps, from -15.1 to +19.0 ps

The spread fell from 55.6 to 34.1 ps at the tree. Setup and hold after repair
were the same as in cts-2 (+49.1 ps at SS, +9.6 ps at FF) with 90,194 cells.

Hold ECO probe
--------------

We ran the search part of ``eco_search.tcl`` on this database with a margin of
15 ps, on placement parasitics, to try the new candidates before a routed
database existed. Swapping the launching flop of a scan path to RVT made hold
worse at the next flop of the chain, since an RVT flop needs more hold time at
its own inputs (1,024 cells swapped in the first round, hold WNS from +7.1 to
-28.4 ps). Flops and clock gates are therefore no longer swapped. With logic
cells only, the probe still ended at -29.0 ps on ``smp_data`` paths. On
placement parasitics a swap re-estimates the clock nets it touches with the
signal wire values, so this probe does not predict the ECO on extracted wires,
and the ECO is judged on the routed database of the next full run.
