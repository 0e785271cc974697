release-1.1: release 1.1 of idd_slice at commit da7d072
=========================================================

Release 1.1 is commit da7d072. Its run was made on a fresh clone of that
commit, with an empty build folder, an empty home folder and 8 threads for
the flow, in one command::

   make signoff SIGNOFF_FLAGS=--release

from 13:36 to 18:05 (4 h 29 min). make built the layout from RTL to GDS, wrote
the hand-off views, ran the sign-off command with the release bars and then
the project's own checks, and ended with exit status 0. A tree-stage and
global-route study (hold-2) and a CI run shared the machine for the first
hour, and a routed-database ECO study ran beside the last hour, so the stage
times below are longer than on an idle machine.

The clone had no copy of the locked limits beside it, as a new user's would
not, so sign-off's ``lock`` check had nothing to compare the project's limits
with and was not applicable::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_throughput_mbps=389.4 bench_latency_cycles=8412 synth_cells=89451 die_area_um2=28356 core_area_um2=27613 cell_area_um2=12321 wire_length_um=3.947e+05 power_mw=31.383 period_ns=1.25 setup_slack_ns=0.024974 hold_slack_ns=0.008474 timed_endpoints=38468 exceptions=18 excepted_endpoints=776 max_delays_ns=1.25
   SIGNOFF PASS idd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A second clone of da7d072, with the locked limits beside it and a copy of the first
clone's ``build/flow`` and ``build/views``, then ran
``signoff run signoff/idd_slice.toml -j 6 --release`` on the same layout::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS idd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 17:06 to 17:59, and its figures equal the first run's, apart
from the RTL simulation's run time (6.7 s against 7.7 s).

``record`` compares the run's figures with ``runs/signoff.csv``, which was
written from run hold-1's layout. It passed on all 17 figures, and every
figure above equals hold-1's, so the release run built the layout of hold-1
again from nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (MB = 1,048,576 bytes)
   * - Synthesis
     - 8 min 10 s
     - 499 MB
   * - Floorplan
     - 1 min 33 s
     - 890 MB
   * - Placement
     - 12 min 57 s
     - 1,394 MB
   * - Scan chains, clock tree, stitch along the tree and repair
     - 7 min 51 s
     - 1,908 MB
   * - Global route and repair
     - 18 min 37 s
     - 2,647 MB
   * - Detailed route (27,355, 3,084, 1,967, 59, 8, 8, 0 violations)
     - 2 h 1 min 5 s
     - 27,396 MB
   * - Fill, ECO, final report and GDS
     - 11 min 48 s
     - 3,612 MB

Hold margin, before and after
-----------------------------

Release 1.1 attacks the hold misses of release 1.0 at their cause
(``runs/hold-1.rst``). The scan chains are stitched again once the tree
exists, and flops fed straight from a flop on another leaf get 8 ps more hold
uncertainty while the flow repairs. The swap ECO of release 1.0 then runs as
before::

   [INFO FLW-0994] chains follow the clock tree: 1307 1306 1307 1307 1307 1306 1307 203 flops, 682 links between leaves (were 3232), scan wirelength 25009 um (was 16579 um)
   [INFO FLW-0996] 1641 flops fed straight from a flop on another leaf get 16 ps of hold uncertainty in the flow
   [INFO RSZ-0032] Inserted 3332 hold buffers.                              (tree stage)
   [INFO RSZ-0032] Inserted 254 hold buffers.                               (global route)
   [INFO FLW-0972] round 4: 5 endpoints below 10 ps, 0 cells swapped, hold WNS 8.5 ps
   [INFO FLW-0973] 90 cells swapped to RVT

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - release-1.0
     - release-1.1
   * - Endpoints below +10 ps of hold, SS / FF (both modes alike)
     - 3 / 212
     - 0 / 5
   * - Hold WNS, SS / FF (both modes alike)
     - +0.3 / +1.7 ps
     - +18.0 / +8.5 ps
   * - Setup WNS, SS (func)
     - +27.8 ps
     - +25.0 ps
   * - Hold buffers, tree stage / global route (flow)
     - 3,256 / 547
     - 3,332 / 254
   * - Cells swapped to RVT by the ECO (flow)
     - 190
     - 90
   * - Scan wirelength, cell to cell (flow)
     - 16,579 µm
     - 25,009 µm
   * - Routed wirelength
     - 386,455 µm
     - 394,699 µm
   * - Cells (flow count), cell area
     - 90,743, 12,330 µm²
     - 90,558, 12,321 µm²
   * - Port skew, clk, SS (at most 62.5 ps)
     - 47.4 ps
     - 48.3 ps
   * - Worst clock pin slew, TT (at most 60 ps)
     - 25.8 ps
     - 28.6 ps
   * - Static IR drop, VDD / VSS
     - 0.67% / 0.81%
     - 0.66% / 0.82%
   * - Power on the workload, TT
     - 31.34 mW
     - 31.38 mW
   * - Detailed route
     - 1 h 32 min
     - 2 h 1 min, beside other jobs
   * - DRC, routing
     - 0, 0
     - 0, 0

The die, the pins and their order are those of release 1.0; the floorplan
check passed on the final database. The release's target of +10 ps of hold
at every endpoint is met at SS and missed at FF by five endpoints, in the
functional and the shift mode alike (``timing/func/FF/hold.rpt``)::

   8.5 ps  u_scheduler/u_siso/delay_line[0][43] -> INVx1_R -> delay_line[0][62]/D
   9.2 ps  u_bmu/u_scale_odd/metric[148] -> INVx1_R -> u_bmu/u_radix4/metric_odd_q[148]/D
   9.4 ps  u_sova/out_word[27] -> u_sova/out_word[34]/SI (scan link)
   9.4 ps  u_bmu/u_scale_odd/metric[144] -> INVx1_R -> u_bmu/u_radix4/metric_odd_q[144]/D
   9.6 ps  u_scheduler/u_siso/delay_line[1][209] -> INVx1_R -> delay_line[1][228]/D

The worst path::

   0.1768 ^ u_scheduler/u_siso/delay_line[0][43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2074 ^ u_scheduler/u_siso/delay_line[0][43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.2134 v u_scheduler/u_siso/_4352_/Y (INVx1_ASAP7_75t_R)
   0.2130 ^ u_scheduler/u_siso/delay_line[0][62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0080    0.2210   clock uncertainty
  -0.0213    0.1998   clock reconvergence pessimism
   0.0052    0.2049   library hold time
   0.0085   slack (MET)

Both flops sit under the SISO's clock gate, on leaves of two different
third-level buffers, and the capture leaf is 36 ps later than the launch
leaf. The link margin covers links with no cell between the flops, so this
one was repaired to the plain 10 ps at global route and lost the rest at
extraction. The attempts on these links are recorded in ``runs/hold-1.rst``
(the stitch, the link margin and a buffer ECO that did not converge) and
``runs/hold-2.rst`` (the margin on links through one cell as well, which
cost 10 ps of setup at global route, and a second buffer ECO that followed
the tool notes' recipe and swept the block as the first had).

Own checks
----------

The own checks ran after the sign-off command, in the same ``make -k``, on
the final layout::

   CHECK PASS 8 chains shifted 1627 cycles                                  (scan shift)
   SELFTEST PASS chain 2 fails and measures 1306 of 1307 flops, the other chains pass
   CHECK PASS 9412 clk and 1170 pclk samples, 30 APB reads, 0 decoded beats  (four-state reset)
   SELFTEST PASS fifo_count_reset
   SELFTEST PASS taps_gate_reset
   check_floorplan: all checks passed                                        (floorplan, pins, SLVT)
   13 passed, 0 failed                                                       (bench latency runs)

The scan shift check ran on the three RVT logic masters that hold-1 added to
its stub list, and needed no other. Each ``CHECK FAIL`` line of the log
belongs to a self-test, which must fail on its altered input.

Views
-----

``make views`` wrote the functional and the shift-mode timing models at SS
and FF, each corner in a session of its own, and ``make views-check``
compared each with flat timing of the same mode::

   26 passed, 0 failed  CHECK PASS                                          (LEF against layout)
   SELFTEST PASS the unaltered inputs pass and each of 6 altered ones fails
   1204 passed, 0 failed  CHECK PASS                                        (SS functional model)
   1204 passed, 0 failed  CHECK PASS                                        (FF functional model)
   SELFTEST PASS the altered arc fails and every other arc passes
   221 passed, 0 failed  CHECK PASS                                         (SS shift model)
   221 passed, 0 failed  CHECK PASS                                         (FF shift model)
   SELFTEST PASS the altered arc fails alone, and the functional model fails with arcs on 163 held ports

Every difference between a shift model and flat timing was 0.000 ps, and the
48 ``scan_in`` and ``scan_out`` arcs of each shift model equal those of the
functional model at the same corner. ``make notes`` then wrote the
integration notes' tables from this build folder, and
``notes_tables.py --check`` agreed with it.

Not checked
-----------

* The DRC deck ran on 62 of the die's 308 windows, and 24,930 markers in 17
  rules that stock blocks also break were not judged. ASAP7 has no LVS deck,
  so LVS is a metal trace to the cells' pins.
* SRAM timing and power rest on typical-only fakeram views.
* The scan shift check shifts only, with no capture cycle.
* No flat timing of the row of eight was run.
