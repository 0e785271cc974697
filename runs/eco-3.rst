eco-3: hold ECO with the search in its own session
==================================================

eco-2's swaps were right, but the session that wrote the final database had
extracted the wires first, which drops the router's patches, and ten M2 wires
went missing from the GDS. ``eco_swap.tcl`` now starts ``eco_search.tcl`` in
an OpenROAD session of its own. The search loads the filled database, extracts,
finds the swaps exactly as in eco-2 and writes them to ``6_eco_swaps.txt``.
The final report's session applies them with ``swapMaster`` and writes the
final database and DEF before any extraction, as the stock report does. The
run started from release-1's filled database on 6 threads and took 13 minutes
to the GDS. The same 111 cells were swapped, and KLayout read the DEF without
a warning.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-1
     - eco-3
   * - Setup WNS, SS (func)
     - +32.0 ps
     - +32.0 ps
   * - Hold WNS, FF (func and shift)
     - -1.3 ps
     - +5.0 ps
   * - Worst slew, SS
     - 0.3234 ns (limit 0.32)
     - 0.3234 ns (unchanged)
   * - Port skew, clk at SS
     - 61.9 ps (limit 62.5)
     - 61.9 ps
   * - lvs, gds/wires
     - pass
     - pass
   * - Power at TT, workload
     - 31.25 mW
     - 31.25 mW
   * - IR drop, VDD and VSS
     - 0.80%, 0.96%
     - 0.80%, 0.96%
   * - Verdict
     - SIGNOFF FAIL, 5 checks and record
     - SIGNOFF FAIL, rtl and electrical (26 passed)

The project's own checks on this layout: the scan shift check passed on all
eight chains (1,628 cycles), and the floorplan check passed every item (SLVT
0.0% of 90,641 cells). The hand-off views were written from it by
``flow/views.tcl`` (LEF, netlist, SS and FF models), outside ``make``, because
this run was made by hand from release-1's database.

With ``--record``, this run wrote ``runs/signoff.csv``. The two misses stand in
``signoff/pending``: the slew waits for a full run with the slew margin, and
``rtl`` compares this layout, whose RTL still registers the always-zero bit,
so it needs the layout of the frozen RTL. The clk port skew of 61.9 ps sits
0.6 ps inside its limit of 62.5 ps, so a later tree change must be checked
against it.
