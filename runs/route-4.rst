route-4: SRAM clock gates one level above the leaves
====================================================

route-3 showed why the SRAM inputs took about 14 hold buffers each. The post-CTS
hook hung each SRAM clock gate, an ICGx1, on the nearest register leaf net, and
the gate then drove the 26 fF SRAM clock pin with a 170 ps slew. At the fast
corner the SRAM clock arrived 135 ps after the flop that writes it, and the
SRAM asks for 50 ps of hold on top::

   203.54 ^ clkbuf_leaf_18_clk_regs/Y            (launching flop, route-3)
   253.18 ^ clkbuf_leaf_21_clk_regs/Y
   333.04 ^ u_extrinsic_ram0/u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 169.84
   340.50 ^ u_extrinsic_ram0/u_ram/clk

The fix in flow/cts_repair.tcl hangs each gate on the nearest net that drives
leaf buffers, one level above the leaves, so that the gate's delay takes the
place of a leaf buffer, and swaps the gate to ICGx4. Both are done after the
tree is built, as before. The same path in route-4::

   206.67 ^ clkbuf_leaf_18_clk_regs/Y            (launching flop, route-4)
   192.20 ^ clkbuf_2_2_0_clk_regs/Y
   265.01 ^ u_extrinsic_ram0/u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)   slew 48.98
   272.23 ^ u_extrinsic_ram0/u_ram/clk

The run started from the place-5 database (the same as route-3) on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - SRAM clock after its launching flop (fast)
     - 135 ps
     - 64 ps
   * - Hold buffers on that SRAM data input
     - 14
     - 5
   * - Hold buffers after the tree
     - 4,681
     - 3,652
   * - Clock tree: setup WNS slow, hold WNS fast
     - +41.0 ps, +4.7 ps
     - +41.0 ps, +5.6 ps
   * - Cells after the tree
     - 91,144
     - 90,115
   * - Global route: setup WNS slow, hold WNS fast
     - +12.9 ps, +7.1 ps
     - +12.9 ps, +7.1 ps
   * - Cells after global route
     - 91,640
     - 90,641
   * - Global route overflow
     - 0
     - 0

Global route used 47.7% of M2, 28.2% of M3, 15.2% of M4 and 2.0% of M5. The
SRAM clock is still 64 ps late, mostly the ICGx4's own 73 ps, so a gate two
levels up would balance it. That was not tried, since the nets there lie
farther from the SRAMs. Slack rests on estimated parasitics.

Detailed routing then ran its first iteration on 7 threads (27 min, 25.2 GB
peak) and was stopped there, because the release run of the same commit was
about to route the identical database and both would not fit in memory. The
first iteration's violations lie mostly on M2 and M3, while M5 to M7 carry
almost no wire::

   [INFO DRT-0199]   Number of violations = 26289.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1590      0    159      0     60      0      1
   Metal Spacing      112    549      0    974      0     22      0      8
   Recheck             31   6370      0   3397      0    417      0     24
   Short                0   2236     56    218      4     38      1      9
   eolKeepOut           0   9114      0    549      0    215      0      6
   Total wire length on LAYER M2 = 141665 um.
   Total wire length on LAYER M3 = 147861 um.
   Total wire length on LAYER M4 = 79375 um.
   Total wire length on LAYER M5 = 6912 um.
   Total wire length on LAYER M6 = 12043 um.
   Total wire length on LAYER M7 = 2 um.
