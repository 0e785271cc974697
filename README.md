# idd_slice

`idd_slice` is one slice of a hard-disk read channel's iterative detector,
built as an ASAP7 hard macro for 800 MHz. A pattern-dependent
noise-predictive SOVA detector and an accumulate-code SISO exchange
extrinsics for two fixed global iterations on every 4,096-bit codeword. The
SoC places eight slices in a row along its sample spine. The slice holds
six 256x64 SRAMs (two sample banks and one extrinsic memory), an APB3
register file and full scan.

![Routed layout of idd_slice](runs/routed.png)

The picture is the final layout of run eco-3 (die 213.03 x 133.11 µm), with
the SRAM band along the north edge, the APB and scan pins on the west edge and
both wide buses on the south edge.

The slice is not signed off. The full pass reached GDS and ran the sign-off
command in both modes at SS, TT and FF. Run release-1 is `make signoff` on a
clean checkout of commit 0809a00. Run eco-3 is the hold ECO of commit d811658
(`flow/eco_swap.tcl`), run by hand on release-1's routed database and judged
by the sign-off command again with the constraints and configuration of that
commit. The figures below come from eco-3 unless a row names another run.

## Targets

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 1,250 ps, setup 40 ps, hold 8 ps | setup WNS +32.0 ps (SS), hold WNS +5.0 ps (FF), both modes, extracted | eco-3 | met |
| APB clock | 10 ns, setup 200 ps | inside the slack check above, whose worst setup over both clocks is +32.0 ps | eco-3 | met |
| Port budgets (smp 500 ps, dec 550 ps, APB 4.5 ns) | from the mean clock arrival | sign-off `sdc`, `constrained`, `clocks` (port skew 61.9 ps of 62.5) | eco-3 | met |
| Codeword latency, no back-pressure | at most 8,600 cycles | 8,412 cycles, worst of five back to back | bench `+test=workload` | met |
| Throughput | at least 380 Mb/s | 389.4 Mb/s | bench `+test=workload` | met |
| Starting utilization | 53% of the rows outside SRAMs and halos | 53.1% at the floorplan | release-1 | met |
| SLVT share | at most 32% of cells | 0.0% of 90,641 cells | eco-3 | met |
| Static IR drop, 1.5 mW per SRAM | at most 3% per rail | VDD 0.80% (5.6 mV), VSS 0.96% (6.74 mV) at 31.25 mW on the workload | eco-3 | met (SRAM power is an estimate) |
| Cell count | about 50,000 | 88,984 at synthesis, 90,641 placed and routed | release-1 | missed |
| Slew, capacitance, fanout | Liberty limits | one pin at 0.3234 ns against 0.32 ns (SS) | eco-3 | missed, flow fix in route-6 |
| Netlist against RTL | sign-off `rtl` | 16 differences at power-up on SRAM write data | release-1, eco-3 | missed, RTL fixed after the layout |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, rtl and electrical fail (both now listed in `signoff/pending`) | eco-3 | open |

## What is closed and what is open

Closed:
- All six units and the top are in the RTL at full size. The self-checking
  testbench (12 runs) decodes every codeword bit exact against the reference
  model. Sign-off's `bench`, `gatesim` (every run on both netlists),
  `coverage` (100% of lines and branches) and `mutants` (30 of 30 over all
  modules, 19 of 20 in control logic) pass.
- `make signoff` ran end to end on a clean checkout (release-1): RTL to GDS in
  2 h 22 min on 8 threads, detailed routing converged to no violation in seven
  iterations, then the sign-off command and the project's own checks.
- On the ECO's layout (eco-3) sign-off passes setup, hold, pulse width and
  port skew in both modes at SS, TT and FF on its own extraction, and
  equivalence, crossings (7 of 7), routing, DRC, LVS, grid, power, IR drop,
  placement, macros and structure.
- The project's own checks pass on the final layout: the scan shift through
  all eight chains (`tests/scan`, with its self-test), the four-state reset
  check, the floorplan, pin and SLVT checks (`make check-final`) and the
  latency runs of the bench.
- Coverage runs in CI with the rest of the function group.

Open:
- Not signed off. On eco-3, `electrical` fails on one slew of 0.3234 ns
  against 0.32 ns at SS (the `scan_en` fanout), and `rtl` fails on 16
  power-up differences at the extrinsic SRAMs' write data. The flow now keeps
  a 10% slew margin (route-6) and the RTL no longer registers the constant bit
  (freeze commit below), but neither has been through a full run.
  `signoff/pending` lists every miss with its figure.
- The ECO of eco-3 was run by hand from release-1's database, so `make
  signoff` has not yet run end to end with the ECO, the slew margin, the
  scan-port constraints and the frozen RTL together. That run is next.
- The clk port skew is 61.9 ps against a limit of 62.5 ps (eco-3).
- The slice synthesizes to 88,984 cells, not the requirements' 50,000. The
  branch-metric unit alone takes about 51,000 (its 32 squares and 32
  inverse-variance products per cycle), and the SOVA about 27,500. The BMU's
  multiplier widths were narrowed to what the model's error rate needs
  (specification, Multiplier widths), and `PATTERNS` is 4, the setting
  nearest the target. The outline is sized from this netlist.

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
| `make signoff` | views, the sign-off command and the project's own checks (outside CI, about 3 h 30 min) |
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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each deciding run |
