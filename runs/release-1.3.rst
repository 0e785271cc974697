release-1.3: hold ECO counted from the register that sign-off picks
===================================================================

Release 1.2 left 33 functional-mode endpoints at FF below the project's
+10 ps hold target, 26 of them port paths from ``smp_*``. Run hold-3 found the
cause. The hold ECO's search read the flow's SDC, which keeps the register
that the port budgets counted from after the tree. On the extracted layout
that register's clk arrives 5.6 ps after the mean at FF, so the search saw
every clk input path 5.6 ps better than sign-off does and left the port paths
alone.

Fix
---

Commit 44aa4e2 changes only the hold ECO search (``flow/eco_search.tcl``).
The RTL, the constraints and every stage up to detailed route are those of
release 1.2.

* The search loads the routed database without an SDC, extracts it, reads the
  SPEF at each corner and only then sources the flow constraints with the
  tree built. ``at_mean_arrival`` therefore chooses its register on the
  extracted wires. With both corners loaded it chose
  ``u_bmu/u_scale_even/metric[10]``, which sign-off also chose at SS. At FF
  sign-off counts from ``u_sova/metric_step[333]`` (198.8 ps), and
  ``metric[10]`` arrives 0.1 ps earlier.
* An endpoint whose path has no LVT cell left can have its launching scan
  flop swapped to the RVT twin. Each such swap is timed and kept only if fewer
  endpoints stay below the margin, hold WNS does not fall and the flop keeps
  30 ps of setup. Four of the links into ``u_scheduler/write_bits`` needed it.
* The scan shift check gained models of the RVT scan flops and three RVT
  logic masters as stubs, since the swaps put them in the netlist.

What was run
------------

``make finish`` of 4ceb2cd in an empty build folder (``build`` linked to a new
folder under ``/var/cache``) on 8 threads, 1 h 5 min, detailed route 40 min 36 s
with 0 violations. Its own final stage ran the old search. In the same clone,
brought to 44aa4e2, ``make signoff SIGNOFF_FLAGS=--release`` redid the final
stage alone (the earlier stages were kept by content), wrote the views, ran
the sign-off command and then the own checks. It ended with exit status 0 in
47 min.

The search's lines::

   [INFO FLW-0975] clk port budgets count from u_bmu/u_scale_even/metric[10]$_DFF_P_/CLK
   fast  setup WNS    403.0 ps  TNS        0.0 ps  hold WNS     -2.9 ps  TNS       -5.2 ps
   [INFO FLW-0972] round 1: 85 endpoints below 10 ps, 85 cells swapped, hold WNS 2.9 ps
   [INFO FLW-0972] round 5: 6 endpoints below 10 ps, 0 cells swapped, hold WNS 6.3 ps
   [INFO FLW-0976] launching flop u_sova/out_word\[59\]$_DFF_P_ to SDFHx1_ASAP7_75t_R: 5 endpoints below the margin, was 6
   [INFO FLW-0976] launching flop u_sova/out_word\[61\]$_SDFF_PN0_ to SDFHx1_ASAP7_75t_R: 2 endpoints below the margin, was 3
   [INFO FLW-0973] 126 cells swapped to RVT

The old search on the same routed database read hold WNS +0.1 ps at FF before
its swaps, against -2.9 ps now, and swapped 89 cells.

The sign-off command gave ``SIGNOFF PASS idd_slice: 29 passed`` with the
release bars, ``lock`` and ``record`` included. Every own check passed: the
scan shift through all eight chains (1,628 cycles) and its self-test, the
four-state check and its self-tests, ``check-final``, ``check-modes-final`` of
both modes and its self-test, the 25 bench runs of ``make latency`` and the
views checks of both modes at SS and FF with their self-tests.

``signoff run --record`` on the same build folder (with its own ``--out``)
then gave ``SIGNOFF PASS idd_slice: 28 passed`` and wrote
``runs/signoff.csv``. Against release 1.2 only the hold slack (0.007232 ns)
and the rounding of the power (31.268 mW) changed.

Results
-------

On sign-off's extraction (``sta.tsv`` of each mode and corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - Setup WNS, SS (func, shift)
     - +26.6, +839.7 ps
     - +26.6, +839.7 ps
   * - Hold WNS, SS (func, shift)
     - +23.5, +23.5 ps
     - +28.8, +28.8 ps
   * - Hold WNS, FF (func, shift)
     - +5.1, +6.3 ps
     - +7.2, +10.0 ps
   * - Endpoints below +10 ps of hold, FF (func, shift)
     - 33, 7
     - 2, 0
   * - RVT cells
     - 107
     - 144
   * - Cells, cell area
     - 90,380, 12,299 µm²
     - 90,380, 12,299 µm²

Port skew (31.8 ps), clock pin slew (24.0 ps), power (31.27 mW) and IR drop
(0.70% and 0.82%) are those of release 1.2, because no cell moved.

Left open
---------

Two port paths stay below the project's +10 ps target at FF::

   7.2 ps  smp_data[29] -> u_input_buffer.ram_wdata[29]/D   BUFx2_R BUFx2_R AO21x1_R
   9.4 ps  smp_last     -> u_input_buffer.framing_error/D  BUFx2_R XNOR2x2_R AOI211x1_R

Every cell on them is RVT already, and a port has no launching flop to swap.
They need a delay cell, which means an ECO with routing. None was tried. The
requirements' hold target is met at both corners in both modes.

At 44aa4e2 the flow's own final report (``6_corner_timing.rpt``) still read
the SDC with the register chosen after the tree and gave +10.0 ps at FF, about
3 ps better than sign-off. Commit f04763c times that report in a session of its
own with the constraints read afresh, as the search does. ``make finish`` of
f04763c in the same build folder (run final-report-1) redid the final stage alone: the search made
the same 126 swaps (``6_eco_swaps.txt`` byte for byte), ``6_final.v`` equals
release 1.3's hand-off netlist byte for byte, and the report now reads::

   slow  setup WNS     26.6 ps  TNS        0.0 ps  hold WNS     28.8 ps  TNS        0.0 ps
   fast  setup WNS    403.0 ps  TNS        0.0 ps  hold WNS      7.1 ps  TNS        0.0 ps
