floorplan-1: outline sized from the synthesis netlist
=====================================================

The first synthesis (synth-1) gave 14,370 µm² of standard cells. Counting
every flop as SDFHx1 raised that to 15,073 µm², and we sized the first outline
for 53% of the rows from it: 235.44 x 147.15 µm.

At the floorplan the cells filled only 49.1% of the rows::

    rows 28689.9 std 14084.1 cells 113552 util 49.09

ORFS runs ``repair_timing`` with unbuffering in its floorplan step, ahead of
our hook. It removed most of the 6,432 ``BUFx2`` that ABC had inserted and
resized the rest, which took 6.6% off the cell area. The RTL also changed
between the two runs.

We sized the next outline from the netlist as it stands at the floorplan
instead, after the repair and the scan swap, with the taps counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-1 basis
     - floorplan basis
   * - Cell area used for sizing
     - 15,073 µm²
     - 14,084 µm²
   * - Die
     - 235.44 x 147.15 µm
     - 228.10 x 142.56 µm
   * - Utilization at the floorplan
     - 49.1%
     - 53.0% (computed)

Nothing was placed in this run, so no timing was read.
