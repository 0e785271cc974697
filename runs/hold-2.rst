hold-2: two studies on the last hold misses
===========================================

Link margin through one cell
----------------------------

In hold-1 four of the five endpoints left below +10 ps at FF were register
links through one inverter: a flop's QN, one INVx1 and the next flop's D,
with the two flops on different clock leaves. The flow's link margin
(``flow/link_margin.tcl``) covers only links with no cell between the flops,
so these links were repaired to the plain 10 ps margin and lost up to 1.5 ps
at extraction. This run tried the fourth fix that hold-1 left open: the
extra hold uncertainty also on links through one buffer or inverter, and more
of it, 10 ps over the constraints' 8 ps in place of 8.

It was made outside the flow's folders, on 4 threads, from the synthesis,
floorplan and placement of the release run release-1.1 (the same as
release-1.0's). A copy of the committed flow ran the tree stage and global
route with ``flow/link_margin.tcl`` changed in two places: an inverter or
buffer that drives D or SI is looked through to the flop that drives it, and
the uncertainty is 18 ps. The change was not committed. The reading below
loads each global-route database with the link margin taken off and counts
the fast corner's hold endpoints, by the number of cells between launch and
capture (hold buffers included) and by whether the two flops share a leaf.

::

   [INFO FLW-0996] direct 1540 one_cell 1284: 2824 flops fed straight from a flop on another leaf get 18 ps of hold uncertainty in the flow
   [INFO RSZ-0032] Inserted 4699 hold buffers.      (tree stage; release-1.1: 3332)
   [INFO RSZ-0032] Inserted 299 hold buffers.       (global route; release-1.1: 254)
   slow  setup WNS      0.5 ps  TNS        0.0 ps  hold WNS     20.7 ps  TNS        0.0 ps

.. list-table::
   :header-rows: 1

   * - At global route, fast corner, link margin off
     - release-1.1
     - hold-2
   * - Endpoints below 12 ps (links between leaves: direct, one cell)
     - 69 (17, 7)
     - 29 (1, 0)
   * - Endpoints below 14 ps (direct, one cell)
     - 190 (43, 42)
     - 82 (1, 5)
   * - Endpoints below 16 ps (direct, one cell)
     - 2,031 (87, 86)
     - 1,663 (1, 6)
   * - Hold buffers, tree stage and global route
     - 3,332 and 254
     - 4,699 and 299
   * - Cells, cell area
     - 90,558, 12,321 µm²
     - 91,968, 12,424 µm²
   * - Setup WNS at SS
     - +10.5 ps
     - +0.5 ps

The wider margin did what it was meant to do at global route: links between
leaves below 14 ps fell from 85 to 6. It cost 1,412 hold buffers and 10 ps
of setup slack at SS. In release-1.1, sign-off's setup WNS at SS came out
14.5 ps above global route's (+25.0 against +10.5 ps), which would put this
flow near +15 ps against the target of +20 ps. The change was therefore not taken into the
flow, and no detailed route was made. A margin on one-cell links alone, at
8 ps extra as for direct links, was not tried.

Buffer ECO by the tool notes' recipe
------------------------------------

The tool notes give an ECO round on a routed block: incremental global
route, the new cells, the wires of every net whose pins changed destroyed,
the end of the incremental global route, and a detailed route. Unlike the
ECO of hold-1, no guide is cleared, so the router receives guides for every
net. A session of this kind ran on a copy of release-1.1's ``6_final.odb``
on 4 threads, in a memory group of its own, with a script outside the
repository. It read the five endpoints from its own extraction, put a
``BUFx2_ASAP7_75t_L`` in front of each, legalized them with every other cell
locked, and destroyed the wires of the ten nets that they touch::

   STUDY before    8.5 ps u_scheduler/u_siso/delay_line[0][62]$_DFF_P_/D
   STUDY 5 endpoints below 10.0 ps at fast
   [INFO DRT-0157] Number of guides:     784047
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:10:15, memory = 26003.58 (MB).
       Completing 30% with 923206 violations.
       elapsed time = 00:15:39, memory = 30503.55 (MB).

This is the count at which hold-1's ECO was stopped (923,466), so clearing
the other nets' guides was not its cause. The first pass ran over the
whole block at the memory of a full route. The release run's own first pass,
which starts from no wires, counted 4,697 violations at 30%, and its pin
access covered 2,484 pins and 55,960 groups against this session's 2,539
and 55,965, so pin access does not explain the jump. What is left is the
kept wires of the other nets, which the first pass seems to count against
the new routes. That was not examined further, and the session was stopped
at 30%. A route of the whole block from its guides with the five cells in
place, which the tool notes give as the other way, was not tried: it costs
a full detailed route (2 h here).
