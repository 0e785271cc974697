route-2: SRAM pins on the M4 tracks
===================================

The first pass (route-1) stopped in detailed routing with DRT-0255 on pins of
two SRAMs, after DRT-0419 on every SRAM pin. We took the global-route database of that pass, moved all six SRAMs
12 nm down in a scratch copy so that the pin centres fall on the M4 tracks,
and ran detailed routing on it. The move is not in the flow. It leaves the
SRAMs 12 nm off the north core edge and 12 nm into the row halo, and it shifts
the SRAM rails against the vias that the grid dropped on them.

What the tools said
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Detailed route
     - SRAMs at y = 94.620 um
     - SRAMs at y = 94.608 um
   * - DRT-0419 (no track through a pin centre)
     - 834
     - 0
   * - DRT-0255 in the first pass
     - 13, run stopped at 20%
     - none

The first pass of the router then covered the whole die in 40 min (25.7 GB at
its peak) and left 27,118 violations for the later passes:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     90      0     44      0      0
   EOL                  0   1722      0    168      0     56      0      1      0
   Metal Spacing      102    631      0    949      0     40      0      7      1
   Recheck             23   6034      0   3565      0    519      0     26      0
   Short                0   2179     61    284     12     48      3     13      0
   eolKeepOut           0   9711      0    591      0    235      0      3      0

Of 386,057 um of wire, 143,532 um is on M2 and 146,429 um on M3, against
6,441 um on M5, 10,308 um on M6 and none on M7. Global routing had filled M2 to
44% and M7 not at all with the platform's flat adjustment of 0.25, and most
violations sit on M2.

State
-----

The router was in its second pass when this record was written, and the fill,
final report and GDS steps were queued behind it in the scratch work area.
The routed result is therefore not counted here, and nothing from this copy
goes into the flow.

Open
----

- The SRAM placement itself must put the pins on the tracks (see route-1).
  The 12 nm move here only confirms the cause.
- Global routing should spread the wiring upwards before the next detailed
  route (larger adjustments on M2 and M3 than above, set in a hook before
  global routing), since the first pass leaves most of its violations on a
  crowded M2.
