cts-2: scan_en tree and SRAM gate buffers
=========================================

release-1 missed one slew on the ``scan_en`` fanout, which placement's repair
had buffered by capacitance alone (``input67``, a BUFx8, and 260 buffers
below it). From this run on, ``scan_enable_tree.tcl`` removes those buffers
before the tree and rebuilds the net by location. The run also hung the SRAM
clock gates on a buffer of their own and measured the port registers' clock
arrivals. It started from a fresh synthesis and placement of the frozen RTL
with the fixed outline (213.03 x 133.11 µm), on 4 threads.

What the tools said
-------------------

A first try cut the pins in halves until a cluster held 32 or fewer, which
gave 512 leaves of about 18 pins and a root that drove a single buffer. The
cuts now fall at the share of pins that each side takes::

   [INFO FLW-0982] scan_en: 9368 pins, 260 repair buffers removed
   [INFO FLW-0983] scan_en level 1: 293 x BUFx6f_ASAP7_75t_L, at most 32 loads each
   [INFO FLW-0983] scan_en level 2: 25 x BUFx12f_ASAP7_75t_L, at most 12 loads each
   [INFO FLW-0983] scan_en level 3: 3 x BUFx12f_ASAP7_75t_L, at most 12 loads each
   [INFO FLW-0984] scan_en root drives 3 buffers, 4 buffer levels in all

In release-2's tree the four sample SRAM gates hung straight on
``clknet_2_1_0_clk_regs``, 55.7 to 87.0 µm from its driver, next to ten leaf
buffers. Each group of gates now has a BUFx24 beside that net's driver::

   [INFO FLW-0963] 2 SRAM clock gates (ICGx4_ASAP7_75t_R) on sram_clkbuf_0, driven from clknet_1_1_0_clk_regs beside clkbuf_2_3_0_clk_regs
   [INFO FLW-0963] 4 SRAM clock gates (ICGx4_ASAP7_75t_R) on sram_clkbuf_1, driven from clknet_1_0_0_clk_regs beside clkbuf_2_1_0_clk_regs

Port registers
--------------

We measured the clock arrival at every register on a clk port path at SS on
placement parasitics (258 registers, among them the ends of the seven clk
scan chains). The spread about their mean was -35.7 to +21.6 ps in release-2
and -35.6 to +20.8 ps here. The earliest registers are the scan chains' first
and last flops in the BMU, beside the west pins, on leaves of the SOVA's
gated tree. The latest are the sample registers in the north-west alley, on
leaves whose wires from the level above are long. The SRAM gate buffers did
not move the sample registers, so the gates' load was not what made them late.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree, SS and FF on placement parasitics)
     - release-2
     - cts-2
   * - Setup WNS SS, hold WNS FF
     - +59.7 ps, +6.0 ps
     - +49.1 ps, +9.6 ps
   * - Hold buffers inserted after the tree
     - 3,572
     - 3,244
   * - Worst slew on the scan_en tree (SS, placement parasitics on route-7)
     - not built
     - 163.5 ps at a level-2 input
   * - clk port registers about their mean
     - -35.7 to +21.6 ps
     - -35.6 to +20.8 ps
   * - Cells
     - 90,431
     - 90,171

The scan_en tree and the SRAM gate buffers are kept. The early port registers
are taken up in cts-3.
