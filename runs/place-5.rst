place-5: SRAM pins on the M4 tracks
===================================

The first back-end pass (route-1) stopped in detailed routing on pins of
``u_sample_ram3`` and ``u_extrinsic_ram1``::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_extrinsic_ram0/u_ram/rd_out[0]
   [ERROR DRT-0255] Maze Route cannot find path of net ext_rdata1\[10\] in worker of routeBox ( 199500 95760 ) ( 203490 99750 ).

The SRAM pins are 24 nm squares on M4, 60 nm above the macro origin and then
on a 288 nm pitch. The M4 tracks start at 12 nm with a 48 nm pitch, so a pin
centre lies on a track only when the macro origin is a multiple of 48 nm. Flush
with the north core edge the origin was 94.620 µm (12 nm off) in place-3 and
90.030 µm (30 nm off) in place-4. A scratch copy of route-1 with the SRAMs
moved by 12 nm routed through the failing workers.

``flow/macros.tcl`` now reads the M4 track grid and lowers the band by the
remainder, and the floorplan checks accept the band within one M4 track of the
north edge. The band moved 30 nm down. This run is the CI run of the commit
that made the change, from a clean checkout on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - SRAM origin y
     - 90.030 µm
     - 90.000 µm
   * - clk setup WNS, SS, ideal clocks
     - +65.3 ps
     - +79.2 ps
   * - pclk setup WNS
     - +312.9 ps
     - +310.9 ps
   * - Hold WNS, ideal clocks
     - +18.6 ps
     - +20.0 ps
   * - Utilization at the floorplan, after placement
     - 53.1%, 52.0%
     - 53.1%, 52.0%
   * - Global placement overflow
     - 0.0948
     - 0.0996

The slack moved by 14 ps although the netlist and outline are unchanged,
because global placement started from other macro positions. The area column
of the runs table is here the standard cells and taps of the placed database
(11,682 µm²). The routed effect of the change is not measured yet: the second
back-end pass was still in its first detailed-routing iteration, with 27,118
violations mostly on M2, when this record was written.
