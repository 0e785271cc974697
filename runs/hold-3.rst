hold-3: why the port paths lose their hold margin after the flow
================================================================

Release 1.2 left 33 functional-mode endpoints below the project's +10 ps hold
target at FF on sign-off's extraction, 26 of them port paths from ``smp_*``.
The flow's own reading after its hold ECO (``6_eco_unmet.rpt``) left only the
four register links into ``write_bits``, so the port paths lost about 5 ps
between the flow and sign-off. This run found the cause. No fix was made.

What was run
------------

``make finish`` of 7336567 (the RTL and flow of a8d097e) in an empty build
folder on 8 threads gave release 1.2's figures again: 90,380 cells, setup
WNS +26.6 ps at SS and hold WNS +6.3 ps at FF in the flow's reading, and the
same four unmet links. The files were not compared byte for byte. It took 2 h 40 min, 1 h 47 min of it in detailed route,
against 1 h 9 min for release 1.2 on the machine of that session.

An OpenROAD session outside the flow then loaded ``6_final.odb`` with the FF
libraries alone, extracted it with the kit's rules, read the functional
constraints as sign-off does (``::clock_tree_built`` set) and printed the
register that the port budgets count from::

   MEANS clk default 1.9877476081398435e-10
   CHOSEN clk,u_sova/metric_step[333]$_DFF_P_/CLK ... 1.9877560014647244e-10
   FROZEN clk {default 2.043437155596628e-10}
   WNS_HOLD 5.144856783397655

Cause
-----

The constraints place every port delay against the register nearest the
mean clock arrival (``at_mean_arrival``). The flow sources them once the tree
is built and writes the register it chose then into every later SDC, so
global route, the hold ECO's search and the final report all count from
``u_sova/u_update/survivor[283]``. On the extracted layout that register's
clk arrives at 204.3 ps at FF, while the mean is 198.8 ps, and sign-off, which
chooses the register again on the final layout with one corner loaded, counts
from one at 198.8 ps. Every clk input path therefore reads 5.6 ps more hold
slack in the flow than in sign-off, which is the loss seen on the 26 port
paths. The session's hold WNS of +5.1 ps equals sign-off's figure of release
1.2.

.. list-table::
   :header-rows: 1

   * - Reference of the clk port budgets, FF
     - Register
     - clk arrival
   * - Flow (chosen after the tree, kept)
     - ``u_sova/u_update/survivor[283]``
     - 204.3 ps
   * - Sign-off (chosen on the final layout)
     - ``u_sova/metric_step[333]``
     - 198.8 ps
   * - Mean of the clk registers
     -
     - 198.8 ps

Next step
---------

The hold ECO's search should read the constraints again after extraction, so
that it counts from the register that sign-off will choose, and the 26 port
paths would then be repaired by the RVT swaps the search already makes. The
four register links into ``write_bits`` run from a flop through an inverter
and an AO21 that are already RVT, so they need a delay cell and an ECO with
routing. Neither was tried here. Any change to the search changes the final
stage, so it needs a new release run.
