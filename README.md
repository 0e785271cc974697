# idd_slice

`idd_slice` is one slice of a hard-disk read channel's iterative detector,
built as an ASAP7 hard macro for 800 MHz. A pattern-dependent
noise-predictive SOVA detector and an accumulate-code SISO exchange
extrinsics for two fixed global iterations on every 4,096-bit codeword. The
SoC places eight slices in a row along its sample spine. The slice holds
six 256x64 SRAMs (two sample banks and one extrinsic memory), an APB3
register file and full scan.

![Placed layout of idd_slice](runs/placed.png)

The picture is the placed database of run place-5 (die 213.03 x 133.11 µm),
with the SRAM band along the north edge, the APB and scan pins on the west
edge and both wide buses on the south edge.

Every figure below comes from the CI run of commit fe1f5fe (run place-5 and
the sign-off function group), unless the row names another run.

## Targets

| Target (requirements) | Goal | Measured | Run | State |
|---|---|---|---|---|
| Compute clock, SS 0.63 V 100 C, 5% OCV | 1,250 ps, setup 40 ps, hold 8 ps | placed: WNS +79.2 ps, TNS 0, hold +20.0 ps (ideal clocks) | place-5 | met at placement; routed timing open |
| APB clock | 10 ns, setup 200 ps | placed: WNS +310.9 ps | place-5 | met at placement |
| Port budgets (smp 500 ps, dec 550 ps, APB 4.5 ns) | counted from the mean clock arrival | early sign-off: sdc 21/21, constrained 19/19, exceptions 3/3 | place-5 early run | constraints pass; slack after routing open |
| Codeword latency, no back-pressure | at most 8,600 cycles | 8,412 cycles, worst of five back to back | bench `+test=workload` | met |
| Throughput | at least 380 Mb/s | 389.4 Mb/s | bench `+test=workload` | met |
| Starting utilization | 53% of the rows outside SRAMs and halos | 53.1% at the floorplan, 52.0% placed | place-5 | met |
| SLVT share | at most 32% of cells | 0% (LVT only) | place-5 | met at placement |
| Cell count | about 50,000 | 88,990 at synthesis | place-5 synthesis | missed, see below |
| Static IR drop | at most 3% per rail | not measured | | open |
| Sign-off | SIGNOFF PASS | not run on a routed database | | open |

## What is closed and what is open

Closed:
- All six units and the top are in the RTL at full size. The self-checking
  testbench (12 runs) decodes every codeword bit exact against the reference
  model, and the sign-off tool's `bench`, `coverage` (100% of lines and
  branches) and `mutants` (30 of 30 over all modules, 19 of 20 in control
  logic) checks pass on the RTL.
- The flow places the full design on the designed floorplan in CI, with the
  placed slow-corner WNS of `clk` at +79.2 ps (goal: no worse than -62 ps).
  The early sign-off run and the floorplan check pass on the placed database.

Open:
- The slice synthesizes to 88,990 cells, not the requirements' 50,000. The
  branch-metric unit alone takes about 51,000 (its 32 squares and 32
  inverse-variance products per cycle), and the SOVA about 27,500. The BMU's
  multiplier widths were narrowed to what the model's error rate needs
  (specification, Multiplier widths), and `PATTERNS` is 4, the setting
  nearest the target. The outline is sized from this netlist.
- No routed database exists yet, so nothing is signed off. The first
  back-end pass (runs route-1 and route-2) stitched eight scan chains, built
  the clock tree and routed globally with no overflow and no setup or hold
  violation at either corner (estimated parasitics), then stopped in detailed
  routing on SRAM pins that lay off the M4 tracks. place-5 fixes their
  placement, and route-3 on it reached global route with setup +12.9 ps at the
  slow corner and hold +7.1 ps at the fast corner, and its detailed routing
  passed 30% of the first iteration without the SRAM pin errors before it was
  stopped. Detailed routing of the whole design (M2 congestion), the SRAM
  clock latency, GDS, the scan shift simulation and the full `make signoff`
  run are open. `signoff/pending` lists the project's own misses.

## Running

The test command that CI runs is:

    make ci

It runs the model's tests, the unit benches, the four-state reset check, the
sign-off tool's function group (`lock`, `design`, `bench`, `mutants`), the
flow through placement, the early sign-off run on the placed database and the
floorplan check. Other targets:

| Target | Result |
|---|---|
| `make model-test`, `make cases` | model tests; regenerate `tests/cases/` |
| `make units`, `make bench` | unit benches; top-level bench with Verilator |
| `make fourstate` | Icarus reset check and its self-test |
| `make synth`, `make floorplan`, `make place` | the flow into `build/flow` |
| `make early`, `make check-floorplan` | early sign-off and floorplan targets on the placed database |
| `make picture` | `runs/placed.png` from the placed database |
| `make cts`, `make route`, `make finish` | scan chains and clock tree, routing, fill and GDS (outside CI) |
| `make signoff` | the full sign-off run (outside CI) |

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
| `tests/` | generated vectors (`tests/cases/`) and the four-state check |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS configuration and hooks (`flow/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each deciding run |
