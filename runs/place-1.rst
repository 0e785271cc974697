place-1: first placement at the slow corner
===========================================

The die was 228.10 x 142.56 µm. By the time this run synthesized, the RTL had
moved again (100,262 placed cells, 10,054 flops), so the rows were 50.2% full
at the floorplan instead of 53%.

Timing after detailed placement, at SS with ideal clocks, scan flops, clock
gates, 5% derates and the constraints' uncertainty::

    clk setup WNS 33.1 ps TNS 0.0 ps, 0 failing endpoints
    pclk setup WNS 140.5 ps TNS 0.0 ps, 0 failing endpoints
    hold WNS 19.5 ps (ideal clocks)

The worst ``clk`` paths run from ``u_bmu/iv_q`` to
``u_bmu/u_scale_even/metric``, the product of the inverse variance with the
squared whitened error. The ``pclk`` group ends at ``apb_prdata``, which is a
read multiplexer behind the 4.5 ns input budget. Global placement ended with a
routing overflow of 0.0118 and did not need a second routability pass. The run
took 22 minutes on 8 threads: synthesis 7:18, floorplan 1:35, global placement
8:07, repair 2:05, detailed placement and checks 2:31.

The early sign-off run on ``3_place.odb`` passed lock, placement, constrained
and exceptions, and failed sdc::

    fail driver/func: apb_paddr[10], ... driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail load/func: apb_irq, ... no [[timing.port]] gives load_ff (the SDC has 10)
    fail input_delay/shift: apb_paddr[10], ... no [[timing.port]] gives input_ns

The constraints were as intended. The sign-off configuration had no port
entries for the drivers and loads, and none for the shift mode. With entries
that give the values of the flow notes (section Port electricals), the same
run gave SIGNOFF PARTIAL with sdc at 21 of 21.

``check_floorplan`` was also run on a copy of this database with
``smp_data[0]`` and ``smp_data[1]`` swapped. It exited with status 1::

    FAIL   pins_south   83 pins on M5, west to east from 16.044 um at 2.016 um; misplaced: {smp_data[0]} {smp_data[1]}

LVT alone met the placement goal, so no SLVT was loaded.
