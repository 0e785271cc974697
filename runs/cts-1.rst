cts-1: scan port hold after the tree
====================================

We built the clock tree on the placed database of the netlist before the BMU
was narrowed (10,054 scan flops), to bring up the scan stitch and the tree
hooks. The chains were stitched ahead of the tree (7 x 1,389 flops in ``clk``,
331 in ``pclk``), the SRAM clock gates were taken off the clock, and the tree
was built with clock wires estimated on M5. Timing repair then ran at both
corners after the flow constraints were read again.

What the tools said
-------------------

Setup was nearly met after the tree, but hold repair started on almost every
flop::

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 8707 endpoints with hold violations.
           0 | ... | -346.731 | -399529.750 | u_apb_regs/u_status/codewords[1]$_SDFFE_PP0P_/SI

The worst path starts at a port::

   Startpoint: scan_in[3] (input port clocked by clk)
      0.00    0.00 v input external delay
     38.03   52.38 v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
   ...
     72.66  386.13 ^ clkbuf_leaf_30_clk_regs/Y (BUFx24_ASAP7_75t_L)
                               -346.73   slack (VIOLATED)

Diagnosis
---------

The flow constraints give ``scan_en`` and the scan ports a delay against the
ideal ``clk`` edge. After the tree the registers are clocked about 390 ps
later at the slow corner, so a minimum input delay of 0 fails hold by that
much on every SE pin and on the first flop of every chain. The functional
ports do not have this fault because they count from the registers' mean
arrival, and the shift mode's own constraints time the scan ports that way
too. Hold repair would have put about 350 ps of buffers on ``scan_en``.

Fix
---

The post-tree hook reads the flow constraints again and then moves the scan
ports to the mean arrival of their clock (``at_mean_arrival``), with the same
budgets. We stopped the run and measured the same tree again in a separate
session.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree, before repair
     - Scan ports at the ideal edge
     - Scan ports at the mean arrival
   * - Hold WNS, fast corner
     - -346.7 ps
     - -48.5 ps
   * - Hold TNS, fast corner
     - -399.5 ns
     - -10.3 ns
   * - Endpoints within the 10 ps hold margin
     - 8,707
     - 2,185 (1,410 SI, 775 D)
   * - Setup WNS, slow corner
     - -0.7 ps
     - -0.7 ps

The remaining hold misses come from skew between the ungated register tree and
the gated trees (about 60 ps at the fast corner), and were left to repair.

Open
----

- The flow constraints themselves still time the scan ports from the ideal
  edge. They should use ``at_mean_arrival`` as the functional ports do, and the
  override in the post-tree hook can then go.
- This run was stopped in hold repair, so it has no figures after repair.
