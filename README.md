# idd_slice

`idd_slice` is one slice of a hard-disk read channel's iterative detector,
built as an ASAP7 hard macro for 800 MHz. A pattern-dependent
noise-predictive SOVA detector and an accumulate-code SISO exchange
extrinsics for two fixed global iterations on every 4,096-bit codeword. The
SoC places eight slices in a row along its sample spine. The slice holds
six 256x64 SRAMs (two sample banks and one extrinsic memory), an APB3
register file and full scan.

![Routed layout of idd_slice](runs/routed.png)

The picture is the routed layout of release 1.1 (die 213.03 x 133.11 µm),
drawn from its final DEF by `make picture-routed`. The six SRAMs (dark grey)
stand in a band along the north edge, and the cells below and between them
are coloured by unit: BMU green, SOVA blue, SISO orange, scheduler and output
FIFO purple, register file cyan, input buffer red and other logic grey, with
fill, decap and tap cells in light grey. The APB and scan pins on the west
edge and the pins of both wide buses on the south edge are drawn as ticks
outside the die. `runs/placed.png` shows the placement by unit with the port
registers in black.

## Targets

The figures come from run release-1.1, the release run of commit da7d072
(Release 1.1 below).

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 1,250 ps, uncertainty 40 ps (setup) and 8 ps (hold) | setup WNS +25.0 ps (SS), hold WNS +18.0 ps (SS) and +8.5 ps (FF), both modes, extracted | release-1.1 | met |
| APB clock | 10 ns, uncertainty 200 ps (setup) | inside the slack check above | release-1.1 | met |
| Port budgets (smp 500 ps, dec 550 ps, APB 4.5 ns) | from the mean clock arrival | sign-off `sdc`, `constrained`, `clocks` pass; port skew 48.3 ps of 62.5 | release-1.1 | met |
| Codeword latency, no back-pressure | at most 8,600 cycles | 8,412 cycles for each of five codewords back to back, on RTL and both netlists | release-1.1 (`bench`, `gatesim`) | met |
| Throughput | at least 380 Mb/s | 389.4 Mb/s | release-1.1 | met |
| Starting utilization | 53% of the rows outside SRAMs and halos | 53.4% at the floorplan, 55.3% after placement repair (`make check-final`) | release-1.1 | met |
| Outline | die at most 28,400 µm² (locked goal) | 213.03 x 133.11 µm, 28,356 µm², fixed in the floorplan script | release-1.1 | met |
| SLVT share | at most 32% of cells | 0.0% of 90,558 cells | release-1.1 | met |
| Static IR drop, 1.5 mW per SRAM | at most 3% per rail | VDD 0.66% (4.64 mV), VSS 0.82% (5.75 mV) at 31.38 mW on the workload | release-1.1 | met (SRAM power is an estimate) |
| Slew, capacitance, clock pin slew | Liberty limits, 60 ps at TT on clock pins | all within; worst clock pin 28.6 ps | release-1.1 | met |
| Cell count | about 50,000 (estimate); planned size corrected to about 89,000 (specification, Cell counts) | 89,451 at synthesis, 90,558 placed and routed | release-1.1 | met against the corrected plan; 1.8 times the requirements' estimate |
| DRC, LVS | sign-off `drc`, `lvs` | 0 violations on 62 of 308 windows; metal trace clean | release-1.1 | met, with the limits below |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks with the locked limits compared | release-1.1 | met |

## Release 1.1

Release 1.1 is commit da7d072. Its run, release-1.1 (`runs/release-1.1.rst`),
was one command on a fresh clone of that commit, with an empty build folder
and an empty home folder:

    make signoff SIGNOFF_FLAGS=--release

It built the layout from RTL to GDS, wrote the hand-off views, gave
**SIGNOFF PASS** for `idd_slice` with the release bars (28 checks passed,
`lock` not applicable because no copy of the locked limits lay beside the
clone) and passed every own check, and make ended with exit status 0 after
4 h 29 min on 8 threads. A second `signoff run signoff/idd_slice.toml
--release` on the same layout, with the locked limits beside the checkout,
gave **SIGNOFF PASS** with 29 checks passed. Its `record` check found every
figure equal to `runs/signoff.csv`, which had been written from trial run
hold-1, so the release run built hold-1's layout again from nothing. The
figures in this README come from release-1.1.

Release 1.1 keeps the RTL of commit 67d86c2 and the outline, pins and pin
order of release 1.0. It changes the flow, the views and the documents:

- The scan chains are stitched again once the clock tree exists, so that
  consecutive flops share a clock leaf where they can, and every flop fed
  straight from a flop on another leaf gets 8 ps more hold uncertainty while
  the flow repairs (`flow/README.rst`, Scan chains and Clock tree).
- `make views` writes timing models of the shift mode at SS and FF as well,
  and `make views-check` compares them with flat shift-mode timing.
- `make -n signoff` is a dry run, the routed picture draws the floorplan, and
  `flow/README.rst` says what the flow's own IR figure assumes.

Against release-1.0, on sign-off's own extraction:

| Figure | release-1.0 | release-1.1 |
|---|---|---|
| Hold WNS, SS / FF (both modes) | +0.3 / +1.7 ps | +18.0 / +8.5 ps |
| Endpoints below +10 ps of hold, SS / FF | 3 / 212 | 0 / 5 |
| Setup WNS, SS (func) | +27.8 ps | +25.0 ps |
| Hold buffers (tree and global route), cells swapped by the ECO | 3,803, 190 | 3,586, 90 |
| Scan wirelength (cell to cell) | 16,579 µm | 25,009 µm |
| Port skew, clk, SS (at most 62.5 ps) | 47.4 ps | 48.3 ps |
| Worst clock pin slew, TT (at most 60 ps) | 25.8 ps | 28.6 ps |
| DRC, routing violations | 0, 0 | 0, 0 |
| Cells, cell area | 90,743, 12,330 µm² | 90,558, 12,321 µm² |
| Detailed route | 1 h 32 min | 2 h 1 min, beside other jobs |

The release's hold target, +10 ps at every endpoint at SS and FF, is met at
SS and missed at FF by five endpoints, the worst at +8.5 ps. Four are
register links through one inverter (two in the SISO's delay line, two in
the BMU), which the extra margin does not cover, and one is a direct scan
link. Three attempts at the cause are in the flow or recorded: the stitch
along the tree, the link margin (both in the flow) and a buffer ECO on the
routed database that did not converge (`runs/hold-1.rst`). Two studies
followed (`runs/hold-2.rst`). The margin on links through one cell as well
cleared these links at global route but cost 10 ps of setup there, and a
buffer ECO that followed the tool notes' recipe, with guides for every net,
swept the block in its first pass as the earlier one had. The target stays
open with its best figure and cause. The requirements' hold target (0 ps
with 8 ps of uncertainty) is met with room at both corners.

## Release 1.0

Release 1.0 is commit 0f9266a. Its run, release-1.0 (`runs/release-1.0.rst`),
was made on a fresh clone of that commit with an empty build folder:

- `make signoff SIGNOFF_FLAGS="--release --record"` built the layout from RTL
  to GDS, wrote the hand-off views and ran the project's own checks, which all
  passed. Its sign-off step stopped at once, because the sign-off command
  refuses `--record` together with `--release`.
- `signoff run signoff/idd_slice.toml --release` on the same checkout and build
  folder then gave **SIGNOFF PASS** for `idd_slice` with the release bars: 29 checks
  passed and 5 not applicable (frozen, antenna, rebuilt, levels, faults).
- `make -o finish signoff SIGNOFF_FLAGS=--release` in the same clone, which
  keeps the flow's stages as built above, then ran the views, the sign-off
  command with the release bars and the own checks in one make: SIGNOFF PASS
  (29 checks), every own check passed, exit status 0.
- `signoff run signoff/idd_slice.toml --record` on a second clone of 0f9266a,
  with a copy of the layout, wrote `runs/signoff.csv` (SIGNOFF PASS; the file equals the one committed
  before byte for byte).

Run repro-1.0 (`runs/repro-1.0.rst`) then made the release run in one
command: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit
0202b6e with an empty build folder built the layout and the views, gave
**SIGNOFF PASS** with the release bars (29 checks) and passed every own check,
and ended with exit status 0. Its layout, views and sign-off figures equal release-1.0's
(the GDS and SPEFs apart from their date stamps).

Release 1.0's figures are in its run record and in the comparison above;
repro-1.0 gave the same. Its layout is byte-identical to that of the earlier
run release-3. Commit 0202b6e changes no input of release 1.0's layout; it corrects the
Makefile's advice on the flags and dates a kept stage's results at one
instant. Release 1.0 is rebuilt from that commit in one command, as run
repro-1.0 did (about 3 h 45 min on 8 threads):

    git checkout 0202b6e
    make signoff SIGNOFF_FLAGS=--release

Later commits change the flow (release 1.1 above), so they no longer build
release 1.0's layout.

## What is closed and what is open

Closed:
- All six units and the top are in the RTL at full size. The self-checking
  testbench decodes every codeword bit exact against the reference model.
  Sign-off's `bench`, `gatesim` (every run on both netlists), `coverage`
  (100% of lines and branches) and `mutants` (30 of 30 over all modules, 19 of
  20 in control logic) pass. The control survivor is proved equivalent by
  k-induction (`tests/formal`), which the sign-off command itself cannot decide.
- Release 1.1 passes every sign-off check in both modes at SS, TT and FF on
  its own extraction, with the release bars, and the project's own checks:
  the scan shift through all eight chains on the project's cell models
  (`tests/scan`), the four-state reset check, the floorplan, pin and SLVT
  checks, the bench's latency runs and the hand-off views' checks
  (`make views-check`), for the functional and the shift models.
- The hand-off views (`make views`) and the integration notes
  (`doc/integration.rst`), whose tables are written from release-1.1's build
  folder by `make notes`.
- The hold ECO is a scripted stage of the final report, the `scan_en` net is a
  tree by location, the port registers are held together after the tree, and
  the outline is fixed.

Open:
- Hold margin for the row of eight. The flow keeps a hold margin of 10 ps
  inside the block for the row, because flat timing across the row can read
  hold worse than the block alone. In release 1.0 the flow's ECO left 206
  endpoints below it, 184 of them links from one flop straight into the next
  on another clock leaf (`runs/release-1.0.rst`, Hold margin), and sign-off
  counted 212 at FF. Release 1.1 leaves five on sign-off's extraction,
  all at FF, the worst at +8.5 ps: four register links through one inverter
  and one direct scan link (`runs/release-1.1.rst`). The target stays open
  after the attempts listed in Release 1.1 above.
- Port skew is 48.3 ps of 62.5. It is set by the input buffer's SRAM write
  registers, which sit beside the SRAM pins on a late leaf of the register
  tree; every clk port register is clocked after the mean
  (`runs/release-1.0.rst`, Port skew).
- DRC ran on 62 of the die's 308 windows, as sign-off samples them, and 24,930
  markers in 17 stock-block rules are not judged. ASAP7 has no LVS deck, so LVS
  is a metal trace to the cells' pins. SRAM timing and power rest on
  typical-only fakeram views and are estimates.
- The scan shift check shifts only: no capture cycle and one phase between the
  two clocks. Release 1.0's views have timing models of the functional mode
  only; release 1.1 adds those of the shift mode.
- The scan shift check names every master of the netlist in its model or stub
  lists, so a new master stops it until it is listed. This was seen in
  release-3 and in hold-1, where the swap ECO brought in three RVT logic
  masters, now listed.
- The `final_reliability` run (codeword cw11) is an extra bench of the
  sign-off configuration: it counts for sign-off's `coverage` and `mutants`
  but not at a release, and sign-off's `bench` and `gatesim` do not run it.
  The project's `make latency` runs it with the other twelve (13 passed in
  release-1.1).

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
| `make views` | GDS, LEF, netlist, SPEF at each corner, stand-alone SDCs by mode and SS and FF timing models of each mode in `build/views` |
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
