place-4: outline sized in the flow
==================================

The floorplan hook sized the outline from the netlist of this run::

    [INFO FLW-0906] cells 11828 um2 / (0.53 - 0.0042) = 22496 um2 of rows, + 5119 um2 of SRAM band
    [INFO FLW-0907] core 485 rows x 3905 sites, die {0 0 213.030 133.110}, core {1.080 1.080 211.950 132.030}

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Die
     - 220.32 x 137.70 µm
     - 213.03 x 133.11 µm
   * - Utilization at the floorplan
     - 48.8%
     - 53.1%
   * - Utilization after placement
     - 47.8%
     - 52.0%
   * - clk setup WNS
     - 87.7 ps
     - 65.3 ps
   * - Hold WNS, ideal clocks
     - 20.1 ps
     - 18.6 ps
   * - Global placement overflow
     - 0.1287
     - 0.0948

Timing after detailed placement at SS::

    clk setup WNS 65.3 ps TNS 0.0 ps, 0 failing endpoints
    pclk setup WNS 312.9 ps TNS 0.0 ps, 0 failing endpoints
    hold WNS 18.6 ps (ideal clocks)

The worst path starts at ``u_bmu/iv_q[19]`` and ends at
``u_bmu/u_scale_even/metric[67]``, 25 cells deep: the inverse-variance
register fans out to 28 loads through one ``INVx4``, and the product with the
squared error and its clamp follow in one cycle. Next come the 32-way minimum
in ``u_bmu/u_radix4`` (``step_min``, +78 ps) and the odd-bit scale. The SOVA's
worst endpoint has +172 ps and the SISO's +284 ps. If the clock tree and the
wires take more than the 65 ps left, the BMU owner can register the product
before the clamp, or duplicate ``iv_q`` per branch group.

``make check-floorplan`` passed every check, and the early sign-off run with
the port entries of place-1 gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passing.

A second run from an empty build folder gave the same figures. Its times on
8 threads, with the machine shared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (Yosys, one thread)
     - 6:22
   * - Floorplan, SRAMs, taps, grid and checks
     - 1:09
   * - Global placement
     - 8:57
   * - Repair
     - 0:51
   * - Detailed placement and checks
     - 1:33
   * - check-floorplan
     - 0:11
   * - Early sign-off run
     - 2:11

Not run: the clock tree, hold at the fast corner, routing, extraction and the
grid's IR drop. The scan chains are not stitched, so ``scan_in`` drives
nothing and ``scan_out`` is tied low.
