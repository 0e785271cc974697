# idd_slice

`idd_slice` is one slice of a hard-disk read channel's iterative detector,
built as an ASAP7 hard macro for 800 MHz. A pattern-dependent
noise-predictive SOVA detector and an accumulate-code SISO exchange
extrinsics for two fixed global iterations on every 4,096-bit codeword. The
SoC places eight slices in a row along its sample spine. The slice holds
six 256x64 SRAMs (two sample banks and one extrinsic memory), an APB3
register file and full scan.

![Routed layout of idd_slice](runs/routed.png)

The picture is the routed layout of release 1.3 (die 213.03 x 133.11 µm),
drawn from its final DEF by `make picture-routed`. The six SRAMs (dark grey)
stand in a band along the north edge, and the cells below and between them
are coloured by unit: BMU green, SOVA blue, SISO orange, scheduler and output
FIFO purple, register file cyan, input buffer red and other logic grey, with
fill, decap and tap cells in light grey. The APB and scan pins on the west
edge and the pins of both wide buses on the south edge are drawn as ticks
outside the die. `runs/placed.png` shows an earlier placement by unit with
the port registers in black.

## Targets

The figures come from run release-1.3, the release run of commit
44aa4e2 (Release 1.3 below), on sign-off's own extraction.

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 1,250 ps, uncertainty 40 ps (setup) and 8 ps (hold) | setup WNS +26.6 ps (SS); hold WNS +28.8 ps (SS) and +7.2 ps (FF) in the functional mode | release-1.3 | met |
| Shift mode, both clocks at 10 ns | setup and hold at SS and FF | setup WNS +839.7 ps (SS); hold WNS +28.8 ps (SS) and +10.0 ps (FF), with `scan_en` free so that every register is clocked | release-1.3 | met |
| APB clock | 10 ns, uncertainty 200 ps (setup) | inside the slack check above | release-1.3 | met |
| Port budgets (smp 500 ps, dec 550 ps, APB 4.5 ns) | from the mean clock arrival | sign-off `sdc`, `constrained`, `clocks` pass; port skew 31.8 ps of 62.5 | release-1.3 | met |
| Codeword latency, no back-pressure | at most 8,600 cycles | 8,412 cycles for each of five codewords back to back, on RTL and both netlists | release-1.3 (`bench`, `gatesim`) | met |
| Throughput | at least 380 Mb/s | 389.4 Mb/s | release-1.3 | met |
| Starting utilization | 53% of the rows outside SRAMs and halos | 53.3% at the floorplan, 55.2% after placement repair (`make check-final`) | release-1.3 | met |
| Outline | die at most 28,400 µm² (locked goal) | 213.03 x 133.11 µm, 28,356 µm², fixed in the floorplan script | release-1.3 | met |
| SLVT share | at most 32% of cells | 0.0% of 90,380 cells | release-1.3 | met |
| Static IR drop, 1.5 mW per SRAM | at most 3% per rail | VDD 0.70% (4.91 mV), VSS 0.82% (5.77 mV) at 31.27 mW on the workload | release-1.3 | met (SRAM power is an estimate) |
| Slew, capacitance, clock pin slew | Liberty limits, 60 ps at TT on clock pins | all within; worst clock pin 24.0 ps | release-1.3 | met |
| Cell count | about 50,000 (estimate); planned size corrected to about 89,000 (specification, Cell counts) | 89,361 at synthesis, 90,380 placed and routed | release-1.3 | met against the corrected plan; 1.8 times the requirements' estimate |
| DRC, LVS | sign-off `drc`, `lvs` | 0 violations on the sampled windows; metal trace clean | release-1.3 | met, with the limits below |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks with the locked limits compared | release-1.3 | met |

## Release 1.3

Release 1.3 is commit 44aa4e2. It keeps release 1.2's RTL, constraints and
layout up to detailed route, and changes only the hold ECO on the routed
database (`runs/release-1.3.rst`):

- The ECO's search now reads the constraints again after extraction, so the
  port budgets count from the register nearest the mean clock arrival on the
  extracted wires, as in sign-off. Before, it kept the register chosen after
  the tree, whose clk arrives 5.6 ps late at FF (`runs/hold-3.rst`), and left
  the `smp_*` port paths 5.6 ps short.
- An endpoint with no LVT cell left on its path can have its launching scan
  flop swapped to RVT, which is kept only if the count of endpoints below the
  margin falls.

`make finish` of 4ceb2cd with an empty build folder took 1 h 5 min on 8
threads. In the same clone at 44aa4e2, `make signoff SIGNOFF_FLAGS=--release`
redid the final stage alone, wrote the views and gave **SIGNOFF PASS** for
`idd_slice` with the release bars (29 checks passed, `lock` and `record`
included). Every own check passed, and make ended with exit status 0 after
47 min. No cell moved, so the clock, power and IR figures are those of
release 1.2.

| Figure | release-1.2 | release-1.3 |
|---|---|---|
| Hold WNS, SS / FF (func) | +23.5 / +5.1 ps | +28.8 / +7.2 ps |
| Hold WNS, SS / FF (shift) | +23.5 / +6.3 ps | +28.8 / +10.0 ps |
| Endpoints below +10 ps of hold, FF (func / shift) | 33 / 7 | 2 / 0 |
| Setup WNS, SS (func) | +26.6 ps | +26.6 ps |
| Cells swapped to RVT by the ECO | 89 | 126 |

The two endpoints left below +10 ps are port paths (`smp_data[29]` into
`ram_wdata[29]` at +7.2 ps, `smp_last` into `framing_error` at +9.4 ps) whose
cells are all RVT already. The requirements' hold target is met at both
corners in both modes.

## Earlier releases

Release 1.2 (commit de7e250, `runs/release-1.2.rst`) mended two reset faults
of release 1.1's RTL (a power-on that could open the sample port with an
unreset coefficient set, and `smp_ready` and `dec_valid` at the first acting
edge of the compute reset) and timed the shift mode with `scan_en` free. It
was a new layout from RTL to GDS. Its release run gave SIGNOFF PASS with the
release bars, with setup +26.6 ps and hold +23.5 ps (SS) and +5.1 ps (FF),
and left 33 endpoints below the project's +10 ps hold target at FF.

Release 1.1 (commit da7d072, `runs/release-1.1.rst`) kept release 1.0's RTL
and changed the flow: the scan chains are stitched again along the clock
tree, and flops fed straight from a flop on another leaf get more hold
uncertainty while the flow repairs. Its release run gave SIGNOFF PASS with
the release bars, with setup +25.0 ps and hold +18.0 ps (SS) and +8.5 ps (FF).
Its shift-mode timing held `scan_en` at 1 and so left the gated registers
untimed, and its RTL has the two reset faults mended in release 1.2.

Release 1.0 is commit 0f9266a (`runs/release-1.0.rst`). It is rebuilt from
commit 0202b6e in one command, as run repro-1.0 did (about 3 h 45 min on 8
threads, `runs/repro-1.0.rst`):

    git checkout 0202b6e
    make signoff SIGNOFF_FLAGS=--release

Later commits change the flow or the RTL, so they no longer build the layout
of an earlier release.

## What is closed and what is open

Closed:
- All six units and the top are in the RTL at full size. The self-checking
  testbench decodes every codeword bit exact against the reference model.
  Sign-off's `bench`, `gatesim` (every run on both netlists), `coverage`
  (100% of lines and branches) and `mutants` pass. The control survivor is
  proved equivalent by k-induction (`tests/formal`), which the sign-off command
  itself cannot decide.
- Release 1.3 passes every sign-off check in both modes at SS, TT and FF on
  its own extraction, with the release bars, and the project's own checks:
  the scan shift through all eight chains on the project's cell models
  (`tests/scan`), the four-state reset check, the floorplan, pin and SLVT
  checks, the clocked-register check of both modes, the bench's latency runs
  and the hand-off views' checks (`make views-check`), for the functional and
  the shift models.
- Both reset faults of release 1.1 are mended at their cause, each with a
  bench test that fails on release 1.1's RTL (`runs/release-1.2.rst`).
- The hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`), whose tables are written from release-1.3's build
  folder by `make notes`.

Open:
- Hold margin for the row of eight. The flow keeps a hold margin of 10 ps
  inside the block for the row, because flat timing across the row can read
  hold worse than the block alone. Release 1.3 leaves 2 endpoints below it on
  sign-off's extraction, both at FF in the functional mode: the port paths
  from `smp_data[29]` (+7.2 ps) and `smp_last` (+9.4 ps), whose cells are all
  RVT. They need a delay cell and an ECO with routing, which was not tried.
- Release 1.3's own flow report (`6_corner_timing.rpt`, +10.0 ps at FF)
  read port hold about 3 ps better than sign-off (+7.2 ps). Commit f04763c
  reads that report with fresh constraints (+7.1 ps); its final stage was
  rerun and gave release 1.3's netlist byte for byte, but no release run was
  made of it (run final-report-1 in `runs/release-1.3.rst`).
- The third review of the reset and commit plan (`doc/design_review.rst`,
  DR-15 to DR-20) was met by changes to the documents. DR-19 (pclk must run
  while software waits for `apb_irq`) has no test. DR-16 (pclk must run for
  four pclk cycles after `rst_n` falls) has a bench run, `pclk_stop`, that
  cannot fail on the hazard itself in simulation and also passes with pclk
  stopped one edge early. DR-20 (both resets after a shift) is tested by
  `after_shift`. DR-18 (a
  synchronizer that resolves one edge late) is tested at the reset inputs in
  the register-file unit benches only. The top-level bench passes with the
  late model (`tb/run_bench.sh --late-sync`), but its reset inputs never
  change near a clock edge.
- Mutant 24 of sign-off's draw (the commit check's request term stuck at 1)
  is caught only by the extra bench run of `preset_commit` with clk at 10.1
  ns. At 800 MHz the guard on commit requests closes them before the
  register-file reset can drop one, so the design's own twelve runs cannot
  reach that check; at a release they catch 29 of 30.
- The four-state check cannot see the power-on fault of release 1.1, because
  an unknown `if` condition takes its `else` branch in Icarus
  (`tests/fourstate/README.rst`). The bench's `power_on` runs from all ones
  and random starts cover it.
- DRC ran on the windows that sign-off samples, and 24,464 markers in
  stock-block rules are not judged. ASAP7 has no LVS deck, so LVS is a metal
  trace to the cells' pins. SRAM timing and power rest on typical-only
  fakeram views and are estimates.
- The scan shift check shifts only: no capture cycle and one phase between the
  two clocks. No capture mode has constraints.
- The scan shift check names every master of the netlist in its model or stub
  lists, so a new master stops it until it is listed.
- `final_reliability`, `reset_commit`, `after_shift`, `pclk_stop`, the two
  all-ones `power_on` runs and the slow-clock `preset_commit` run are extra
  bench runs of the sign-off configuration (`after_shift` and `pclk_stop`
  came after release 1.3's run):
  they count for sign-off's `coverage` and `mutants` but not at a release,
  and sign-off's `bench` and `gatesim` do not run them. `make latency` runs
  them with the other twelve, and the random-start `power_on` runs as well.
- No flat timing of the row of eight was run.

## RTL freeze

The RTL is frozen at commit a8d097e, which mends the two reset faults found in
release 1.1 (a power-on that opened the sample port with an unreset
coefficient set, and the ports at the first acting edge of the compute reset),
each shown by a bench test that fails on the RTL before it. A later RTL change
needs a reason from a report, a review or a failing test.

## Running

The test command that CI runs is:

    make ci

It runs two groups side by side: the model's tests, the unit benches, the
four-state reset check, the proof of the packer-start mutant and the sign-off
tool's function group (`lock`, `design`, `bench`, `coverage`, `mutants`) in one, and the flow through
placement, the early sign-off run on the placed database, the floorplan
check and the clocked-register check of both modes in the other. Other targets:

| Target | Result |
|---|---|
| `make model-test`, `make cases` | model tests; regenerate `tests/cases/` |
| `make units`, `make bench` | unit benches; top-level bench with Verilator |
| `make fourstate` | Icarus reset check and its self-test |
| `make formal` | k-induction proof that the packer-start mutant is equivalent, and its self-test |
| `make synth`, `make floorplan`, `make place` | the flow into `build/flow` |
| `make early`, `make check-floorplan` | early sign-off and floorplan targets on the placed database |
| `make picture` | `runs/placed.png`, the placed cells coloured by unit |
| `make cts`, `make route`, `make finish` | scan chains and clock tree, routing, hold ECO, fill and GDS (outside CI) |
| `make views` | GDS, LEF, netlist, SPEF at each corner, stand-alone SDCs by mode and SS and FF timing models of each mode in `build/views` |
| `make views-check` | the models against flat timing and the LEF against the layout, each with its self-test |
| `make picture-routed` | `runs/routed.png` from the final layout |
| `make notes NOTES_RUN=NAME` | the generated tables of `doc/integration.rst` from a build folder's sign-off report, views and views' check (`doc/figures`) |
| `make signoff` | views, the sign-off command and the project's own checks (outside CI, 2 to 4.5 h from an empty build folder, by machine); `SIGNOFF_FLAGS=--release` makes it the release run; `runs/signoff.csv` is written by a separate `signoff run signoff/idd_slice.toml --record` |
| `make check-modes` | every register clocked and every endpoint constrained in both modes, on the placed database, with its self-test |
| `make scan-shift`, `make check-final`, `make check-modes-final`, `make latency` | the project's own checks on the final layout |

`make signoff` reruns only the flow stages whose inputs changed in content
(`flow/README.rst`, Running). `FLOW_THREADS` sets the flow's thread count (8),
at which every recorded run was made unless its record says otherwise.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD, Verilator 5,
Icarus Verilog 13, Python 3 with NumPy and pytest, and GNU make 4.4 or later
(`make signoff` orders its steps with `.WAIT`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `idd_slice` |
| `tb/` | top-level testbench (`tb/README.rst` lists the runs) and unit benches |
| `model/` | bit-exact reference model, vector generator and its tests |
| `tests/` | generated vectors (`tests/cases/`), the four-state check and the scan shift simulation |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and hooks (`flow/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes; `doc/figures` writes the notes' tables |
| `runs/` | table of runs and a record of each deciding run |
