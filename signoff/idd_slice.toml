include = "signoff/idd_slice.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder; -D work=FOLDER judges another run of the flow.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/idd_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/idd_slice/base/6_final.odb"
gds = "$work/results/asap7/idd_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/idd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idd_slice_shift.sdc"]

# PORT DRIVERS AND LOADS
# A BUFx4 of the neighbouring block drives every input; loads follow the
# route lengths given in the specification, section Port drivers and loads.
[[timing.port]]
name = "smp_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In the functional mode the scan ports get the sample port's budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 2

[[macro]]
name = "fakeram_256x64"

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two byte-offset bits of the APB address are not decoded"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
modes = ["func", "shift"]
reason = "compute reset, which enters a two-flop synchronizer in clk and acts synchronously from the third rising clk edge after rst_n falls"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.meta", "u_apb_regs.u_commit.u_presetn_sync.meta"]
modes = ["func", "shift"]
reason = "register-file reset, which enters a two-flop synchronizer in pclk and acts synchronously from the third rising pclk edge after presetn falls; a second two-flop synchronizer in clk keeps commit requests closed until that reset has acted"

[[crossing]]
scheme = "static"
from = ["smp_valid", "smp_first", "smp_last", "smp_data", "dec_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["shift"]
reason = "functional inputs, which hold still while the chains shift, so the shift constraints do not time them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_request", "u_apb_regs.u_commit.commit_acknowledge", "u_apb_regs.u_commit.need_commit", "u_apb_regs.u_status.status_request", "u_apb_regs.status_acknowledge", "u_prst_sync.q"]
reason = "request and acknowledge levels of the commit and status handshakes, the NEED_COMMIT level, and the synchronized register-file reset, which the clk side watches before it takes a commit request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.taps", "u_apb_regs.g_pattern[*].pattern"]
reason = "staging registers, which software must not write while a commit is pending; the holding set loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_status.snapshot_*"]
reason = "status snapshot, loaded only while no request is out and held until the acknowledge returns; the APB copies load on the synchronized request; after a compute reset the first load waits 31 clk cycles, so that a request the reset dropped has been captured or seen low, which needs pclk running (interface, Status)"

# EXTRA BENCH RUNS
# design.json holds twelve runs, the most one bench may have, so further runs of
# the same testbench are listed here.
[[extra_bench]]
top = "idd_slice_tb"
files = ["tb/idd_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=final_reliability", "+test=preset_commit +slow_clk_ns=10.1", "+test=reset_commit", "+test=power_on +preset_cycles=2 +verilator+rand+reset+1", "+test=power_on +preset_cycles=8 +verilator+rand+reset+1", "+test=after_shift +seed=1", "+test=pclk_stop"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; scan_en is 0 in the functional mode"
