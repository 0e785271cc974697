release-1: first full pass, make signoff from a clean checkout
==============================================================

``make signoff`` ran on a clean checkout of commit 0809a00 with an empty build
folder, 8 threads for the flow and ``-j 8`` for the sign-off command. It built
the slice from RTL to GDS, wrote the hand-off views, ran the sign-off command
in both modes at SS, TT and FF, and then the project's own checks. The scan
shift check came from commit 0b064ac, whose ``tests/scan`` and
``tests/require_tools.sh`` were copied into the checkout while the flow ran,
because 0809a00 names the target but predates the script.

The placed database equals place-5 and the tree and global route equal
route-4, figure for figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
   * - Synthesis
     - 5 min 40 s
     - n/a
     - n/a
     - 88,984
   * - Floorplan and placement
     - 9 min 40 s
     - +79.2 ps (ideal clocks)
     - +20.0 ps (SS, ideal)
     - 85,313
   * - Clock tree and repair
     - 4 min 53 s
     - +41.0 ps
     - +5.6 ps
     - 90,115
   * - Global route and repair
     - 15 min 23 s
     - +12.9 ps
     - +7.1 ps
     - 90,641
   * - Detailed route
     - 1 h 37 min
     - n/a
     - n/a
     - 90,641
   * - Fill, final report (OpenRCX), GDS
     - 8 min 20 s
     - +32.0 ps
     - -1.3 ps
     - 90,641
   * - Sign-off command
     - 30 min
     - +32.0 ps
     - -1.3 ps
     - 90,641

Detailed routing converged in seven iterations with no violation left::

   [INFO DRT-0199]   Number of violations = 26289.
   [INFO DRT-0199]   Number of violations = 3001.
   [INFO DRT-0199]   Number of violations = 1948.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 23 checks passed, five failed and ``record``
could not run. Among those that passed are gatesim (24 runs on both netlists),
equiv, crossings (7 of 7), routing (no router marker, open or short), drc (0
violations in the judged rules), lvs (metal traced to every pin, no short or
open), grid, power, ir, clocks, sdc and exceptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause and fix
   * - slack
     - hold/func/FF -0.001272 ns, ``u_input_buffer.ram_wdata[2]`` to
       ``u_sample_ram1/u_ram/wd_in[2]``, 1 of 19,019 endpoints (the same in
       shift)
     - The SRAM clock gate's wire, once routed, clocks that SRAM 98 ps after
       its tap. The hold ECO (eco-2, eco-3) repairs it on the routed database.
   * - electrical
     - slew/func/SS: ``place4797/A`` 0.3234 ns (at most 0.32), the same in
       shift
     - The ``scan_en`` fanout, which met the limit on global-route estimates.
       A stronger driver changes the footprint and needs new wires (eco-1),
       so repair now keeps a 10% slew margin (route-6).
   * - constrained
     - 8 inputs and 8 outputs without delay in func: ``scan_in[*]``,
       ``scan_out[*]``
     - The functional SDC now gives the scan ports the sample port's budget
       (the flow SDC did, sign-off reads the functional one).
   * - structure
     - unread inputs ``apb_paddr[0]``, ``apb_paddr[1]``
     - The registers are word-aligned. Listed under ``[[allow]]`` with that
       reason.
   * - rtl
     - 16 differences in 64 random runs, ``wd_in`` bits 7, 15, ... 63 of both
       extrinsic SRAMs in cycle 0
     - Bit 7 of every extrinsic byte is always 0, and synthesis made the write
       register's bit a constant, while the RTL register starts at a random
       value. The RTL no longer registers that bit (``idd_scheduler``), which
       needs a new layout.
   * - record
     - ``runs/signoff.csv`` has no row for idd_slice
     - Recorded on eco-3's layout.

Power and IR drop
-----------------

The workload run (five codewords back to back, 54.5 µs) annotated 100% of
327,307 pins. Sign-off gives 31.25 mW at TT: internal 14.29, switching 7.08
and leakage 0.89 mW, of which clock 5.17, sequential 6.45, combinational 8.69
and SRAM macros 10.94 mW. The macro figure holds the SRAM Liberty energy at
the workload's gated activity plus the 1.5 mW per macro of the requirements,
so it is an estimate (the SRAM views are typical only). The static drop, fed
over the M9 supply pins, is 0.80% on VDD (5.6 mV) and 0.96% on VSS (6.74 mV),
both at ``u_scheduler/u_siso/_5392_`` below the extrinsic SRAMs, against 3%.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - CHECK PASS, 8 chains (1,308 x 6, 1,307, 203 flops), 1,628 cycles; the
       self-test fails chain 2 as it must
   * - Four-state reset (Icarus)
     - CHECK PASS; both self-tests fail as they must
   * - Floorplan and final layout
     - all checks pass: 53.1% at the floorplan, pins, layers, SLVT 0.0% of
       90,641 cells
   * - Bench on RTL (latency)
     - 12 runs pass, worst latency 8,412 cycles of five back to back

Not run: the DRC deck covered 62 of the die's 308 windows (sign-off's
sampling), and 24,184 markers in 17 rules that stock blocks also break were
not judged. The kit has no LVS deck, so no device was extracted.
