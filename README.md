# idd_slice

`idd_slice` is one slice of a hard-disk read channel's iterative detector,
built as an ASAP7 hard macro for 800 MHz. A pattern-dependent
noise-predictive SOVA detector and an accumulate-code SISO exchange
extrinsics for two fixed global iterations on every 4,096-bit codeword. The
SoC places eight slices in a row along its sample spine. The slice holds
six 256x64 SRAMs (two sample banks and one extrinsic memory), an APB3
register file and full scan.

![Routed layout of idd_slice](runs/routed.png)

The picture is the final layout of run release-3 (die 213.03 x 133.11 µm),
with the SRAM band along the north edge, the APB and scan pins on the west
edge and both wide buses on the south edge. `runs/placed.png` shows the same
placement by unit: BMU green, SOVA blue, SISO orange, scheduler and output
FIFO purple, register file cyan, SRAMs dark grey and the port registers black.

The sign-off command gives SIGNOFF PASS for `idd_slice` on run release-3, and
the project's own checks pass on the same layout. The layout was built by
`make signoff` from a clean checkout of commit 7308153. The sign-off command and
the own checks ran by `make signoff` on a clean checkout of commit bbb3c80,
whose flow stages were all kept from release-3 by content, since no input of
any stage differs between the two commits (`runs/release-3.rst`). Release 1.0
has not been made: it needs `make signoff` with an empty build folder at the
release commit and `signoff run --release`. The figures below come from
release-3.

## Targets

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 1,250 ps, setup 40 ps, hold 8 ps | setup WNS +27.8 ps (SS), hold WNS +0.3 ps (SS) and +1.7 ps (FF), both modes, extracted | release-3 | met |
| APB clock | 10 ns, setup 200 ps | inside the slack check above | release-3 | met |
| Port budgets (smp 500 ps, dec 550 ps, APB 4.5 ns) | from the mean clock arrival | sign-off `sdc`, `constrained`, `clocks` pass; port skew 47.4 ps of 62.5 | release-3 | met |
| Codeword latency, no back-pressure | at most 8,600 cycles | 8,412 cycles for each of five codewords back to back, on RTL and both netlists | release-3 (`bench`, `gatesim`) | met |
| Throughput | at least 380 Mb/s | 389.4 Mb/s | release-3 | met |
| Starting utilization | 53% of the rows outside SRAMs and halos | 53.1% at the floorplan (`make check-final`) | release-3 | met |
| Outline | die at most 28,400 µm² (locked goal) | 213.03 x 133.11 µm, 28,356 µm², fixed in the floorplan script | release-3 | met |
| SLVT share | at most 32% of cells | 0.0% of 90,743 cells | release-3 | met |
| Static IR drop, 1.5 mW per SRAM | at most 3% per rail | VDD 0.67% (4.66 mV), VSS 0.81% (5.68 mV) at 31.34 mW on the workload | release-3 | met (SRAM power is an estimate) |
| Slew, capacitance, clock pin slew | Liberty limits, 60 ps at TT on clock pins | all within; worst clock pin 25.8 ps | release-3 | met |
| Cell count | about 50,000 (estimate); planned size corrected to about 89,000 (specification, Cell counts) | 89,451 at synthesis, 90,743 placed and routed | release-3 | met against the corrected plan; 1.8 times the requirements' estimate |
| DRC, LVS | sign-off `drc`, `lvs` | 0 violations on 62 of 308 windows; metal trace clean | release-3 | met, with the limits below |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release-3 | met |

## What is closed and what is open

Closed:
- All six units and the top are in the RTL at full size. The self-checking
  testbench decodes every codeword bit exact against the reference model.
  Sign-off's `bench`, `gatesim` (every run on both netlists), `coverage`
  (100% of lines and branches) and `mutants` (30 of 30 over all modules, 19 of
  20 in control logic) pass. The control survivor is proved equivalent by
  k-induction (`tests/formal`), which the sign-off command itself cannot decide.
- Release-3 passes every sign-off check in both modes at SS, TT and FF on its
  own extraction, and the project's own checks: the scan shift through all
  eight chains on the project's cell models (`tests/scan`), the four-state
  reset check, the floorplan, pin and SLVT checks, the bench's latency runs
  and the hand-off views' checks (`make views-check`).
- The hold ECO is a scripted stage of the final report, the `scan_en` net is a
  tree by location, the port registers are held together after the tree, and
  the outline is fixed.

Open:
- Release 1.0: `make signoff` with an empty build folder at the release commit,
  then `signoff run --release`.
- Hold margin for the row of eight. 206 endpoints stay below the flow's 10 ps
  hold margin after the ECO, the worst at +0.3 ps (SS) on a scan link between
  two gated subtrees. 184 are flop-to-flop paths that a cell swap cannot reach.
  Flat timing at the top reads hold a few ps worse than the block alone, so
  these can miss there (`runs/release-3.rst`).
- Port skew is 47.4 ps in release-3 and 46.4 ps in release-2. The port-register
  step of cts-3 narrowed the spread at the tree but did not move the sign-off
  figure, and which registers set it has not been found.
- DRC ran on 62 of the die's 308 windows, as sign-off samples them, and 24,888
  markers in 17 stock-block rules are not judged. ASAP7 has no LVS deck, so LVS
  is a metal trace to the cells' pins. SRAM timing and power rest on
  typical-only fakeram views and are estimates.
- The scan shift check shifts only: no capture cycle and one phase between the
  two clocks. The timing models cover the functional mode.
- The integration notes (`doc/integration.rst`) give most figures from
  release-2's layout.

## RTL freeze

The RTL is frozen at commit 67d86c2. Its last change stops registering bit 7
of the extrinsic write word, which is always 0, after sign-off's `rtl` check
found that synthesis had made those register bits constants (run release-1).
A later RTL change needs a reason from a report, a review or a failing test.

## Running

The test command that CI runs is:

    make ci

It runs two groups side by side: the model's tests, the unit benches, the
four-state reset check, the proof of the packer-start mutant and the sign-off
tool's function group (`lock`, `design`, `bench`, `coverage`, `mutants`) in one, and the flow through
placement, the early sign-off run on the placed database and the floorplan
check in the other. Other targets:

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
| `make views` | GDS, LEF, netlist, SPEF at each corner, stand-alone SDCs by mode and SS and FF timing models in `build/views` |
| `make views-check` | the models against flat timing and the LEF against the layout, each with its self-test |
| `make picture-routed` | `runs/routed.png` from the final layout |
| `make notes NOTES_RUN=NAME` | the generated tables of `doc/integration.rst` from a build folder's sign-off report, views and views' check (`doc/figures`) |
| `make signoff` | views, the sign-off command and the project's own checks (outside CI, about 4 h from an empty build folder); `SIGNOFF_FLAGS=--release` makes it the release run; `runs/signoff.csv` is written by a separate `signoff run signoff/idd_slice.toml --record` |
| `make scan-shift`, `make check-final`, `make latency` | the project's own checks on the final layout |

`make signoff` reruns only the flow stages whose inputs changed in content
(`flow/README.rst`, Running). `FLOW_THREADS` sets the flow's thread count (8),
at which every recorded run was made unless its record says otherwise.

Tools the project needs: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD, Verilator 5,
Icarus Verilog 13 and Python 3 with NumPy and pytest.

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
