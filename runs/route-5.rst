route-5: global-route layer adjustments
=======================================

route-4's first detailed-routing iteration left 21,000 of its 26,289
violations on M2 and most of the rest on M3, while global route had put 47.7%
of M2's capacity to use and 2.0% of M5's, and M6 and M7 carried almost nothing.
This run repeats global route on route-4's clock-tree database with these
adjustments set by a hook before it (``set_global_routing_layer_adjustment``),
so that global route leaves more of M2 and M3 to pin access and sends longer
connections up:

.. list-table::
   :header-rows: 1

   * - Layer
     - route-4
     - route-5
   * - M2
     - 0.25
     - 0.55
   * - M3
     - 0.25
     - 0.40
   * - M4
     - 0.25
     - 0.25
   * - M5 to M7
     - 0.25
     - 0.15

It ran on 4 threads beside the release run, and was judged at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - M2 demand (usage of the reduced capacity)
     - 290,176 (47.7%)
     - 196,554 (58.4%)
   * - M3 demand
     - 234,464 (28.2%)
     - 220,032 (34.6%)
   * - M4 demand
     - 96,766 (15.2%)
     - 178,214 (27.9%)
   * - M5 demand
     - 12,884 (2.0%)
     - 30,224 (4.1%)
   * - M6 demand
     - about 0
     - 29,889 (5.7%)
   * - Overflow
     - 0
     - 0
   * - Setup WNS slow, hold WNS fast
     - +12.9 ps, +7.1 ps
     - +2.1 ps, +9.5 ps
   * - Hold buffers inserted at global route
     - 524
     - 502
   * - Cells
     - 90,641
     - 90,619

M2 demand fell by a third, and the wire moved to M4 to M6. Setup lost 10.8 ps
on the longer vertical detours and the extra vias, and stays met. Detailed
routing of this database was not run in this session, because the release run
was routing the route-4 settings and a second router does not fit in memory
beside it.

release-1 then routed the route-4 settings to no violation in seven
iterations (1 h 37 min), so the adjustments were not kept and the hook is not
in the flow. They remain the first change to try if detailed routing stalls.
