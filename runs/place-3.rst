place-3: the RTL moved under a fixed outline
============================================

With the hook mended, the flow placed cleanly, but the RTL had shrunk to 9,358
flops since the outline was sized, and the floorplan check failed::

    FAIL   utilization_floorplan        48.8% (target 53% +- 2)
    pass   utilization_placed           47.8% after placement repair

Timing was comfortable::

    clk setup WNS 87.7 ps TNS 0.0 ps, 0 failing endpoints
    pclk setup WNS 300.0 ps TNS 0.0 ps, 0 failing endpoints
    hold WNS 20.1 ps (ideal clocks)

Three outlines sized by hand had each missed by 3 to 4 points within an hour,
because the units were still changing. The floorplan hook now sizes the
outline from the netlist in the same run, after the scan swap, and the check
holds it to 53% within 1 point. The worst paths were in ``u_bmu/u_radix4``
(``step_min``) and ``u_bmu/u_scale_*``.
