eco-4: the hold ECO with logic cells and a setup guard
======================================================

The ECO's search (``eco_search.tcl`` of commit 7308153) was run in a copy of
release-2's filled database on 4 threads, in a session of its own as in the
flow. Besides buffers and inverters it now swaps other LVT logic cells on a
failing path, never a flop or a clock gate, and only while the cell's worst
setup path keeps 30 ps::

   [INFO FLW-0972] round 1: 366 endpoints below 10 ps, 162 cells swapped, hold WNS 3.7 ps
   [INFO FLW-0972] round 2: 250 endpoints below 10 ps, 26 cells swapped, hold WNS 4.9 ps
   [INFO FLW-0972] round 3: 233 endpoints below 10 ps, 5 cells swapped, hold WNS 4.9 ps
   [INFO FLW-0972] round 4: 228 endpoints below 10 ps, 0 cells swapped, hold WNS 4.9 ps
   [INFO FLW-0974] 228 endpoints left below the hold margin, listed in 6_eco_unmet.rpt

.. list-table::
   :header-rows: 1

   * - Figure (extracted, both corners)
     - before
     - after
   * - Setup WNS SS
     - +31.3 ps
     - +31.3 ps
   * - Hold WNS SS, FF
     - +5.8 ps, -1.1 ps
     - +5.8 ps, +4.9 ps
   * - Endpoints below the 10 ps margin
     - 366
     - 228
   * - Cells swapped to RVT
     - 0
     - 193

The ECO cannot reach the 228 endpoints that are left. On 204 of them the path
runs from one flop's QN straight to the next flop's D or SI, with no cell
between: the links of the scan chains and the SOVA's delay lines of decisions
and metric differences. The other 24 have only cells that were already
swapped. A flop is not swapped, because an RVT flop needs more hold time at
its own inputs and the miss moves to the next flop (cts-3). Only a delay cell
on those nets would reach them, which needs an ECO with routing. The first
lines of the list::

      4.9 ps  u_apb_regs/u_commit.active_set[78]$_DFF_P_/SI                SDFHx1_ASAP7_75t_L
      5.0 ps  u_apb_regs/u_commit.holding_set[139]$_DFF_P_/SI              SDFHx1_ASAP7_75t_L
      5.3 ps  u_sova/delayed_difference[0][897]$_DFF_P_/D                  SDFHx1_ASAP7_75t_L
      6.5 ps  u_sova/delayed_apriori[13][1]$_DFF_P_/D                      SDFHx1_ASAP7_75t_L BUFx2_ASAP7_75t_R

All of them have positive slack at FF, and the worst is 4.9 ps. Flat timing at
the top reads hold a few ps worse than the block alone, so these endpoints are
where the slice's margin for the row of eight is thinnest.
