route-1: first pass from placement to detailed route
===================================================

This pass started from the placed database of place-3, the latest with the
narrowed BMU when it began (9,358 scan flops, 85,276 cells, placement slack +87.7 ps with ideal
clocks). It ran every back-end setting as committed: chains stitched ahead of
the tree, SRAM clock gates off the clock during the tree, clock wires on M5,
repair at the slow and fast corners with a 10 ps hold margin, and the scan
ports moved to the mean clock arrival after the tree. It stopped in detailed
routing.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Cells
     - Row utilization
   * - Placement (ideal clocks)
     - +87.7 ps
     - +20.1 ps
     - 85,276
     - 47.8%
   * - Clock tree, after repair
     - +58.2 ps
     - +4.3 ps
     - 90,738
     - 50.7%
   * - Global route, after repair
     - no violation
     - +10.0 ps
     - 91,240
     - 50.8%
   * - Detailed route
     - stopped
     -
     -
     -

TNS was 0 at both corners wherever it was reported. No cell is SLVT, and the
only RVT cells are the 18 clock gates. Global routing finished with no
overflow on any layer (M2 at 44% of its capacity, M3 at 26%, M4 at 14%) and
521,814 um of wire. The stock metrics are switched off in the flow settings,
so the global-route row is taken from the repair log, which reports setup and
hold on the global-route parasitics.

Run times on 6 threads: clock tree 5 min 53 s, global route 16 min 28 s (pin
access alone 9 min), detailed route stopped after 17 min 52 s.

Clock tree
----------

The tree has 649 clock buffers and 19 delay buffers, all BUFx24. Register
clock arrival at ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Registers, min to max
     - Mean
     - SRAM clock pins
   * - Slow
     - 307 to 359 ps
     - 333 ps
     - 527 to 548 ps
   * - Fast
     - 191 to 240 ps
     - 210 ps
     - 305 to 320 ps

Each SRAM gate was hung on the nearest ungated leaf (4.2 to 14.8 um from its
driver). The gate is an ICGx1 in RVT and drives the SRAM clock pin (25 fF)
without a buffer, so the SRAMs are clocked about 200 ps after the registers at
the slow corner. Hold repair after the tree started at -201 ps on
``u_extrinsic_ram1/u_ram/wd_in[10]`` and inserted 4,329 buffers. Of the 4,831
hold buffers at global route, 2,085 lead to SRAM inputs, 1,809 to scan inputs,
935 to flop D pins and 2 to SE pins.

Detailed route
--------------

The router stopped in its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net sample_rdata\[225\] in worker of routeBox ( 87780 103740 ) ( 91770 107730 ).
   [ERROR DRT-0255] Maze Route cannot find path of net ext_rdata1\[10\] in worker of routeBox ( 199500 95760 ) ( 203490 99750 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_extrinsic_ram1/ram_clk in worker of routeBox ( 199500 135660 ) ( 203490 137700 ).

All 13 errors are in the workers at the west edges of ``u_sample_ram3`` and
``u_extrinsic_ram1``, where their pins are. Before
that, the router warned on all 834 SRAM pins::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_extrinsic_ram0/u_ram/rd_out[0]

The SRAM pins are 24 nm squares on M4, on a 48 nm grid from the macro origin.
The SRAMs sit flush with the north core edge at y = 94.620 um, which is not a
multiple of the M4 track pitch (48 nm from 12 nm), so every pin centre lies
12 nm off its track. Run route-2 moved the SRAMs 12 nm down in a scratch copy
and routed through these workers without the error.

Open
----

- The SRAM origin must be a multiple of 48 nm in y. With the SRAMs flush with
  the north edge and the core starting at 1.08 um, that needs a core of 8k + 4
  rows (500 or 508 instead of 502), or a placement that snaps the pins to the
  tracks. The outline of place-4 (485 rows) would put the SRAMs at
  y = 90.030 um, 18 nm from a track.
- The SRAMs are clocked 200 ps late. A buffer sized for the SRAM clock pin
  after each gate, or a tap higher in the register tree, should remove most of
  the 2,085 hold buffers in front of the SRAMs.
- The pass was not extracted, so its slack rests on estimated parasitics.
- The per-corner report after global routing was added to the settings after
  this pass and has not run yet.
