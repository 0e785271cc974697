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

Every table below names the run that gave it. The tables between the
comment lines ``.. generated: NAME`` and ``.. end generated: NAME`` are
written by ``make notes`` (``doc/figures/notes_tables.py``) from one run's
build folder: the sign-off command's report, the hand-off views, the views'
check, the scan chain file and an OpenSTA reading of the views at SS and FF
(``doc/figures/port_figures.tcl``). The prose around them gives no figure of
its own unless it names the run.

The layout to hand off is that of release 1.3 (see the README for its commit,
its run and its verdict).

.. generated: summary

Sign-off figures of run release-1.3, commit 44aa4e2:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Sign-off verdict
     - SIGNOFF PASS with the release bars: 29 checks passed, 5 not applicable, 0 other
   * - Die
     - 213.03 x 133.11 µm (28,356 µm²)
   * - Setup WNS, SS (func, shift)
     - +26.6, +839.7 ps
   * - Hold WNS, SS and FF (func; shift)
     - +28.8, +7.2 ps; +28.8, +10.0 ps
   * - clk insertion delay, SS and FF
     - 313.7, 198.8 ps
   * - pclk insertion delay, SS and FF
     - 161.6, 96.7 ps
   * - Port skew, clk, SS
     - 31.8 ps (at most 62.5)
   * - Worst clock pin slew, TT
     - 24.0 ps (at most 60)
   * - Power on the workload at TT, of it SRAMs
     - 31.27 mW, 10.94 mW
   * - Static IR drop, VDD and VSS
     - 0.70%, 0.82%
   * - Cells placed and routed, cell area
     - 90,380, 12,299 µm²

.. end generated: summary

The release run had the locked limits beside its checkout, so sign-off's
``lock`` check compared them (``runs/release-1.3.rst``).

Sign-off checks hold with a hold uncertainty of 8 ps on both clocks, so a
path at the worst hold slack above still has 8 ps more before it would miss
with no uncertainty at all. Flat timing across a row of blocks can read hold
worse than each block alone, which is why the flow keeps a hold margin of 10 ps
inside the slice, and the chip team must time the row flat (both netlists and
their SPEFs) before tape-out. No flat timing of the row has been run here. The
block's hold
figures and the endpoints that its ECO could not lift to the flow's 10 ps
margin are listed in the run's record in ``runs/``.


The row
-------

Outline
~~~~~~~

The outline was fixed at RTL freeze, and the floorplan hook holds it as
constants, so that it does not move when a buffer count does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Fixed outline
   * - Die
     - 213.03 x 133.11 µm (28,356 µm²)
   * - Core
     - 210.87 x 130.95 µm
   * - Core inset
     - 1.08 µm (four rows) on every side
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9 mesh, pins on M9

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
eight slices. Each pin is a 0.024 x 0.240 µm shape on the die edge, on the M5
tracks of the slice (0.048 µm pitch, the pin pitch being 42 tracks).

.. generated: south_pins

83 pins, centred 16.044 + 2.016 n µm from the die's west edge (run release-1.3, commit 44aa4e2, abstract):

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 18 12

   * - Pins, west to east
     - n
     - First centre (µm)
     - Last centre (µm)
     - Layer
   * - ``smp_data[0]`` .. ``smp_data[31]``
     - 0 to 31
     - 16.044
     - 78.540
     - M5
   * - ``smp_first``
     - 32
     - 80.556
     -
     - M5
   * - ``smp_last``
     - 33
     - 82.572
     -
     - M5
   * - ``smp_valid``
     - 34
     - 84.588
     -
     - M5
   * - ``smp_ready``
     - 35
     - 86.604
     -
     - M5
   * - ``clk``
     - 36
     - 88.620
     -
     - M5
   * - ``rst_n``
     - 37
     - 90.636
     -
     - M5
   * - ``dec_valid``
     - 38
     - 92.652
     -
     - M5
   * - ``dec_ready``
     - 39
     - 94.668
     -
     - M5
   * - ``dec_first``
     - 40
     - 96.684
     -
     - M5
   * - ``dec_last``
     - 41
     - 98.700
     -
     - M5
   * - ``dec_data[0]`` .. ``dec_data[31]``
     - 42 to 73
     - 100.716
     - 163.212
     - M5
   * - ``dec_parity_errors[0]`` .. ``dec_parity_errors[8]``
     - 74 to 82
     - 165.228
     - 181.356
     - M5

.. end generated: south_pins

The west edge carries the APB and scan pins on M4, from about 6 µm below the
SRAM band southwards, in the order of the *idd_slice interface* document,
section Pin order. The north and east edges carry no pin.

.. generated: west_pins

The west edge carries 101 pins on M4 at a pitch of 0.720 µm (run release-1.3, commit 44aa4e2, abstract). The first, ``pclk``, is centred at y = 84.012 µm, and the last, ``scan_out[7]``, at y = 12.012 µm.

.. end generated: west_pins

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

.. generated: straps

M9 supply pins (run release-1.3, commit 44aa4e2, abstract):

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 14 22

   * - Net
     - Straps
     - Strap k, x from the die's west edge
     - Width
     - y
   * - VSS
     - 10
     - 5.680 + 21.6 k to 7.280 + 21.6 k µm
     - 1.600 µm
     - 1.071 to 132.039 µm
   * - VDD
     - 10
     - 8.880 + 21.6 k to 10.480 + 21.6 k µm
     - 1.600 µm
     - 1.071 to 132.039 µm

.. end generated: straps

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

.. generated: drop

Static drop at 0.7 V (run release-1.3, commit 44aa4e2, sign-off ``ir``):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Slice's own drop
     - Left to the top
   * - VDD
     - 0.70% (4.91 mV)
     - 2.30% (16.1 mV)
   * - VSS
     - 0.82% (5.77 mV)
     - 2.18% (15.2 mV)

.. end generated: drop

The drop is taken at the typical corner (0.7 V) and rests on the SRAM power
estimate (see Power), so the top should keep a reserve on the share left to
it.


Clocks
------

Each clock has its own tree inside the slice, built from its pin. The SRAM
clocks are gated inside the tree (specification, section Clock tree). The
port budgets count from the mean arrival of the clock at the slice's
registers, not from the clock pin, so the top sees each slice as one clock
sink whose insertion delay is that mean arrival.

.. generated: clocks

Clock arrivals (run release-1.3, commit 44aa4e2; own OpenSTA reading, sign-off's mean in parentheses):

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 28 30

   * - Clock
     - Corner
     - Insertion delay
     - All registers (count)
     - Port registers from the mean (spread; count)
   * - clk
     - SS
     - 313.8 ps (313.7)
     - 296.0 to 373.9 ps (9159)
     - -1.4 to +31.8 ps (33.2; 259)
   * - clk
     - FF
     - 198.8 ps (198.8)
     - 183.8 to 231.0 ps (9159)
     - -0.3 to +27.2 ps (27.5; 259)
   * - pclk
     - SS
     - 161.6 ps (161.6)
     - 156.2 to 165.8 ps (203)
     - -5.4 to +4.2 ps (9.6; 194)
   * - pclk
     - FF
     - 96.7 ps (96.7)
     - 91.7 to 100.6 ps (203)
     - -5.0 to +3.9 ps (8.9; 194)

.. end generated: clocks

The insertion delay is the mean arrival over every register of the clock,
flops and SRAMs, from the clock pin driven by the assumed BUFx8. Each
register's arrival is the middle of its early and late arrival, with the 5%
OCV derates. The range over all registers follows. The port registers are
those that a path from an input port ends at or a path to an output port
starts from, clock gates left out, and their range is counted from the mean.
Sign-off holds every port register of ``clk`` to 5% of the period from the
mean (62.5 ps):

.. generated: port_skew

Sign-off's port skew, func mode (run release-1.3, commit 44aa4e2):

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 12 48 12

   * - Clock
     - Corner
     - Skew
     - Limit
     - Register that sets it
     - Port registers
   * - clk
     - SS
     - 31.8 ps
     - 62.5 ps
     - ``u_apb_regs/u_commit.holding_set[50]$_DFF_P_/CLK``
     - 259
   * - clk
     - TT
     - 28.3 ps
     - 62.5 ps
     - ``u_apb_regs/u_status/codewords[11]$_SDFFE_PP0P_/CLK``
     - 259
   * - clk
     - FF
     - 27.2 ps
     - 62.5 ps
     - ``u_apb_regs/u_status/codewords[11]$_SDFFE_PP0P_/CLK``
     - 259
   * - pclk
     - SS
     - 5.4 ps
     - 500.0 ps
     - ``u_apb_regs/taps[1]$_SDFF_PP0_/CLK``
     - 194
   * - pclk
     - TT
     - 5.1 ps
     - 500.0 ps
     - ``u_apb_regs/taps[1]$_SDFF_PP0_/CLK``
     - 194
   * - pclk
     - FF
     - 5.0 ps
     - 500.0 ps
     - ``u_apb_regs/taps[1]$_SDFF_PP0_/CLK``
     - 194

.. end generated: port_skew

.. generated: port_registers

The five earliest and five latest port registers of clk at SS, from the mean (run release-1.3, commit 44aa4e2, own OpenSTA reading; a clock gate's enable is not a port register):

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Arrival
     - Register
     - Port groups
   * - -1.4 ps
     - ``u_bmu/u_scale_even/g_branch[8].square[2]$_DFF_P_``
     - scan in clk
   * - -1.0 ps
     - ``u_bmu/u_predict/magnitude_even[28]$_SDFF_PP1_``
     - scan in clk
   * - -0.4 ps
     - ``u_bmu/u_predict/magnitude_odd[56]$_SDFF_PP1_``
     - scan out clk
   * - +0.9 ps
     - ``u_scheduler/u_siso/parity_errors[5]$_SDFFE_PP0P_``
     - decoded out
   * - +1.3 ps
     - ``u_scheduler/u_siso/parity_errors[3]$_SDFFE_PP0P_``
     - decoded out
   * - +26.6 ps
     - ``u_input_buffer.ram_ce[3]$_SDFF_PN0_``
     - sample in
   * - +26.6 ps
     - ``u_input_buffer.ram_addr[0]$_DFFE_PP_``
     - sample in
   * - +30.9 ps
     - ``u_apb_regs/u_status/codewords[10]$_SDFFE_PP0P_``
     - scan out clk
   * - +30.9 ps
     - ``u_apb_regs/u_status/codewords[11]$_SDFFE_PP0P_``
     - scan in clk
   * - +31.8 ps
     - ``u_apb_regs/u_commit.holding_set[50]$_DFF_P_``
     - scan out clk

.. end generated: port_registers

In release-1.3 the port registers of ``clk`` arrive from 1.4 ps before to
31.8 ps after the mean at SS. Among the latest are the input buffer's SRAM
write registers (``ram_ce``, ``ram_addr``, ``ram_wdata``), which the sample
inputs reach. They sit beside the SRAM pins at the north edge, on a late leaf
of the register tree. A late capture register gives the sample inputs more
setup time and less hold margin than a register at the mean (see the hold
margins below).

The registers on the chip side of the port paths (the spine's flops, the
formatter's flops and the APB bridge) must be clocked at the slice's mean
register arrival. The top balances each of them against the slice's clock pin
plus the insertion delay above, not against the pin. The eight slices are
identical, so one insertion delay serves the row, and the eight ``clk`` pins
are balanced among themselves. The insertion delay falls from SS to FF, and
the top's own delay to its registers scales as well, so the balance must hold
at both corners. What stays unbalanced comes out of the setup slack at SS and
the hold margin at FF (see Port timing).

The hold margin left at the ports is the hold slack of the port paths at FF
with the minimum delays of 0 ps (the last two columns of the port slack table
in Port timing). An input may change that much before the slice's mean
register arrival, and an output changes at least that much after it. Each
margin is counted after the 8 ps hold uncertainty of the constraints.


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
     - func
     - BUFx4
     - 5 fF
   * - ``dec_ready``, ``dec_valid``, ``dec_first``, ``dec_last``,
       ``dec_data``, ``dec_parity_errors``
     - clk
     - 550
     - func
     - BUFx4
     - 15 fF
   * - ``apb_*``
     - pclk
     - 4,500
     - func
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
     - held at 0
     - func
     - BUFx4
     - 10 fF
   * -
     - clk, pclk
     - 4,000
     - shift
     -
     -
   * - ``rst_n``
     - clk
     - 1,250 to the first synchronizer stage, no hold check
     - func
     - BUFx4
     - 10 fF
   * - ``presetn``
     - pclk
     - 1,250 to the first synchronizer stage, no hold check
     - func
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

In the shift mode both clocks run at 10 ns. The sample, decoded and APB ports
and the resets hold still there and are not timed, while ``scan_en`` is timed
against both clocks. No path joins an input and an output of
the sample or decoded ports without a register (specification, section Port
budgets).

The resets are asynchronous. Each enters a two-flop synchronizer in its own
domain, and ``presetn`` a second one in clk, and only the wire from the pin to
each first stage is bounded (1,250 ps, with the clock latency ignored). The top needs no synchronizer of its own
for them, but must deliver a clean level and hold each reset low for at least
two cycles of its clock with both clocks running (*idd_slice interface*
document, section Resets). pclk must also run for at least four pclk cycles
after ``rst_n`` falls, and while software waits for ``apb_irq``, which changes
only on pclk edges.

.. generated: port_slack

Worst port slacks in the functional mode with the budgets above (run release-1.3, commit 44aa4e2, own OpenSTA reading of the hand-off netlist, SPEF and constraints, 8 ps hold uncertainty included):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - Setup SS, inputs
     - Setup SS, outputs
     - Hold FF, inputs
     - Hold FF, outputs
   * - Sample port
     - 238.1 ps
     - 271.0 ps
     - 7.1 ps
     - 135.1 ps
   * - Decoded port
     - 303.9 ps
     - 195.4 ps
     - 13.9 ps
     - 79.3 ps
   * - APB
     - 268.5 ps
     - 268.5 ps
     - 11.5 ps
     - 66.3 ps
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - 468.6 ps
     - 446.6 ps
     - 11.0 ps
     - 54.0 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - 9164.0 ps
     - 9149.2 ps
     - 10.7 ps
     - 66.1 ps
   * - ``rst_n``, ``presetn`` to their first stage
     - 839.7 ps, 996.8 ps
     -
     -
     -

.. end generated: port_slack


Reset, programming and interrupts
---------------------------------

Each slice is an APB3 slave with a 4 KB window (``apb_paddr[11:0]``, byte
addresses), so the top decodes one ``apb_psel`` per slice. Each slice has its
own ``apb_irq``, active high and registered in pclk.

The sequence after power-on is the following:

1. Both clocks run. ``rst_n`` and ``presetn`` are asserted together for at
   least two cycles of their clocks and released in either order. Until the
   third rising ``clk`` edge after that, the port outputs hold power-up
   values, so the sample source must not offer a beat and the formatter must
   not take a decoded beat before that edge.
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

Every flop is a scan flop. Eight chains are stitched by location after
placement, and once the clock tree is built the flops of each chain are
ordered again along the tree, so that consecutive flops share a clock leaf
where they can. No chain mixes domains, and the clock gates' SE pins are on
``scan_en``, so every gate is open while the chains shift.

.. generated: scan

Scan chains (run release-1.3, commit 44aa4e2, ``scan_chains.txt``, 9,356 flops; the longest takes 1,308 shift cycles, 13.08 µs at 100 MHz):

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - clk
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,308
   * - 1
     - clk
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,307
   * - 2
     - clk
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,308
   * - 3
     - clk
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,307
   * - 4
     - clk
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,308
   * - 5
     - clk
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,307
   * - 6
     - clk
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,308
   * - 7
     - pclk
     - ``scan_in[7]``, ``scan_out[7]``
     - 203

.. end generated: scan

The chains are stitched anew in every run, so their lengths and order belong
to one layout.

Each flop's QN drives the next flop's SI, so a chain of N flops inverts its
data N times. The order of every chain, with the inversion rule in its
header, is written beside the final database as ``scan_chains.txt``. The
project's scan shift check (``make scan-shift``, part of ``make signoff``)
shifts all eight chains through the final netlist and requires every measured
length to equal the chain file's; the release run's record gives its result.

The tester shifts at 100 MHz, with ``clk`` and ``pclk`` both at 10 ns, and
all eight chains can shift at once. During the shift the top must hold:

* ``scan_en`` at 1 for the whole shift. The shift mode times it against the
  clock of each register within the scan ports' budget of 4,000 ps, and
  against the other clock within one shift period. The functional mode holds
  it at 0 by case analysis.
* ``rst_n`` and ``presetn`` released (high), as in the scan shift check. A
  reset during the shift was not simulated.
* the functional inputs at a steady value. The check held them at 0.
* the tester's own delay on ``scan_in`` and on ``scan_out`` within 4,000 ps
  each, counted from the mean register arrival of the chain's clock (see Port
  timing).

After a shift and before functional use, both resets are asserted as at
power-on, with ``presetn`` falling at least two clk cycles before ``rst_n``
rises, because the chains leave arbitrary values in the commit handshake.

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

.. generated: power

Power at TT on the workload (run release-1.3, commit 44aa4e2, sign-off ``power``; the workload took 54.5 µs and 1,705 nJ):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - One slice
     - Eight slices
   * - Total
     - 31.27 mW
     - 250.1 mW
   * - Internal
     - 14.22 mW
     - 113.7 mW
   * - Switching
     - 7.17 mW
     - 57.3 mW
   * - Leakage
     - 0.89 mW
     - 7.1 mW
   * - Added SRAM power, 1.5 mW per macro
     - 9.00 mW
     - 72.0 mW
   * - Clock network
     - 5.13 mW
     - 41.1 mW
   * - Sequential
     - 6.49 mW
     - 51.9 mW
   * - Combinational
     - 8.70 mW
     - 69.6 mW
   * - SRAM macros, estimate
     - 10.94 mW
     - 87.5 mW

Of the 90,380 standard cells in the final netlist, 0 are SLVT (0.0%), 90,236 LVT and 144 RVT (run release-1.3, commit 44aa4e2, ``idd_slice.v``).

.. end generated: power

Internal, switching, leakage and the added SRAM power add up to the total,
and so do the clock network, sequential, combinational and SRAM parts. The
eight slices are eight times one slice. The SLVT limit of the requirements is
32% of the cells.

The SRAM figure is an estimate. The SRAM Liberty is typical-only, and
sign-off adds the requirements' 1.5 mW per macro to what that Liberty gives at
the workload's gated activity (the row "Added SRAM power"). The static drop
(see Supplies) rests on the same estimate. Leakage is given at the typical
corner only.


Latency
-------

The requirements' done condition asks that five back-to-back codewords each
finish within 8,600 cycles. The ``workload`` run sends cw0 to cw4 with
``smp_valid`` and ``dec_ready`` held high, and sign-off runs it on the RTL and
on the synthesized and final netlists:

.. generated: latency

Latency of each codeword in cycles, workload run (run release-1.3, commit 44aa4e2, sign-off ``bench`` on the RTL and ``gatesim`` on the netlists, each netlist from seeds 1 to 3 and from all ones):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Codeword
     - RTL
     - Synthesized netlist
     - Final netlist
   * - cw0
     - 8,412
     - 8,412
     - 8,412
   * - cw1
     - 8,412
     - 8,412
     - 8,412
   * - cw2
     - 8,412
     - 8,412
     - 8,412
   * - cw3
     - 8,412
     - 8,412
     - 8,412
   * - cw4
     - 8,412
     - 8,412
     - 8,412

.. end generated: latency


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
   * - ``idd_slice_shift_slow.lib``, ``idd_slice_shift_fast.lib``
     - Timing models at SS and FF in the shift mode, cell ``idd_slice``, with
       arcs on the scan ports and ``scan_en`` only

The committed constraints of the slice source a script that only the
sign-off command installs, and pick the reference register when they are
read. The SDCs in ``build/views`` are their stand-alone translation, for the
final netlist with its SPEF. The timing models are written from each mode's
constraints without port delays and driving cells, in one session per corner
and mode, because the model would otherwise add the driving cell's delay to
every arc, and a session with both corners gives the fast model the slow
clock-to-output.

The shift models are meant for the chip's timing of the scan shift. They
carry these arcs:

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Ports
     - Clock
     - Arcs
   * - ``scan_in[0]`` .. ``scan_in[6]``
     - ``clk``
     - setup and hold
   * - ``scan_in[7]``
     - ``pclk``
     - setup and hold
   * - ``scan_out[0]`` .. ``scan_out[6]``
     - ``clk``
     - clock to output
   * - ``scan_out[7]``
     - ``pclk``
     - clock to output
   * - ``scan_en``
     - ``clk``, ``pclk``
     - setup and hold

The sample, decoded and APB ports and the resets keep their pins but have no
arcs in the shift models. The inputs among them and the resets are held
during the shift (see Scan), and the outputs carry no scan data, so their
timing is taken from the functional models. The arcs of ``scan_en`` bound its
change before the first and after the last shift edge.

``idd_slice_shift.sdc`` leaves ``scan_en`` free, as the shift models do. Held
at 1 by case analysis, it would make OpenSTA pass no rising edge through the
``ICGx1_ASAP7_75t_R`` clock gates, so every register behind a gate would be
unclocked (*Hand-off views and their checks*, section Shift models). A flat
timing of the row in the shift mode must leave it free as well.

``make views-check`` compares each timing model, arc by arc, with flat
timing of the final netlist and SPEF at the same corner and in the same mode
(*Hand-off views and their checks*, section Models against flat timing), and
the abstract with the layout and the interface document's pin order. The
table below covers the functional models:

.. generated: model_check

Largest difference between model and flat timing, in ps (run release-1.3, commit 44aa4e2, ``make views-check``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - Arcs, SS / FF
     - SS
     - FF
   * - Setup
     - 184 / 184
     - 0.001
     - 0.000
   * - Hold
     - 178 / 178
     - 0.000
     - 0.000
   * - Clock to output
     - 176 / 176
     - 0.000
     - 0.000
   * - Port to port
     - 668 / 668
     - 0.000
     - 0.000

.. end generated: model_check

The shift models of run release-1.3 matched flat shift-mode timing on all
221 items at SS and at FF, every arc within 0.001 ps (``make views-check``),
and their ``scan_in`` and ``scan_out`` arcs equal those of the functional
models (*Hand-off views and their checks*, section Results).

The model's arcs count from the slice's clock pin, so they include the
insertion delay. By port group:

.. generated: model_arcs

Model arcs by port group in ps: largest setup / largest hold / clock to output, from the clock pin (run release-1.3, commit 44aa4e2, ``idd_slice_slow.lib`` and ``idd_slice_fast.lib``):

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Ports
     - SS
     - FF
   * - Sample port
     - 83.1 / 240.5 / 715.6 to 727.6
     - 8.9 / 158.8 / 444.6 to 455.5
   * - Decoded port
     - -27.2 / 245.8 / 588.7 to 752.4
     - -38.4 / 159.6 / 348.3 to 442.8
   * - APB
     - 449.0 / 108.5 / 292.9 to 481.1
     - 221.5 / 71.5 / 169.5 to 266.1
   * - ``scan_in[0..6]``, ``scan_out[0..6]``
     - -136.7 / 237.2 / 435.7 to 560.4
     - -116.1 / 156.4 / 264.1 to 338.9
   * - ``scan_in[7]``, ``scan_out[7]``
     - -65.2 / 105.2 / 292.9 to 296.5
     - -45.3 / 69.2 / 168.4 to 169.0

.. end generated: model_arcs

A negative setup arc means that the input may arrive after the edge at the
clock pin, because the capturing registers are clocked later.

The scan chain order (``scan_chains.txt``) stays beside the final database in
the flow's results and is not among the views, so it must be taken from there
with the views of the same run.


What was not checked
--------------------

The following were not checked, and the chip team should plan for them:

* DRC. The kit has no sign-off deck. Sign-off runs the flow's KLayout deck
  on a sample of 10 µm windows, not on the whole die, and does not judge the
  rules that stock blocks also break. The release run's record gives the
  windows it ran on and the markers that it did not judge.
* LVS. The kit has no LVS deck, so no device was extracted from the layout.
  Sign-off holds each cell's layout to its library's and traces the metal and
  vias of the GDS to every pin, supplies included.
* SRAMs. The SRAM views are typical only and the GDS holds no SRAM layout.
  SRAM timing at SS and FF is the typical view with twice the derate (10%),
  and the SRAM power, and so the static drop, are estimates. No DRC or LVS
  has seen the inside of an SRAM.
* The row. Eight slices have not been placed, routed or timed together. The
  timing models were compared with flat timing of the slice alone, not of a
  row, and the port loads are estimates (see Port timing).
* Test. Only the shift is constrained and simulated. No capture mode, test
  patterns or fault coverage exist.
* Power. The drop is static only. Dynamic drop and current density were not
  analysed, and ASAP7 has no antenna rules to check.


Figures computed for these notes
--------------------------------

The tables marked as our own OpenSTA reading come from
``doc/figures/port_figures.tcl``, which ``make notes`` runs once for SS and
once for FF, each in a session of its own. Each session reads what the chip
team receives: the final netlist ``idd_slice.v``, the corner's SPEF and the
stand-alone ``idd_slice_func.sdc``, with the kit's LVT and RVT NLDM libraries
of the corner and the SRAM Liberty, and propagates both clocks. Its mean
arrival is shown beside sign-off's in the clock table. Sign-off extracts its
own parasitics and picks its own reference register at each corner, so its
slacks can differ from these by a few ps.

``doc/figures/notes_tables.py`` then writes every generated table from the
build folder of the named run, and stops on a missing file, figure or report
item, or an unparsed line. With ``--check`` it writes nothing and fails when
the notes differ from what it would write. On release-1.0's build folder it
passed on these notes and failed on a copy in which one scan chain's length
was changed from 1,307 to 1,308.
