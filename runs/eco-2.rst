eco-2: hold ECO by threshold-voltage swaps
==========================================

The LVT buffers and inverters have RVT twins with the same footprint and pins,
and the RVT cells are slower. Swapping them on the failing paths adds hold
delay without moving a cell or a wire. ``eco_swap.tcl`` ran in the final
report's session on release-1's filled database, before the report writes the
final database. It extracted the wires and, in rounds, swapped the first LVT
buffer or inverter on the data path of every endpoint below the 10 ps margin::

   [INFO FLW-0972] round 1: 342 endpoints below 10 ps, 100 cells swapped, hold WNS 5.0 ps
   [INFO FLW-0972] round 2: 255 endpoints below 10 ps, 9 cells swapped, hold WNS 5.0 ps
   [INFO FLW-0972] round 3: 250 endpoints below 10 ps, 2 cells swapped, hold WNS 5.0 ps
   [INFO FLW-0972] round 4: 249 endpoints below 10 ps, 0 cells swapped, hold WNS 5.0 ps
   [INFO FLW-0973] 111 cells swapped to RVT

The 249 endpoints left below the margin have no LVT buffer or inverter on
their data path (most are scan inputs fed straight from the previous flop),
and all have positive slack.

Sign-off then passed slack in every mode and corner (36 of 36), but lvs found
ten M2 wires of the database missing from the GDS, and KLayout's DEF reader
warned about the same places (``Joining path ... because of short-edged begin
or end segments``). ``extract_parasitics`` had run in the session that then
wrote the final database and DEF, and it drops the router's patches. eco-3
moves the search into a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - eco-2
   * - Hold WNS, FF (flow extraction)
     - -1.3 ps
     - +5.0 ps
   * - Setup WNS, SS and FF
     - +32.0 ps, +384.6 ps
     - +32.0 ps, +380.9 ps
   * - Sign-off slack
     - 34 of 36 items
     - 36 of 36 items
   * - Sign-off lvs, gds/wires
     - pass
     - 10 wires missing from the GDS
