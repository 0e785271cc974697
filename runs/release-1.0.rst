release-1.0: release 1.0 of idd_slice at commit 0f9266a
=========================================================

Release 1.0 is commit 0f9266a. Its run was made on a fresh clone of that
commit, with an empty build folder and 8 threads for the flow, as the README
gives it:

1. ``make signoff SIGNOFF_FLAGS="--release --record" JOBS=8`` from 17:38 to
   20:35. It built the layout from RTL to GDS, wrote the hand-off views, and
   ran the project's own checks, which all passed. Its sign-off step stopped at
   once, because the sign-off command refuses the two flags together::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. ``signoff run signoff/idd_slice.toml -j 8 --release`` on the same checkout
   and build folder, from 20:39: SIGNOFF PASS with the release bars, 29
   checks passed and 5 not applicable, in 34 min.
3. ``signoff run signoff/idd_slice.toml -j 6 --record`` on a second clone of
   0f9266a, with a copy of the first clone's ``build/flow/results``, from
   20:37: SIGNOFF PASS, 28 checks passed and ``record`` not applicable. It
   wrote ``runs/signoff.csv``, which equals the committed file byte for byte.
4. ``make -o finish signoff SIGNOFF_FLAGS=--release JOBS=8`` in the first
   clone, from 21:53 to 22:40. ``-o finish`` keeps the flow's stages as step 1
   built them, and make ran the views, the sign-off command with the release
   bars (SIGNOFF PASS, 29 checks passed and 5 not applicable) and the own
   checks, which all passed again; make ended with status 0. The integration
   notes' tables check (``notes_tables.py --check``) agreed with this build
   folder afterwards.

A dry run of that command (``make -n``) started the sign-off step for real,
since its recipe line calls ``$(MAKE)``, and it was stopped after about 30
minutes, before step 4 began.

A second ``make signoff SIGNOFF_FLAGS=--release`` in the first clone, started
at 20:37 to run the sign-off step through make, began to redo synthesis and
was stopped within a minute, before it had written a netlist. The stage keep
of commit 0f9266a dated ``clock_period.txt`` a few microseconds after the
synthesis results that ORFS makes from it. Commit 90c0dcd dates every result
of a stage at one instant. The synthesized netlist, the final database and
the GDS that the sign-off runs read were compared byte for byte with the copy
taken before, and are unchanged.

The layout is the one of release-3: ``3_place.odb``, ``4_cts.odb``,
``5_route.odb``, ``6_final.odb``, ``6_final.def``, the ECO's swap list and
the scan chain file are byte-identical to release-3's, and the synthesized
netlist differs only in the source paths of its attributes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (MB = 1,048,576 bytes)
   * - Synthesis
     - 7 min 38 s
     - 499 MB
   * - Floorplan
     - 1 min 16 s
     - 890 MB
   * - Placement
     - 9 min 47 s
     - 1,394 MB
   * - Scan chains, clock tree and repair
     - 6 min 46 s
     - 1,897 MB
   * - Global route and repair
     - 17 min 17 s
     - 2,636 MB
   * - Detailed route (26,613, 3,026, 1,928, 31, 3, 3, 0 violations)
     - 1 h 31 min 50 s
     - 27,564 MB
   * - Fill, ECO, final report and GDS
     - 14 min 33 s
     - 3,623 MB
   * - Hand-off views
     - 12 min 45 s
     -
   * - Own checks
     - 13 min 56 s
     -

What the tools said
-------------------

::

   [INFO FLW-0957] 9350 flops on 8 chains
   [INFO FLW-0966] 258 clk port registers: mean arrival 381.9 ps, from -34.7 to +20.9 ps
   [INFO FLW-0967] 11 leaf groups delayed: mean arrival 383.9 ps, from -15.1 to +19.0 ps
   [INFO FLW-0972] round 1: 323 endpoints below 10 ps, 136 cells swapped, hold WNS -5.2 ps
   [INFO FLW-0972] round 5: 206 endpoints below 10 ps, 0 cells swapped, hold WNS 0.3 ps
   [INFO FLW-0973] 190 cells swapped to RVT
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       17 of 17 items passed
   figures: bench_throughput_mbps=389.4 bench_latency_cycles=8412 synth_cells=89451 die_area_um2=28356 core_area_um2=27613 cell_area_um2=12330 wire_length_um=3.8646e+05 power_mw=31.343 period_ns=1.25 setup_slack_ns=0.027813 hold_slack_ns=0.000289 timed_endpoints=38468 exceptions=18 excepted_endpoints=776 max_delays_ns=1.25
   SIGNOFF PASS idd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make rc=0                                                                 (step 4)

Own checks
----------

The own checks ran in steps 1 and 4, on the final layout, with ``make -k``,
and gave the same lines both times:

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

Hold margin
-----------

The ECO left 206 endpoints below the flow's 10 ps hold margin
(``6_eco_unmet.rpt``), as in release-3; 143 of them end on an SI pin and 63
on a D pin. 184 are flop-to-flop paths with no cell between (129 scan links
into an SI pin, and 55 links of the SOVA's and SISO's delay lines into a D
pin), which a swap cannot reach, and 22 pass only cells that were already
swapped. Sign-off times hold with 8 ps of hold uncertainty, so the worst
endpoint (+0.3 ps at SS) has 8.3 ps before it misses with no uncertainty.

A buffer ECO on the routed database was tried on a copy of the final
database (not part of the flow). Inserting a ``BUFx2_ASAP7_75t_R`` before
each of the 206 endpoints placed legally, but the detailed route that followed
in the same session did not converge: 909,324 violations at 30% of its first
iteration, at 30 GB, and it was stopped. Its log shows why: the incremental
global route handed the router guides for every net (782,518 guides), and
track assignment ran for all of them while their routed wires stayed in
place. A buffer ECO therefore either reroutes the whole block from the kept
guides, at about the cost of the first detailed route (1 h 32 min here), or
needs a router run limited to the new and changed nets.

Two readings on copies of release-1.0's databases, outside the flow, show
where the 206 endpoints come from:

* At global route, after the stage's repair to the 10 ps margin, OpenROAD's
  estimated parasitics put all 206 endpoints between +6.9 and +18.1 ps (133
  of them below 12 ps); after routing and extraction they lie between +0.3
  and +10 ps. The median loss from global route to the routed block is
  2.7 ps, the largest 10.3 ps, on the worst endpoint, whose launch and
  capture flops hang on two different clock gates. A larger margin at global
  route would reach them only at a high price: 3,639 endpoints lie below
  16 ps there, and 9,518 below 20 ps.
* Of the 184 flop-to-flop endpoints, 129 are scan links into an SI pin. Of
  these, 16 join flops under two different clock gates, 110 join flops on
  different leaves of one gate, 2 join flops on different leaves of the
  ungated tree, and 1 joins flops on one leaf. The other 55 are delay-line
  links into a D pin, all between different leaves of one gate. On such a
  link the data path is one flop and a short wire, so its hold slack rests
  on the skew between the two clock leaves. The scan stitch orders flops by
  location before the tree is built, and does not see the leaves.

Port skew
---------

Sign-off's port skew of clk is set by ``u_input_buffer.ram_ce[2]`` at SS,
TT and FF. Every one of the 258 port registers of clk is clocked after the
mean arrival (``doc/integration.rst``, Clocks). The latest are the input
buffer's SRAM write registers (``ram_ce``, ``ram_addr``, ``ram_wdata``), which
sit beside the SRAM pins at the north edge (y = 125 to 127 µm). Their leaf
buffer is driven from a buffer of the register tree's second level about 36
µm west and 40 µm south of it, in the register tree, whose root follows six
delay buffers from the clk pin. Moving their leaf to a higher level of the
tree would bring them towards the mean; the figure is about 15 ps inside its
limit of 62.5 ps.

Worst paths
-----------

Setup at SS (func) runs from the BMU's scaled metrics into the radix-4
minimum, the plan's widest fan-in (sign-off's ``timing/func/SS/setup.rpt``)::

   Startpoint: u_bmu/u_scale_odd/metric[85]$_DFF_P_
   Endpoint: u_bmu/u_radix4/step_min[0]$_DFF_P_
       0.3354 ^ u_bmu/u_scale_odd/metric[85]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.4742 v u_bmu/u_radix4/step_min[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
       1.5466 ^ u_bmu/u_radix4/step_min[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                        0.0278   slack (MET)

Hold at FF (func) is the scan link that is also the worst at SS, from a flop
of the output packer to a flop of the output FIFO's gated tree
(``timing/func/FF/hold.rpt``)::

   Startpoint: u_scheduler/u_output_pack.beat[6]$_DFFE_PP_
   Endpoint: u_scheduler/u_output_fifo.entry[2][7]$_DFFE_PP_
       0.1967 ^ u_scheduler/u_output_pack.beat[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.2319 v u_scheduler/u_output_fifo.entry[2][7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
       0.2279 ^ u_scheduler/u_output_fifo.entry[2][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2359   clock uncertainty
                             -0.0105    0.2254   clock reconvergence pessimism
                              0.0048    0.2302   library hold time
                                        0.0017   slack (MET)


Five codewords back to back
---------------------------

The ``workload`` run sends cw0 to cw4 with ``smp_valid`` and ``dec_ready``
held high. Sign-off ran it on the RTL (``bench``) and on the synthesized and
final netlists (``gatesim``, each from seeds 1 to 3 and from all ones):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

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
