route-7: global route of cts-3
==============================

Global route of cts-3's tree on 4 threads took 29 minutes. No layer
overflowed, and repair at global route found two slew violations and 578
hold endpoints and added 547 hold buffers::

   M2              608349        290437           47.74%             0 /  0 /  0
   M3              830421        235011           28.30%             0 /  0 /  0
   Total          3685174        658200           17.86%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - route-4
     - release-2
     - route-7
   * - Setup WNS SS
     - +12.9 ps
     - +6.6 ps
     - +4.0 ps
   * - Hold WNS SS, FF
     - n/a, +7.1 ps
     - +12.2 ps, +9.7 ps
     - +12.9 ps, +6.9 ps
   * - Cells, cell area
     - 90,641, 12,277 µm²
     - 91,035, 12,333 µm²
     - 90,743, 12,330 µm²
   * - Overflow
     - 0
     - 0
     - 0

The worst slew on the scan_en tree, on placement parasitics of this database,
is 163.5 ps at a level-2 input, half the 320 ps limit at SS. Setup at global
route is the thinnest of the three runs, but route-4 and release-1 gained
about 20 ps from global route to the extracted layout, so the next full run
(release-3) was started from this configuration. Detailed routing was not run
here, since release-2's was running and two routers do not fit in memory.
