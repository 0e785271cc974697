repro-1.0: release 1.0 rebuilt by one make signoff at commit 0202b6e
=====================================================================

The release run of 1.0 (``runs/release-1.0.rst``) built the layout in one
``make signoff``, but its sign-off step stopped on a pair of flags that the
sign-off command refuses together, and the verdict came from separate runs on
the same build. This run is the check that the project, as it stands at commit
0202b6e, gives the release verdict in one command from nothing.

It was made on a fresh clone of 0202b6e, with an empty build folder, an empty
home folder and 8 threads for the flow::

   make signoff SIGNOFF_FLAGS=--release

from 23:04 to 02:49 (3 h 44 min). make built the layout from RTL to GDS,
wrote the hand-off views, ran the sign-off command with the release bars and
then the project's own checks, and ended with exit status 0.

The same layout
---------------

The stage results compared with release-1.0's are equal byte for byte:
``1_synth.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb``, ``6_final.def``, the ECO's swap list and the scan chain
file. ``6_final.gds`` differs only in 125 date records (the library's and
each structure's creation time); every other GDS record is equal. The
synthesized netlist differs only in the source paths of its attributes. Among
the hand-off views, the LEF, the netlist, both timing models and the three
SDCs are equal byte for byte, and each of the three SPEFs differs only in its
date line.

Sign-off's figures equal release-1.0's (``report.json``, ``figures``), except
the RTL simulation's run time (6.3 s against 7.7 s), which is no property of
the design. The README's figures therefore stand for both runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (MB = 1,048,576 bytes)
   * - Synthesis
     - 7 min 17 s
     - 499 MB
   * - Floorplan
     - 1 min 21 s
     - 891 MB
   * - Placement
     - 10 min 12 s
     - 1,394 MB
   * - Scan chains, clock tree and repair
     - 6 min 52 s
     - 1,899 MB
   * - Global route and repair
     - 15 min 44 s
     - 2,639 MB
   * - Detailed route (26,613, 3,026, 1,928, 31, 3, 3, 0 violations)
     - 1 h 43 min 48 s
     - 26,841 MB
   * - Fill, ECO, final report and GDS
     - 14 min 49 s
     - 3,630 MB
   * - Hand-off views
     - about 12 min
     -
   * - Sign-off (release bars)
     - 37 min 22 s
     -
   * - Own checks
     - 14 min 20 s
     -

The detailed route took 12 minutes longer than in release-1.0 and went
through the same violation counts. For 25 of its minutes a global-route
reading of release-1.0's database (below) ran beside it on 4 threads.

What the tools said
-------------------

::

   [INFO FLW-0957] 9350 flops on 8 chains
   [INFO FLW-0966] 258 clk port registers: mean arrival 381.9 ps, from -34.7 to +20.9 ps
   [INFO FLW-0972] round 5: 206 endpoints below 10 ps, 0 cells swapped, hold WNS 0.3 ps
   [INFO FLW-0973] 190 cells swapped to RVT
   figures: bench_throughput_mbps=389.4 bench_latency_cycles=8412 synth_cells=89451 die_area_um2=28356 core_area_um2=27613 cell_area_um2=12330 wire_length_um=3.8646e+05 power_mw=31.343 period_ns=1.25 setup_slack_ns=0.027813 hold_slack_ns=0.000289 timed_endpoints=38468 exceptions=18 excepted_endpoints=776 max_delays_ns=1.25
   SIGNOFF PASS idd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

::

   CHECK PASS 8 chains shifted 1627 cycles                                  (scan shift)
   SELFTEST PASS chain 2 fails and measures 1306 of 1307 flops, the other chains pass
   CHECK PASS 9412 clk and 1170 pclk samples, 30 APB reads, 0 decoded beats  (four-state reset)
   SELFTEST PASS fifo_count_reset
   SELFTEST PASS taps_gate_reset
   check_floorplan: all checks passed                                        (floorplan, pins, SLVT)
   13 passed, 0 failed                                                       (bench latency runs)
   26 passed, 0 failed  CHECK PASS                                           (LEF against layout)
   SELFTEST PASS the unaltered inputs pass and each of 6 altered ones fails
   1204 passed, 0 failed  CHECK PASS                                         (SS model against flat)
   1204 passed, 0 failed  CHECK PASS                                         (FF model against flat)
   SELFTEST PASS the altered arc fails and every other arc passes
   make rc=0

Each self-test prints the CHECK FAIL line of its altered input before its
SELFTEST PASS line (for example ``CHECK FAIL 1 of 8 chains`` for the broken
scan chain), as it should.

A reading beside the run
------------------------

While this run routed, two readings were taken on copies of release-1.0's
databases, outside the flow, to find where the 206 endpoints below the
flow's 10 ps hold margin come from. Their figures are in
``runs/release-1.0.rst``, Hold margin.
