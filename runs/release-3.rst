release-3: the fixed outline with the scan_en tree, port skew step and logic-cell ECO
=====================================================================================

``make signoff`` ran on a clean checkout of commit 7308153 with an empty build
folder, 8 threads for the flow, from 12:31. It built the layout from RTL to GDS.
The flow's stages after global route equal route-7 figure for figure, and the
tree equals cts-3. The sign-off command then ran on a fresh checkout of commit
bbb3c80 (`make signoff` with ``-j 8``), whose build folder took release-3's flow
folder: 7308153 and bbb3c80 differ in no input of any flow stage, so every stage
was kept by content (``flow/stage.sh``), and the final database is the same file
byte for byte. bbb3c80 adds the views and their checks, the scan check's own cell
models, the bench's framing fix and the emptied ``signoff/pending``. That
checkout first redid synthesis, because two unprefixed results were older than
its SDC. The netlist came out the same apart from its source paths, and the stage
script now dates them too. A second sign-off run of the same checkout wrote
``runs/signoff.csv`` (``--record``, SIGNOFF PASS with 28 checks, ``record`` not applicable).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 7 min 19 s
   * - Floorplan and placement
     - 11 min 32 s
   * - Clock tree and repair
     - 6 min 54 s
   * - Global route and repair
     - 17 min 54 s
   * - Detailed route (26,613, 3,026, 1,928, 31, 3, 3, 0 violations)
     - 2 h 6 min 53 s
   * - Fill, ECO and final report
     - about 11 min

What the tools said
-------------------

::

   [INFO FLW-0966] 258 clk port registers: mean arrival 381.9 ps, from -34.7 to +20.9 ps
   [INFO FLW-0967] 11 leaf groups delayed: mean arrival 383.9 ps, from -15.1 to +19.0 ps
   [INFO FLW-0972] round 1: 323 endpoints below 10 ps, 136 cells swapped, hold WNS -5.2 ps
   [INFO FLW-0972] round 5: 206 endpoints below 10 ps, 0 cells swapped, hold WNS 0.3 ps
   [INFO FLW-0973] 190 cells swapped to RVT
   figures: bench_throughput_mbps=389.4 bench_latency_cycles=8412 synth_cells=89451 die_area_um2=28356 core_area_um2=27613 cell_area_um2=12330 wire_length_um=3.8646e+05 power_mw=31.343 period_ns=1.25 setup_slack_ns=0.027813 hold_slack_ns=0.000289
   SIGNOFF PASS idd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-2
     - release-3
   * - Setup WNS, SS (func)
     - +31.3 ps
     - +27.8 ps
   * - Hold WNS, SS and FF (func and shift)
     - +5.8 ps, -1.2 ps
     - +0.3 ps, +1.7 ps
   * - Worst clock pin slew, TT
     - 68.1 ps (limit 60)
     - 25.8 ps
   * - Port skew
     - 46.4 ps (limit 62.5)
     - 47.4 ps
   * - Die
     - 28,472 µm²
     - 28,356 µm² (goal at most 28,400)
   * - Cells placed, cell area
     - 91,035, 12,333 µm²
     - 90,743, 12,330 µm²
   * - Power on the workload (TT), SRAMs
     - 31.28 mW, 10.94 mW
     - 31.34 mW, 10.94 mW
   * - IR drop, VDD and VSS
     - 0.64%, 0.90%
     - 0.67%, 0.81%
   * - DRC, stock-rule markers not judged
     - 0, 24,522
     - 0, 24,888
   * - Verdict
     - SIGNOFF FAIL, 6 checks
     - SIGNOFF PASS, 29 checks

Worst paths
-----------

Setup at SS runs from the BMU's scaled metrics into the radix-4 minimum, the
plan's widest fan-in::

   Startpoint: u_bmu/u_scale_odd/metric[85]$_DFF_P_
   Endpoint: u_bmu/u_radix4/step_min[0]$_DFF_P_
                                        1.4742   data arrival time
                                        0.0278   slack (MET)

Hold at SS is a scan link from a flop of the SISO's gated tree to a flop of
the output FIFO's gated tree, which is clocked 69 ps later::

   Startpoint: u_scheduler/u_output_pack.beat[6]$_DFFE_PP_
   Endpoint: u_scheduler/u_output_fifo.entry[2][7]$_DFFE_PP_
      0.2976 ^ u_scheduler/u_output_pack.beat[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.3638 v u_scheduler/u_output_fifo.entry[2][7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      0.3666 ^ u_scheduler/u_output_fifo.entry[2][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0003   slack (MET)

Diagnosis
---------

Every miss of release-2 is closed at its cause: the hold at the SRAM chip
enable by the ECO's logic-cell swaps (before the ECO this layout read -11.7 ps
at FF), the clock pin slew by cts-3's tree (the SRAM gate buffers took the
long gate wires off the leaf nets), the die by the fixed outline, and the
framing run by the bench's stimulus order. The scan_en tree passed every slew
and capacitance limit at all corners.

The ECO left 206 endpoints below its 10 ps margin (``6_eco_unmet.rpt``). 184
of them are flop-to-flop paths with no cell between, scan links and the SOVA's
delay lines, which a swap cannot reach. The rest have only cells that were
already swapped. The worst is the scan link above at +0.3 ps. Flat timing at
the top reads hold a few ps worse than the block alone, so these endpoints can
miss there. Reaching them needs delay cells on those nets, which is an ECO with
routing, or a larger hold margin at global route.

Port skew did not move from release-2 to release-3 (46.4 and 47.4 ps), although
cts-3 narrowed the port registers' spread at the tree from 55.6 to 34.1 ps on
placement parasitics. Sign-off's figure therefore rests on other registers or
on the extracted wires, and we have not found which.

Own checks
----------

``make signoff`` of bbb3c80 then ran the own checks with ``make -k``. The
scan shift check stopped before simulating: the netlist held four masters that
its lists did not name (``AO21x1_ASAP7_75t_R`` from the ECO, a
``CKINVDCx14_ASAP7_75t_L`` dummy load of the tree, and an RVT decap and
filler)::

   CHECK FAIL no model and no stub for 4 masters of the netlist: AO21x1_ASAP7_75t_R, CKINVDCx14_ASAP7_75t_L, DECAPx4_ASAP7_75t_R, FILLER_ASAP7_75t_R

None of them is on a shift path, and the check traces every shift path to a
modelled driver, so they were added to the stub list. The check and its
self-test were then run on the same database by hand::

   CHECK PASS 8 chains shifted 1627 cycles
   SELFTEST PASS chain 2 fails and measures 1306 of 1307 flops, the other chains pass

The four-state reset check and its self-tests, the floorplan, pin and SLVT
checks on the final layout (``check_floorplan: all checks passed``, SLVT 0.0%
of 90,743 cells), the bench's latency runs (13 passed, 0 failed) and the
views' checks passed: the LEF against the layout and the spine order (26
passed) with its self-test (6 altered inputs fail), and both timing models
against flat timing (1,204 arcs each at SS and FF within 0.1 ps) with the
self-test that sees one altered arc fail. ``make signoff`` ended with an error
because of the scan shift check alone (93 min for the views, the sign-off
command and the own checks).

Five codewords back to back
---------------------------

The ``workload`` run sends cw0 to cw4 with ``smp_valid`` and ``dec_ready``
held high. Sign-off ran it on the RTL (``bench``) and on the synthesized and the
final netlists (``gatesim``, seed 1 shown; the other seeds and the all-ones
power-up gave the same lines).

.. list-table::
   :header-rows: 1

   * - Codeword
     - RTL
     - Synthesized netlist
     - Final netlist
   * - cw0
     - 8,412
     - 8,412
     - 8,412
   * - cw1
     - 8,412
     - 8,412
     - 8,412
   * - cw2
     - 8,412
     - 8,412
     - 8,412
   * - cw3
     - 8,412
     - 8,412
     - 8,412
   * - cw4
     - 8,412
     - 8,412
     - 8,412

Each codeword finishes 8,412 cycles after its ``smp_last`` beat, against the
bound of 8,600, and the throughput is 389.4 Mb/s.
