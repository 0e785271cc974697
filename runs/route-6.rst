route-6: slew margin at the tree and global route
=================================================

release-1 read one slew miss at sign-off: ``place4797/A`` at 0.3234 ns against
the limit of 0.32 ns, at SS. The pin is one of the buffers on the ``scan_en``
fanout, which ``input67`` (BUFx8) drives. Global route had met the limit on its
own estimates, and the extracted wires then read 1% over. Repair after the tree
and after global route now leaves 10% of every slew limit (``SLEW_MARGIN`` on
the back-end steps in ``flow/backend.mk``).

This run repeated the clock tree and global route from release-1's placed
database on 6 threads, with that margin and with the scan ports constrained in
the functional SDC rather than in the flow SDC and the post-tree hook.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - route-6
   * - Clock tree: setup WNS SS, hold WNS FF
     - +41.0 ps, +5.6 ps
     - +41.0 ps, +5.6 ps
   * - Hold buffers after the tree
     - 3,652
     - 3,652
   * - Slew violations found by repair at global route
     - 0
     - 3 (4 buffers inserted, 1 cell resized)
   * - Global route: setup WNS SS, hold WNS FF
     - +12.9 ps, +7.1 ps
     - +12.9 ps, +7.1 ps
   * - Cells
     - 90,641
     - 90,646
   * - Overflow
     - 0
     - 0

The constraint move changed nothing at the tree, as intended. Detailed routing
of this database was not run in this session, so whether the extracted slew
now meets the limit is open until the next full run.
