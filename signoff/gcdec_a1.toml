# ============================================================================
# gcdec_a1.toml : sign-off configuration of revision A1, the metal-only ECO
# ============================================================================

include = "signoff/gcdec.limits.toml"
design  = "$build/a1/src/design.json"

# The build folder, and revision A's flow folder whose routed layout is the
# start of the ECO. A run on copies elsewhere names them with -D.
[vars]
build = "build"
reva  = "build/flow"

[files]
synth = "$build/a1/flow/synth/gcdec_synth.v"
def   = "$build/a1/flow/final.def"
gds   = "$build/a1/flow/final.gds"

# ---------------------------------------------------------------- frozen
# Revision A1 is made in the metal layers only, on spare cells of revision
# A's routed layout: every cell, fill included, keeps its master and place,
# and M5 to M7 with V4 to V6 are unchanged. The check counts a V1 via under
# M1, where it starts, so M1 is held by the project's mask XOR (make
# a1-masks) instead, which fails on any layer but V1 to M4. The spare flops
# that take the new registers are sinks of the tree already.
[frozen]
start  = "$reva/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change on spare cells, in V1, M2, V2, M3, V3 and M4"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/gcdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gcdec_shift.sdc"]

# ---------------------------------------------------------------- ports
# Inputs are driven by BUFx2_ASAP7_75t_R and outputs carry 4 fF in every mode.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The clock phase input and the scan ports keep the ingest budget in the
# functional mode.
[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shift mode budgets: 20% of the period at the scan ports, and the functional
# shares of the period at the others.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "axi_phase"
modes     = ["shift"]
input_ns  = [0.0, 4.05]

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.05]
output_ns = [0.0, 4.05]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 4.95]
output_ns = [0.0, 4.95]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and clk_axi trees"

# ---------------------------------------------------------------- unread inputs
# Registers sit at word addresses, and no register has a writable bit above
# bit 17 (CTRL bits 31:28 are reserved and read 0), so these inputs are read
# by nothing. The top write strobe is read: any strobe opens the CTRL write
# gate.
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
          "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
          "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word-aligned register addresses, and no writable register bit above bit 17 (interface datasheet, section 4)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into the two-flop synchronizer of its domain"

# ---------------------------------------------------------------- extra bench
# The top-level bench on two more cases, under back-pressure. The records
# case reuses the record slots of corrected codewords for framing-error ones
# and re-decodes a row with two close passing patterns. The zeros case has a
# check whose forward steps find the true symbol 0 behind a wrong kept entry.
# The run list of design.json reaches neither.
[[extra_bench]]
top      = "gcdec_tb"
files    = ["$build/a1/src/models/ICGx1_ASAP7_75t_R.sv", "$build/a1/src/models/fakeram_256x64.sv",
            "$build/a1/src/models/fakeram7_128x64.sv", "$build/a1/src/models/fakeram_32x46.sv",
            "$build/a1/src/tb/gcdec_tb.sv"]
plusargs = ["+test=backpressure +seed=4 +case=records +cases=$build/a1/src/tests/cases",
            "+test=backpressure +seed=5 +case=zeros +cases=$build/a1/src/tests/cases"]
