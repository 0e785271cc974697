place-2: crash in the placement hook
====================================

The outline was re-sized to 220.32 x 137.70 µm for the netlist of the time.
A first attempt placed the previous floorplan, because ORFS tracks neither
``config.mk`` nor the hooks, and we stopped it. ``flow.mk`` now restarts the
floorplan when the settings or a floorplan hook are newer than its database,
and detailed placement when the placement hook is.

The second attempt reached detailed placement, and the timing report in
``place_checks.tcl`` then crashed OpenROAD::

    Signal 11 received
     2# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, ...>)

The hook kept the failing paths of one ``find_timing_paths`` call while it
made a second call for the worst path, and the second search frees the paths
of the first. place-1 had no failing endpoint, so its list was empty and the
fault did not show. The hook now reads every path before the next search.

The slack of this run was not read, since the report was not written.
