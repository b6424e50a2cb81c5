# ============================================================================
# gcdec_sq.toml : sign-off configuration of the square-outline derivative
# ============================================================================

# Revision A's RTL and bench in the 900 MHz grade, laid out in the square
# outline. Its flow builds in build/sq (GCDEC_OUTLINE=square).
include = "signoff/gcdec_sq.limits.toml"
design  = "design.json"

# The build folder of the derivative, and revision A's flow folder, whose
# routed layout fixes the port sequence of each edge. A run on copies
# elsewhere names them with -D.
[vars]
build = "build/sq"
reva  = "build/flow"

[files]
synth = "$build/flow/synth/gcdec_synth.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/final.gds"

# ---------------------------------------------------------------- frozen
# Each edge keeps revision A's ports in revision A's order, so that the two
# pin order files differ only in positions.
[frozen]
start  = "$reva/final.def"
keep   = ["pin_order"]
reason = "one port sequence on each edge for the wide and the square outline"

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
files    = ["models/ICGx1_ASAP7_75t_R.sv", "models/fakeram_256x64.sv", "models/fakeram7_128x64.sv",
            "models/fakeram_32x46.sv", "tb/gcdec_tb.sv"]
plusargs = ["+test=backpressure +seed=4 +case=records", "+test=backpressure +seed=5 +case=zeros"]
