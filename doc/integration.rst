===========================
idd_slice integration notes
===========================

The chip places eight ``idd_slice`` hard macros in a row along the read
channel's sample spine. Each slice is a flat ASAP7 block with six SRAMs, its
own clock trees for ``clk`` and ``pclk``, its own power grid up to M9 and
eight scan chains. These notes give what the chip team needs to place, power,
clock, time, program and test the row. What is seen at the ports is
specified in the *idd_slice interface* document, and we refer to it rather
than repeat it.

Every figure below names the run that gave it:

* release-1, ``make signoff`` on a clean checkout of commit 0809a00,
* eco-3, the hold ECO of commit d811658 on release-1's routed database,
  judged again by the sign-off command,
* release-2, ``make signoff`` on a clean checkout of commit c5618fb, the
  frozen RTL with the ECO, the slew margin and the scan port constraints,
* release-3, the layout of ``make signoff`` on a clean checkout of commit
  7308153 (fixed outline, ``scan_en`` tree, port-register step, ECO on logic
  cells), judged by ``make signoff`` of commit bbb3c80 on the same flow stages.

Release-3 is signed off (SIGNOFF PASS, 29 checks) and is the layout to hand
off. Most tables below were measured on release-2, whose outline was 0.2% larger
and whose tree differs. Release-3's own figures, from its sign-off report:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release-2
     - release-3
   * - Die
     - 213.462 x 133.380 µm
     - 213.03 x 133.11 µm
   * - Setup WNS SS, hold WNS SS and FF
     - +31.3, +5.8, -1.2 ps
     - +27.8, +0.3, +1.7 ps
   * - clk insertion delay, SS and FF
     - 314.7, 199.6 ps
     - 314.6, 199.7 ps
   * - pclk insertion delay, SS and FF
     - 168.4, 101.6 ps
     - 170.5, 103.3 ps
   * - Port skew
     - 46.4 ps
     - 47.4 ps
   * - Power on the workload at TT, of it SRAMs
     - 31.28 mW, 10.94 mW
     - 31.34 mW, 10.94 mW
   * - Static IR drop, VDD and VSS
     - 0.64%, 0.90%
     - 0.67%, 0.81%

The hold margin inside release-3 is thin: 206 endpoints lie below 10 ps, the
worst at +0.3 ps on a scan link. Flat timing of the row must be run before
tape-out (``runs/release-3.rst``).


The row
-------

Outline
~~~~~~~

The outline was fixed at RTL freeze, and the floorplan hook now holds it as
constants. It is the outline of runs release-1 and eco-3.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Fixed outline
     - Release-2
   * - Die
     - 213.03 x 133.11 µm (28,356 µm²)
     - 213.462 x 133.380 µm (28,472 µm²)
   * - Core
     - 210.87 x 130.95 µm
     - 211.302 x 131.220 µm
   * - Core inset
     - 1.08 µm (four rows) on every side
     - 1.08 µm
   * - Signal layers
     - M1 to M7
     - M1 to M7
   * - Supply layers
     - M8 and M9 mesh, pins on M9
     - M8 and M9 mesh, pins on M9

Release-2 ran on commit c5618fb, whose floorplan hook still sized the die
from the netlist, and the frozen netlist gave a die 0.432 µm wider and
0.270 µm taller than the fixed outline, over the goal of 28,400 µm². Its
layout and views are therefore not those of the fixed outline, and its
figures below stand for a layout one row and eight sites larger. The south
pins and the M9 supply pins are placed from the west die edge and the west
core edge, so they lie at the same x in both.

The six SRAMs form a band along the north edge, and the logic fills the
south band where both wide buses enter. No cell or wire of the slice lies
outside the die.

Orientation and pitch
~~~~~~~~~~~~~~~~~~~~~

Every slice is placed R0, with its south edge towards the spine. All eight
then present the same south pins in the same order and the same M9 supply
pins, and each slice's west edge, which carries the APB and scan pins, faces
its western neighbour. A mirrored slice would reverse the spine's pin order
and move its supply pins, and no orientation other than R0 has been placed or
checked.

The row's pitch is set by the chip. Two things bind it:

* The pitch must be a whole number of the M9 strap pitch of 21.6 µm, so that
  one top M9 grid lands on the supply pins of all eight slices (see
  Supplies).
* The gap to the western neighbour must carry the 101 wires that leave each
  slice's west edge on M4 and turn along the row to the APB bus and the test
  routing. The east edge carries no pin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pitch
     - M9 strap pitches
     - Gap between dies
     - Row length, eight slices
   * - 216.0 µm
     - 10
     - 2.97 µm
     - 1,725.03 µm
   * - 237.6 µm
     - 11
     - 24.57 µm
     - 1,876.23 µm

Both pitches are whole numbers of placement sites (0.054 µm) and of M5
tracks (0.048 µm), so when the first slice's south pins lie on the top's M5
tracks, every slice's do. We have not routed the west-edge wires through
either gap.

South pins
~~~~~~~~~~

The sample and decoded buses share the south edge on M5, identical on all
eight slices. Each pin is a 0.024 x 0.240 µm shape on the die edge. Pin n
(n = 0 to 82) is centred 16.044 + 2.016 n µm from the die's west edge, on
the M5 tracks of the slice (0.048 µm pitch, the pin pitch being 42 tracks).

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Pins, west to east
     - n
     - First centre (µm)
     - Last centre (µm)
   * - ``smp_data[0]`` .. ``smp_data[31]``
     - 0 to 31
     - 16.044
     - 78.540
   * - ``smp_first``
     - 32
     - 80.556
     -
   * - ``smp_last``
     - 33
     - 82.572
     -
   * - ``smp_valid``
     - 34
     - 84.588
     -
   * - ``smp_ready``
     - 35
     - 86.604
     -
   * - ``clk``
     - 36
     - 88.620
     -
   * - ``rst_n``
     - 37
     - 90.636
     -
   * - ``dec_valid``
     - 38
     - 92.652
     -
   * - ``dec_ready``
     - 39
     - 94.668
     -
   * - ``dec_first``
     - 40
     - 96.684
     -
   * - ``dec_last``
     - 41
     - 98.700
     -
   * - ``dec_data[0]`` .. ``dec_data[31]``
     - 42 to 73
     - 100.716
     - 163.212
   * - ``dec_parity_errors[0]`` .. ``dec_parity_errors[8]``
     - 74 to 82
     - 165.228
     - 181.356

The west edge carries the 101 APB and scan pins on M4 at a pitch of
0.720 µm, from about 6 µm below the SRAM band southwards, in the order of the
*idd_slice interface* document, section Pin order. The first pin (``pclk``)
is centred at y = 84.300 µm in release-2 and, by the same rule, at 84.012 µm
in the fixed outline, and the last (``scan_out[7]``) lies 72.000 µm below
it. The north and east edges carry no pin.

Keep-outs and routing over the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice uses every layer from M1 to M9 across its die, so the die is a
keep-out for the top's cells and for the top's wires below M8. The abstract
(see Hand-off views) obstructs each layer that the slice uses over the whole
die, apart from the pins. The top reaches the south pins on M5 and the west
pins on M4 from outside the die.

The slice's own M8 and M9 mesh spans the die, and its M9 straps are the
supply pins. Over the slice the top therefore routes only its M9 supply
straps, laid on the slice's M9 pins (see Supplies). Nothing else of the top
crosses the die, signals included, since M8 and M9 carry only power.

The core inset of 1.08 µm holds no rows and no cells. The slice has no
placement halo of its own at the die edge, so the top's halo around each
slice is set by the top's own rules.


Supplies
--------

VDD and VSS reach the slice only through its M9 pins, which are the vertical
M9 straps of the slice's grid. Each is 1.6 µm wide and runs the full core
height, from 9 nm below the core's south edge to 9 nm above its north edge.
Each net has ten straps at a pitch of 21.6 µm, and the two nets' straps lie
1.6 µm apart. M8 carries horizontal straps of the same width and pitch below
them, and M7, M6, M5, M2 and M1 complete the grid down to the rails.

.. list-table::
   :header-rows: 1
   :widths: 16 40 24 20

   * - Net
     - Strap k (k = 0 to 9), x from the die's west edge
     - Centre of strap 0
     - Run
   * - VSS
     - 5.680 + 21.6 k to 7.280 + 21.6 k µm
     - 6.480 µm
     - release-2
   * - VDD
     - 8.880 + 21.6 k to 10.480 + 21.6 k µm
     - 9.680 µm
     - release-2

The straps count from the core's west edge (5.4 µm from it for the first VSS
strap), which lies 1.08 µm from the die edge in every outline, so their x
positions do not depend on the outline's width or height.

The top's grid meets the slice on M9. Each pin takes a top M9 strap of its
own net, of the same width, laid on it over the die. Because the slice's M8
lies under the whole die, the top's M8 straps stop at the die edge, and the
top joins its M8 to these M9 straps outside the slice.

The static drop is measured by sign-off at the slice's workload power, with
each net fed over its ten M9 pins. The drops of the slice and of the top add,
and the requirements (section Targets) allow 3% per rail in all. The share
left to the top is 3% less the slice's own drop.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Rail
     - Slice's own drop
     - Left to the top
     - Run
   * - VDD
     - 0.64% (4.47 mV)
     - 2.36% (16.5 mV)
     - release-2
   * - VSS
     - 0.90% (6.29 mV)
     - 2.10% (14.7 mV)
     - release-2
   * - VDD
     - 0.80% (5.6 mV)
     - 2.20% (15.4 mV)
     - eco-3
   * - VSS
     - 0.96% (6.74 mV)
     - 2.04% (14.3 mV)
     - eco-3

The drop is taken at the typical corner (0.7 V) and rests on the SRAM power
estimate (see Power). Until a run of the fixed outline gives its own figure,
the top should plan on the smaller of the shares above, 2.04% on VSS
(eco-3).


Clocks
------

Each clock has its own tree inside the slice, built from its pin. The SRAM
clocks are gated inside the tree (specification, section Clock tree). The
port budgets count from the mean arrival of the clock at the slice's
registers, not from the clock pin, so the top sees each slice as one clock
sink whose insertion delay is that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 30 30

   * - Clock
     - Corner
     - Insertion delay
     - All registers
     - Port registers
   * - clk
     - SS
     - 314.7 ps
     - 290.4 to 355.6 ps
     - -7.0 to +40.9 ps (47.9 ps)
   * - clk
     - FF
     - 199.6 ps
     - 183.5 to 246.0 ps
     - -4.6 to +46.4 ps (51.0 ps)
   * - pclk
     - SS
     - 168.4 ps
     - 163.0 to 173.4 ps
     - -5.4 to +5.0 ps (10.3 ps)
   * - pclk
     - FF
     - 101.6 ps
     - 97.4 to 105.1 ps
     - -4.2 to +3.5 ps (7.7 ps)

The insertion delay is the mean arrival over every register of the clock
(9,147 on clk and 203 on pclk), from the clock pin driven by the assumed
BUFx8. Each register's arrival is the middle of its early and late arrival,
with the 5% OCV derates. The range over all registers follows. The port
registers are those that a port path starts or ends at (92 on the sample
port, 154 on the decoded port, 14 on the scan ports of clk, 194 on the APB
and 2 on the scan ports of pclk), and their range is counted from the mean,
with the spread in parentheses. The figures are release-2's final
database, by our own OpenSTA reading (see Figures computed for these notes).
The insertion delays equal sign-off's clock arrival figures of release-2.
Sign-off holds every port register to 5% of the period from the mean
(62.5 ps on clk), and read 46.4 ps in release-2 and 61.9 ps in eco-3.

The registers on the chip side of the port paths (the spine's flops, the
formatter's flops and the APB bridge) must be clocked at the slice's mean
register arrival. The top balances each of them against the slice's clock pin
plus the insertion delay above, not against the pin. The eight slices are
identical, so one insertion delay serves the row, and the eight ``clk`` pins
are balanced among themselves. From SS to FF the insertion delay falls by
115.1 ps on clk and 66.8 ps on pclk (release-2). The top's own delay to its
registers scales as well, so the balance must hold at both corners, and what
stays unbalanced comes out of the setup slack at SS and the hold margin at FF
(see below and Port timing).

The hold margin left at the ports is the hold slack of the port paths at
FF with the minimum delays of 0 ps. An input may change that much before the
slice's mean register arrival, and an output changes at least that much after
it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Inputs
     - Outputs
   * - Sample port
     - 11.8 ps
     - 144.6 ps
   * - Decoded port
     - 13.6 ps
     - 81.4 ps
   * - APB
     - 12.9 ps
     - 58.4 ps
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - 11.4 ps
     - 48.0 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - 16.3 ps
     - 67.6 ps

These are release-2's final database at FF in the functional mode, by our
own OpenSTA reading with the flow's parasitics. The input margins are what the
flow's hold repair left above its target of 10 ps, which it keeps for timing
at the chip level. The earliest change of an input (the clock arrival at the
top's launching register plus its shortest path) may therefore lead the
slice's mean register arrival by at most about 11 ps.


Port timing
-----------

Both modes share the drivers, loads and most budgets. A budget is the time
outside the slice, counted from the mean clock arrival at the slice's
registers, and every minimum is 0 ps. The constraints of both modes and the
sign-off configuration hold these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 14 14 16

   * - Ports
     - Clock
     - Budget, max (ps)
     - Modes
     - Driver
     - Load
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data``, ``smp_ready``
     - clk
     - 500
     - func, shift
     - BUFx4
     - 5 fF
   * - ``dec_ready``, ``dec_valid``, ``dec_first``, ``dec_last``,
       ``dec_data``, ``dec_parity_errors``
     - clk
     - 550
     - func, shift
     - BUFx4
     - 15 fF
   * - ``apb_*``
     - pclk
     - 4,500
     - func, shift
     - BUFx4
     - 10 fF
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - clk
     - 500
     - func
     - BUFx4
     - 10 fF
   * -
     - clk
     - 4,000
     - shift
     -
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 500
     - func
     - BUFx4
     - 10 fF
   * -
     - pclk
     - 4,000
     - shift
     -
     -
   * - ``scan_en``
     - none
     - held at 0 (func) or 1 (shift)
     - func, shift
     - BUFx4
     - 10 fF
   * - ``rst_n``
     - clk
     - 1,250 to the first synchronizer stage, no hold check
     - func, shift
     - BUFx4
     - 10 fF
   * - ``presetn``
     - pclk
     - 1,250 to the first synchronizer stage, no hold check
     - func, shift
     - BUFx4
     - 10 fF
   * - ``clk``, ``pclk``
     -
     -
     - func, shift
     - BUFx8
     - 2 fF

The driver is the cell that drives an input (``BUFx4_ASAP7_75t_L`` for a
neighbouring block's register, ``BUFx8_ASAP7_75t_L`` for the end of the
chip's clock tree), and the load hangs on every port. The loads are estimates
of the routes in the row (specification, section Port drivers and loads). A
top route that is longer than that basis must be timed by the top with the
slice's netlist and parasitics.

In the shift mode both clocks run at 10 ns, and the sample, decoded and APB
ports keep their functional budgets. No path joins an input and an output of
the sample or decoded ports without a register (specification, section Port
budgets).

The resets are asynchronous. Each enters a two-flop synchronizer in its own
domain, and only the wire from the pin to the first stage is bounded (1,250
ps, with the clock latency ignored). The top needs no synchronizer of its own
for them, but must deliver a clean level and hold each reset low for at least
two cycles of its clock with both clocks running (*idd_slice interface*
document, section Resets).

The worst setup slack of each group at SS in the functional mode, with the
budgets above, is the following (release-2's final database, our own OpenSTA
reading with the flow's parasitics):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - From the inputs
     - To the outputs
   * - Sample port
     - 135.9 ps
     - 441.2 ps
   * - Decoded port
     - 274.8 ps
     - 150.8 ps
   * - APB (inputs to ``apb_prdata`` included)
     - 250.2 ps
     - 250.2 ps
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - 481.0 ps
     - 449.9 ps
   * - ``rst_n``, ``presetn`` to their first stage
     - 833.4 ps, 980.6 ps
     -


Reset, programming and interrupts
---------------------------------

Each slice is an APB3 slave with a 4 KB window (``apb_paddr[11:0]``, byte
addresses), so the top decodes one ``apb_psel`` per slice. Each slice has its
own ``apb_irq``, active high and registered in pclk.

The sequence after power-on is the following:

1. Both clocks run. ``rst_n`` and ``presetn`` are asserted together for at
   least two cycles of their clocks and released in either order.
2. NEED_COMMIT is then 1 and its interrupt is enabled from reset, so
   ``apb_irq`` rises. ``smp_ready`` stays 0.
3. Software writes TAPS (0x020) and PATTERN_0 to PATTERN_3 (0x040 to 0x04C),
   then CTRL.COMMIT (0x000), and waits until STATUS.COMMIT_PENDING (0x004)
   reads 0, which takes at most 20 pclk cycles.
4. The set is active, NEED_COMMIT falls, and the sample port takes beats.

A new set can be committed at any time. It becomes active in the first cycle
in which the decoder is idle, and no codeword decodes with a mix of two sets.
Staging writes and a second commit answer PSLVERR while a commit is pending.
The register map, the commit and its timing bounds are given in the
*idd_slice interface* document, sections Register file, Commit and Status.

``apb_irq`` is the OR of the IRQ_STATUS bits (0x008) that IRQ_ENABLE
(0x00C) enables. Its sources are NEED_COMMIT (a level, not clearable), a framing error and a
decoded codeword (both sticky, write 1 to clear). See the *idd_slice
interface* document, section Interrupt.

A reset of one domain alone leaves the other domain working:

* ``rst_n`` alone loses the codeword being received and any decoding. The
  decoded output stops between beats, and the next codeword starts with
  ``dec_first``, so the formatter drops a codeword that it has not seen end.
  NEED_COMMIT rises and, with its enable set, raises ``apb_irq``. The staging set is kept, so
  software writes CTRL.COMMIT again and the sample port reopens.
* ``presetn`` alone returns the APB side to its defaults (staging set,
  IRQ_ENABLE, status copies) and ends a pending commit. Decoding, the active
  set and the sample and decoded ports are not touched.

Both are given in full in the *idd_slice interface* document, sections
Resets and Where requests meet, and in the *idd_slice specification*,
sections Resets and Coefficient commit. The top may reset the eight slices
together or one at a time.


Scan
----

Every flop is a scan flop, and eight chains are stitched by location after
placement. No chain mixes domains, and the clock gates' SE pins are on
``scan_en``, so every gate is open while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Chain
     - Clock
     - Ports
     - Flops, release-2
   * - 0
     - clk
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,307
   * - 1
     - clk
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,306
   * - 2
     - clk
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,307
   * - 3
     - clk
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,307
   * - 4
     - clk
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,307
   * - 5
     - clk
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,306
   * - 6
     - clk
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,307
   * - 7
     - pclk
     - ``scan_in[7]``, ``scan_out[7]``
     - 203

The chains are stitched anew in every run, so their lengths and order belong
to one layout. The release-2 lengths are from its ``scan_chains.txt`` (9,350
flops). Release-1 had six chains of 1,308, one of 1,307 and one of 203.
A load of the longest chain takes 1,307 cycles, 13.1 µs at 100 MHz.

Each flop's QN drives the next flop's SI, so a chain of N flops inverts its
data N times. The order of every chain, with the inversion rule in its
header, is written beside the final database as ``scan_chains.txt``. The
scan shift check shifted all eight chains through the final netlist and
passed in release-1, eco-3 and release-2 (1,627 cycles in release-2, every
measured length equal to the chain file's).

The tester shifts at 100 MHz, with ``clk`` and ``pclk`` both at 10 ns, and
all eight chains can shift at once. During the shift the top must hold:

* ``scan_en`` at 1 for the whole shift. Sign-off holds it constant by case
  analysis in both modes, so a change of ``scan_en`` is not timed, and it
  must change only while both clocks are stopped.
* ``rst_n`` and ``presetn`` released (high), as in the scan shift check. A
  reset during the shift was not simulated.
* the functional inputs at a steady value. The check held them at 0.
* the tester's own delay on ``scan_in`` and on ``scan_out`` within 4,000 ps
  each, counted from the mean register arrival of the chain's clock (see Port
  timing).

In the functional mode ``scan_en`` must be 0. The last flop of each chain
still drives its ``scan_out``, which is timed with the sample port's budget.
Only the shift is constrained and checked. No capture mode has constraints,
and no test patterns were generated.


Power
-----

Power is measured by sign-off at the typical corner on the testbench's
workload, five codewords back to back at full rate with every pin's activity
annotated. The spine sends one codeword per 8,704 cycles to each slice, a
little below that rate (specification, section Throughput).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - One slice
     - Eight slices
     - Run
   * - Total
     - 31.28 mW
     - 250.2 mW
     - release-2
   * - Internal
     - 14.31 mW
     - 114.5 mW
     - release-2
   * - Switching
     - 7.09 mW
     - 56.7 mW
     - release-2
   * - Leakage
     - 0.89 mW
     - 7.1 mW
     - release-2
   * - Added SRAM power, 1.5 mW per macro
     - 9.00 mW
     - 72.0 mW
     - release-2
   * - Clock network
     - 5.20 mW
     - 41.6 mW
     - release-2
   * - Sequential
     - 6.44 mW
     - 51.5 mW
     - release-2
   * - Combinational
     - 8.69 mW
     - 69.5 mW
     - release-2
   * - SRAM macros, estimate
     - 10.94 mW
     - 87.5 mW
     - release-2
   * - Total
     - 31.25 mW
     - 250.0 mW
     - eco-3

Internal, switching, leakage and the added SRAM power add up to the total,
and so do the clock network, sequential, combinational and SRAM parts. The
eight slices are eight times one slice. The workload took 54.5 µs and 1,706 nJ
(release-2). The SLVT share is 0.0% of 91,035 cells in release-2 and of
90,641 cells in eco-3, against the requirements' limit of 32%, so the
leakage has no SLVT part.

The SRAM figure is an estimate. The SRAM Liberty is typical-only, and
sign-off adds the requirements' 1.5 mW per macro to what that Liberty gives at
the workload's gated activity, which is 9.0 mW of each slice's SRAM figure.
The static drop (see Supplies) rests on the same estimate. Leakage is given
at the typical corner only.


Hand-off views
--------------

``make views`` writes the hand-off views from the final database into
``build/views``. The eight slices use the same files.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``idd_slice.gds``
     - Final layout. The six ``fakeram_256x64`` cells are empty, because the
       kit has no layout for its SRAMs. The integrator must merge the SRAM
       vendor's layout into that cell before the chip's DRC and LVS.
   * - ``idd_slice.lef``
     - Abstract. M1 to M9 are obstructed over the whole die, apart from each
       pin and one track pitch around it. VDD and VSS are M9 pins.
   * - ``idd_slice.v``
     - Final netlist with the scan chains, without taps, fillers and decaps
   * - ``idd_slice_slow.spef``, ``idd_slice_typical.spef``,
       ``idd_slice_fast.spef``
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so the three agree.
   * - ``idd_slice_func.sdc``, ``idd_slice_shift.sdc``
     - Constraints of each mode, standing alone. The budgets of each clock
       count from an explicit ``-reference_pin``, the register nearest the
       mean arrival at SS and FF, which a comment names with its arrivals.
   * - ``idd_slice_slow.lib``, ``idd_slice_fast.lib``
     - Timing models at SS and FF in the functional mode, cell
       ``idd_slice``, with VDD and VSS as supply pins

The committed constraints of the slice source a script that only the
sign-off command installs, and pick the reference register when they are
read. The SDCs in ``build/views`` are their stand-alone translation, for the
final netlist with its SPEF. The timing models are written from the
functional constraints without port delays and driving cells, in one session
per corner, because the model would otherwise add the driving cell's delay to
every arc, and a session with both corners gives the fast model the slow
clock-to-output.

Release-2 wrote its views with the earlier form of ``make views`` (commit
c5618fb), and its views are of release-2's outline (see The row). That form
differs from the list above in three ways: the SDCs are plain copies of the
committed constraints, which need the sign-off command's script to be read;
the abstract's obstructions cover the bounding box of the slice's shapes
(212.382 x 132.701 µm) rather than the die, and add the implant layers; and
there is one SPEF. The present ``make views`` ran in none of release-1,
eco-3 and release-2.

The scan chain order (``scan_chains.txt``) stays beside the final database in
the flow's results and is not among the views, so it must be taken from there
with the views of the same run.


What was not checked
--------------------

The following were not checked, and the chip team should plan for them:

* DRC. The kit has no sign-off deck. Sign-off runs the flow's KLayout deck
  on a sample of 10 µm windows, not on the whole die, and does not judge the
  rules that stock blocks also break. In release-2 the deck ran on 62 of the
  die's 308 windows and found no marker in the judged rules, while 24,522
  markers in 15 rules that stock blocks break were not judged.
* LVS. The kit has no LVS deck, so no device was extracted from the layout.
  Sign-off holds each cell's layout to its library's and traces the metal and
  vias of the GDS to every pin, supplies included.
* SRAMs. The SRAM views are typical only and the GDS holds no SRAM layout.
  SRAM timing at SS and FF is the typical view with twice the derate (10%),
  and the SRAM power, and so the static drop, are estimates. No DRC or LVS
  has seen the inside of an SRAM.
* The row. Eight slices have not been placed, routed or timed together. The
  timing models were not compared with flat timing of a row, and the port
  loads are estimates (see Port timing).
* Test. Only the shift is constrained and simulated. No capture mode, test
  patterns or fault coverage exist.
* Power. The drop is static only. Dynamic drop and current density were not
  analysed, and ASAP7 has no antenna rules to check.


Figures computed for these notes
--------------------------------

The clock arrivals, port register ranges and port slacks marked as our own
OpenSTA reading were computed on release-2's final database with OpenROAD on
one thread, one corner per session. Each session read the kit's LVT, SLVT
and RVT NLDM libraries of its corner with the SRAM Liberty, the flow's final
SPEF and the committed functional constraints, after ``clock_tree_built``
was set so that the budgets found their reference registers, and propagated
both clocks. The mean arrival of each clock agreed with the one that the
constraints' script computes and with sign-off's figure. Sign-off extracts
its own parasitics, so its slacks can differ from these by a few ps.

