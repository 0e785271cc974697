route-3: clock tree and global route on place-5
===============================================

This pass ran the committed back-end settings on the placed database of
place-5, the first with the SRAM pins on the M4 tracks, on 6 threads. It was
stopped in the first iteration of detailed routing at the end of the session,
so it has no routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - TNS
     - Overflow
     - Cells
     - Time
   * - place-5 (ideal clocks)
     - +79.2 ps
     - +20.0 ps (slow, ideal)
     - 0
     - n/a
     - 85,313
     - n/a
   * - Clock tree, after repair
     - +41.0 ps
     - +4.7 ps
     - 0
     - n/a
     - 91,144
     - 5 min 30 s
   * - Global route, after repair
     - +12.9 ps
     - +7.1 ps
     - 0
     - 0 on every layer
     - 91,640
     - 15 min 24 s

Global route used 47.9% of M2, 28.4% of M3, 15.2% of M4 and almost nothing
above M6. Hold repair after the tree inserted 4,681 buffers, most of them in
front of SRAM inputs and scan inputs as in route-1. No cell is SLVT. Slack
rests on estimated parasitics.

The router's pin access gave no DRT-0419 warning on SRAM pins, against 834 in
route-1, and the first iteration passed 30% with no DRT-0255 error, where
route-1 had stopped. The violations are the first iteration's own, which later
iterations repair::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 4497 violations.

Not run: the rest of detailed routing, fill, GDS, extraction and sign-off.
The M2 load and the hold buffers in front of the SRAMs (the SRAM clock gates
drive their 25 fF clock pins without a buffer, about 200 ps after the
registers) are the next causes to remove before detailed routing of the
whole design.
