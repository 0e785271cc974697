eco-1: hold and slew ECO by buffers and incremental routing
===========================================================

release-1 missed hold by 1.3 ps on one SRAM data input at FF and slew by
3.4 ps on one pin of the ``scan_en`` fanout at SS. This first ECO ran at the
start of the fill step on release-1's routed database (``5_2_route.odb``), on
6 threads. It extracted the wires, repaired slew within 5% of the limit and
hold below the 10 ps margin, legalized, destroyed the wires of every net that
touched a new, moved or resized cell, closed the incremental global route and
called the detailed router::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 358 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 339 hold buffers.
   [INFO FLW-0971] 1675 nets routed again
   [INFO DRT-0184] Done with 368471 vertical wires in 8 frboxes and 250298 horizontal wires in 5 frboxes.
       Completing 60% with 1418376 violations.
       elapsed time = 00:19:19, memory = 31058.77 (MB).

The router took every net's guide again, not only the 1,675 touched ones, and
routed over the wires that were kept, so its first iteration counted 1.4
million violations at 60% and 31 GB. We stopped it at 22 minutes. A whole new
detailed route would cost the 1 h 37 min of release-1, so this kind of ECO was
dropped for this pass, and eco-2 mends hold without moving any wire. The
slew miss needs a stronger driver, whose footprint differs, so it went to the
flow instead (route-6).
