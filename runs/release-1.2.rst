release-1.2: release 1.2 of idd_slice at commit de7e250
================================================================

Release 1.2 mends two reset faults of the RTL and times the shift mode with
``scan_en`` free. The RTL changes, so it is a new layout from RTL to GDS and
not an ECO on release 1.1's routed database, for these reasons:

* Release 1.1's routed database was not on this machine. Rebuilding it takes
  as long as a new run, and the ECO would then come on top.
* The mends add six flops (two two-flop synchronizers and two state flops)
  and change logic in the register file, the input buffer and the output
  FIFO. An ECO would have to place them, stitch them into the scan chains and
  route them. The two buffer ECOs on routed databases of this block did not
  converge in detailed routing (``runs/hold-1.rst``, ``runs/hold-2.rst``: over
  900,000 violations at 30% of the first pass).
* A new run rebuilds every result from committed files.

The RTL is frozen again at commit a8d097e.

How it was run
--------------

The layout was built on a fresh clone of a8d097e, with an empty build folder,
an empty home folder and 8 threads for the flow::

   make finish

from 01:11 to 02:20 (1 h 9 min, 4,055 s by the flow's own log), on an otherwise
idle machine apart from short simulations. The later commits up to
de7e250 change no input of any flow stage (the RTL, ``flow/*.mk``, the
stage hooks, the functional and flow SDCs): they change the shift constraints,
the sign-off configuration, the tests, the documents and two scripts that no
stage reads (``flow/views_sdc.tcl``, ``flow/check_modes.tcl``). The clone was
brought to each of them with ``git pull``, and make kept every stage because
its inputs' content was unchanged. There:

* ``signoff run signoff/idd_slice.toml -j 6 --record`` at 132bf30 wrote
  ``runs/signoff.csv``. It gave SIGNOFF PASS with 28 checks passed,
  ``record`` not applicable since the run writes that file.
* ``make signoff SIGNOFF_FLAGS=--release`` at ec4a6da, with the locked limits
  beside the clone, gave SIGNOFF PASS with the release bars (29 checks,
  ``record`` included), but two own checks failed. The scan shift check
  stopped on three masters that the new netlist brings and its lists did not
  hold::

     CHECK FAIL no model and no stub for 3 masters of the netlist: AND5x1_ASAP7_75t_R, NOR3x2_ASAP7_75t_L, XNOR2x2_ASAP7_75t_R

  and the functional model check found two arcs only in the model::

     presetn setup from clk rising, data fall: only in the model
     presetn setup from clk rising, data rise: only in the model

  ``presetn`` now reaches a synchronizer in clk as well as in pclk. Both paths
  fall under its ``set_max_delay`` and share a path group, and the flat search
  took one path per group. Commit de7e250 lists the three masters as stubs
  (none drives a shift path) and holds the flat search to one clock's
  registers at a time. On the same build both checks then passed.
* ``make signoff SIGNOFF_FLAGS=--release`` at de7e250 in the same clone ran
  from 04:03 to 04:39 (35 min 40 s). It wrote the views, gave SIGNOFF PASS
  with the release bars and passed every own check, and make ended with exit
  status 0::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS idd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory (MB = 1,048,576 bytes)
   * - Synthesis
     - 3 min 39 s
     - 498 MB
   * - Floorplan
     - 39 s
     - 889 MB
   * - Placement
     - 5 min 4 s
     - 1,391 MB
   * - Scan chains, clock tree, stitch along the tree and repair
     - 3 min 6 s
     - 1,894 MB
   * - Global route and repair
     - 6 min 29 s
     - 2,632 MB
   * - Detailed route (27,100, 3,051, 1,963, 40, 4, 4, 0 violations)
     - 41 min 27 s
     - 26,897 MB
   * - Fill, ECO, final report and GDS
     - 7 min 11 s
     - 3,593 MB

The faults and their tests
--------------------------

Power-on with a short compute reset. With ``rst_n`` released 0.2 ns after
the second clk cycle and ``presetn`` after 2 or 8 pclk cycles, the clk side
of release 1.1 took a commit request that the APB side had powered up with,
copied the unreset staging set, activated it and cleared NEED_COMMIT before
the register-file reset acted. The clk side now takes no request until it has
seen the register-file reset act and end, watching the ``presetn`` port
through a synchronizer of its own, so that no pclk flop's power-up value can
open the gate. The bench's new ``power_on`` run checks NEED_COMMIT, ``apb_irq``
and a closed sample port after such a power-on, from all ones and from four
random starts at each release. On release 1.1's RTL it failed from all ones
and from seed 3 at both releases::

   CHECK FAILED  82.813 ns  cycle 66  smp_ready is high while NEED_COMMIT is set

Port at the first acting edge. ``smp_ready`` (a flop) and ``dec_valid``
(``count != 0``) kept their value at the third rising edge after ``rst_n``
fell, where the reset already acts. Both are now gated with the synchronized
reset. The bench's port check started its window one cycle late (a value
sampled in cycle N is transferred at edge N + 1). With the window corrected,
release 1.1's RTL failed ``reset_codeword``, ``reset_output`` and
``need_commit``::

   CHECK FAILED  35965.313 ns  cycle 28772  dec_valid is high while the compute logic is in reset
   CHECK FAILED  35965.313 ns  cycle 28772  smp_ready is high while the compute logic is in reset

On the new RTL all 24 bench runs of ``tb/run_bench.sh`` pass. The four-state
check gained the two early releases as well, but in Icarus the unknown
power-up request turns the copy condition unknown, its ``if`` takes the
``else`` branch, and a copy of the RTL without the guard passes them too. They
are kept as knownness checks of that power-on and do not stand for the fault.

The guard closes requests about three clk cycles after ``presetn`` falls, long
before the register-file reset drops a request, so at 800 MHz the commit's
three-cycle check of a dropped request is never reached. Sign-off's mutant 24
(that check's request term stuck at 1) then survived the bench. A run of
``preset_commit`` with clk at 10.1 ns, where the reset reaches the clk side
within the check, catches it, and it is an extra bench run of the sign-off
configuration. At a release only the design's own twelve runs count, and
there mutant 24 survives (29 of 30, above the bar of 26).

Shift mode
----------

The shift constraints no longer hold ``scan_en`` at 1. ``scan_en`` is timed
against each register's own clock with the scan ports' 4,000 ps, the
functional ports are held (false paths from their inputs and to their
outputs), and the resets keep their bound to the first synchronizer stage.
The first sign-off of the layout with these constraints (``signoff run --record``
at c494e37) failed twice::

   FAIL  crossings    8 of 9 items passed
           fail unlisted/shift: 618 crossings with no [[crossing]] entry: apb_paddr[11] (asynchronous) to u_apb_regs.u_taps_gate.u_icg.ENA (pclk), ...
   FAIL  slack        33 of 36 items passed
           fail setup/shift/SS: -3.4649 ns (at least 0), scan_en to u_apb_regs/g_pattern[3].u_pattern_gate.u_icg/SE; 9374 of 28532 endpoints miss

The delay of ``scan_en`` against ``clk`` reached the pclk registers, and the
one against ``pclk`` the clk registers, under the crossing bound of 1,250 ps,
which its 4,000 ps budget cannot meet. A false path there left those
crossings without a bound, which sign-off's ``constrained`` check refuses.
They are now bounded by one shift period (10,000 ps, hold cut). Sign-off took
the untimed functional inputs as asynchronous, and a static crossing entry of
the shift mode lists them with their reason. With both changes ``slack``,
``crossings``, ``constrained``, ``exceptions`` and ``sdc`` passed on the same
layout.

Shift-mode figures on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS (rst_n to its first stage)
     - +839.7 ps
     - +942.5 ps
     - +999.5 ps
   * - Hold WNS
     - +23.5 ps
     - +15.0 ps
     - +6.3 ps
   * - Output setup / hold WNS (scan_out)
     - +5,536.6 / +109.8 ps
     - +5,613.6 / +74.7 ps
     - +5,651.9 / +53.8 ps

No register is left unclocked in either mode. Sign-off's ``constrained``
check reports 0 register clock pins without a clock and 0 unconstrained
endpoints in each mode, and ``make check-modes-final`` passes in both modes on the final database,
while its self-test, with ``scan_en`` held at 1, fails as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - release-1.1
     - release-1.2
   * - Setup WNS, SS (func)
     - +25.0 ps
     - +26.6 ps
   * - Hold WNS, SS / FF (func)
     - +18.0 / +8.5 ps
     - +23.5 / +5.1 ps
   * - Hold WNS, SS / FF (shift)
     - +18.0 / +8.5 ps (gated registers untimed)
     - +23.5 / +6.3 ps
   * - Endpoints below +10 ps of hold, FF (func)
     - 5
     - 33
   * - Port skew, clk, SS (at most 62.5 ps)
     - 48.3 ps
     - 31.8 ps
   * - Worst clock pin slew, TT (at most 60 ps)
     - 28.6 ps
     - 24.0 ps
   * - Static IR drop, VDD / VSS
     - 0.66% / 0.82%
     - 0.70% / 0.82%
   * - Power on the workload, TT
     - 31.38 mW
     - 31.27 mW
   * - Cells at synthesis / placed, cell area
     - 89,451 / 90,558, 12,321 µm²
     - 89,361 / 90,380, 12,299 µm²
   * - Routed wirelength
     - 394,699 µm
     - 394,374 µm
   * - Hold buffers, tree stage / global route (flow)
     - 3,332 / 254
     - 3,189 / 229
   * - Cells swapped to RVT by the ECO (flow)
     - 90
     - 89
   * - DRC, routing
     - 0, 0
     - 0, 0
   * - Detailed route
     - 2 h 1 min, beside other jobs
     - 41 min, on an idle machine

The die, the pins and their order are those of release 1.1. The synthesized
netlist has 90 fewer cells although six flops were added, and the placed
design 178 fewer. The new RTL gave a different placement, so the hold picture
moved as a whole.

Hold margin
-----------

The project's own target of +10 ps of hold at every endpoint is met at SS and
missed at FF by 33 endpoints in the functional mode (7 in the shift mode).
26 of the 33 are port paths from ``smp_*`` into the input buffer (24 into its
SRAM write registers) and 3 from ``scan_in`` into a chain's first flop, all
counted from the register nearest the mean arrival with a minimum input delay
of 0. The other 4 are register links into the scheduler's ``write_bits``::

   5.1 ps  smp_data[12] -> u_input_buffer.ram_wdata[12]/D
   6.3 ps  u_sova/out_word[59] -> u_scheduler/write_bits[52]/D
   6.5 ps  smp_data[6]  -> u_input_buffer.ram_wdata[6]/D
   6.8 ps  smp_data[2]  -> u_input_buffer.ram_wdata[2]/D

The write registers sit on a leaf of the register tree whose arrival at FF is
0.237 ns, 54 ps after the reference register (0.183 ns), so an input that
changes at the reference arrives early for them. The flow's own reading after
its ECO left only four register links below 10 ps (``6_eco_unmet.rpt``,
worst +6.3 ps), so the port paths lost their margin between the flow's
reading and sign-off's. The requirements' hold target (0 ps with 8 ps of
uncertainty) is met at both corners. The project's target stays open, as in
release 1.1, and no fix was tried in this release.

Own checks
----------

The own checks ran after the sign-off command, in the same ``make -k``, on
the final layout::

   CHECK PASS 8 chains shifted 1628 cycles                                  (scan shift)
   SELFTEST PASS chain 2 fails and measures 1307 of 1308 flops, the other chains pass
   CHECK PASS 9412 clk and 1170 pclk samples, 30 APB reads, 0 decoded beats  (four-state reset)
   CHECK PASS 4087 clk and 507 pclk samples, 17 APB reads, 0 decoded beats  (early release, 2 pclk cycles)
   CHECK PASS 4087 clk and 507 pclk samples, 17 APB reads, 0 decoded beats  (early release, 8 pclk cycles)
   SELFTEST PASS fifo_count_reset
   SELFTEST PASS taps_gate_reset
   check_floorplan: all checks passed                                       (utilization 53.3% / 55.2%, SLVT 0.0%)
   CHECK PASS func                                                          (check-modes-final)
   CHECK PASS shift
   SELFTEST PASS shift: scan_en held at 1 was caught
   24 passed, 0 failed                                                      (bench runs, latency 8,412 cycles)
   1206 passed, 0 failed                                                    (functional models, SS and FF)
   221 passed, 0 failed                                                     (shift models, SS and FF)

The LEF check and every self-test of the views' checks passed as well.

Not checked
-----------

* The guard on commit requests was not given to an independent review.
* The four-state check cannot see the power-on fault, as said above.
* DRC ran on the windows that sign-off samples, and 24,464 stock-rule
  markers are not judged. ASAP7 has no LVS deck.
