# ============================================================================
# mme.toml : sign-off configuration of the mme block, stepping A0
# ============================================================================

include = ["signoff/mme.limits.toml", "signoff/mme.coverage.toml", "signoff/mme.power.toml"]
design  = "design.json"
patience = 4

[vars]
flow = "build/flow/results/asap7/mme/a0_eco"

[files]
synth = "$flow/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mme_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The design's bench list already holds twelve runs, the most that the bench
# group takes, so the busy-record run is given as an extra bench of the same
# testbench. Coverage and mutants run it; the bench group and a release do not.
[[extra_bench]]
top       = "mme_tb"
files     = ["tb/mme_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=busy_hold"]

# Swap strobes swept across a control access to a shadow bank word, and a
# strobe and a torque update at the edges where the synchronized core reset
# ends. make tb-tests runs the same tests with Icarus.
[[extra_bench]]
top       = "mme_tb"
files     = ["tb/mme_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=swap_read", "+test=swap_write", "+test=reset_edge"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run's sustained traffic, eight machines a step at full rate,
# between the two times that the bench prints. The bench's control clock is
# run at the 10 ns that the func mode signs off, not its default 1.3 ns.
[power]
workload = "test=workload +ctrl_ns=10"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["shaft_state_machine[3]", "sol_stamp_machine[3]"]
reason = "the machine fields are four bits wide at the ports, and with eight machines an output index never sets the top bit"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "each raw reset is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.request_toggle", "u_ctrl.acknowledge_toggle"]
reason = "the control request and its acknowledge cross as toggles through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.host_write", "u_ctrl.host_addr", "u_ctrl.host_wdata"]
reason = "the request is held in ctrl_clk registers from the request toggle until the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.response_data"]
reason = "the response is held in a core_clk register from the acknowledge toggle until ctrl_rdata takes it on the synchronized toggle"
