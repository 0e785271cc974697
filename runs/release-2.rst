release-2: make signoff of the frozen RTL with the scripted ECO
===============================================================

``make signoff`` ran on a clean checkout of commit c5618fb with an empty build
folder, 8 threads for the flow and ``-j 8`` for the sign-off command, from
10:26. It was the first full run of the frozen RTL with the hold ECO inside
the final report, the 10% slew margin and the scan ports in the functional
SDC. The outline still followed the netlist at the floorplan. Other runs
shared the machine with it, so the times are longer than release-1's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 7 min 25 s
   * - Floorplan and placement
     - 10 min 20 s
   * - Clock tree and repair
     - 7 min 39 s
   * - Global route and repair
     - 20 min 15 s
   * - Detailed route
     - 1 h 52 min 45 s
   * - Fill, ECO and final report
     - 14 min 25 s
   * - Sign-off command
     - 51 min

What the tools said
-------------------

::

   SIGNOFF FAIL idd_slice (not signed off): 23 passed; failed: gatesim, rtl, slack, clocks, electrical, goals
   fail synth/test=framing: fails from seed2, seed3: BENCH FAIL  2 failed checks in test framing, after: CHECK FAILED  540.569 ns  cycle 432  FRAMING_ERRORS after three stray beats: 0x014 still reads 0x00000001 after 231 ns, waiting for 0x00000003 under mask 0x0000ffff
   fail pending/random: nothing fails under the pending row idd_slice:rtl:random: remove the row
   fail hold/func/FF: -0.001173 ns (at least 0), u_scheduler/bank$_DFFE_PP_/QN to u_sample_ram1/u_ram/ce_in; 1 of 18995 endpoints miss
   fail slew/func/TT: 68.086 ps (at most 60), u_scheduler/u_output_pack.beat_count[4]$_SDFFE_PP0P_/CLK; 1 of 9350 pins over
   fail pending/slew/*/SS: nothing fails under the pending row idd_slice:electrical:slew/*/SS: remove the row
   fail die_area_um2: 28472 (at most 28400)
   figures: bench_throughput_mbps=389.4 bench_latency_cycles=8412 synth_cells=89451 die_area_um2=28472 core_area_um2=27727 cell_area_um2=12333 wire_length_um=3.8519e+05 power_mw=31.28

Diagnosis and fixes
-------------------

* ``rtl`` and ``electrical``: both misses of eco-3 are gone. The netlist of
  the frozen RTL matches it at power-up, and no slew is over its limit at any
  corner. Only their rows in ``signoff/pending`` failed, and they are removed.
* ``slack``: one hold miss of 1.2 ps at FF, from ``u_scheduler/bank`` to the
  chip enable of ``u_sample_ram1``. The ECO of this commit swapped only
  buffers and inverters, and the path had none left that it could swap (181
  cells swapped, hold WNS from -1.1 to -1.2 ps). The ECO now also swaps logic
  cells under a setup guard, which took this database to +4.9 ps (eco-4).
* ``clocks``: one register's clock pin read 68.1 ps at TT against 60 ps, at
  the end of a long wire from its leaf buffer. Placement parasitics of the same
  database read 67.7 ps there. On cts-3's tree (release-3) no register clock
  pin reads more than 45 ps in the same estimate.
* ``goals``: the die of 28,472 µm² came from the outline that followed the
  netlist. The outline is now fixed at 28,356 µm².
* ``gatesim``: the framing run on the synthesized netlist failed for two of
  its seeds, while the final netlist and the RTL passed. This is examined
  separately (see the README's open items).

Port skew passed in both modes at 46.4 ps against 62.5 ps (eco-3: 61.9 ps).
The port registers sat from -35.7 to +21.6 ps
about their mean on placement parasitics after the tree (cts-2).

Own checks
----------

The scan shift check passed on all eight chains (1,627 cycles), and the
same database was used to bring up the scan check's own cell models.
