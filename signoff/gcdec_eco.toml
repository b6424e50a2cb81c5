# ============================================================================
# gcdec_eco.toml : sign-off configuration of revision B, the threshold ECO
# ============================================================================

include = "signoff/gcdec.limits.toml"
design  = "$build/revb/src/design.json"

# The build folder, and revision A's flow folder whose routed layout is the
# start of the ECO. A run on copies elsewhere names them with -D.
[vars]
build = "build"
reva  = "build/flow"

[files]
synth = "$build/revb/flow/synth/gcdec_synth.v"
def   = "$build/revb/flow/final.def"
gds   = "$build/revb/flow/final.gds"

# ---------------------------------------------------------------- frozen
# The ECO runs on revision A's routed database, whose clock tree, pins, pin
# order and outline stay as they were. Revision B's new flops join existing
# clock leaves, so they show as added sinks of the tree, and so do the lockup
# latches where a new flop of one clock tree enters a chain between flops of
# the other. The exception names those flops bit by bit: CTRL bits 31:28 in
# the register block's write data and threshold registers, in the copies
# that travel with an ingest beat and in both slot copies, and the CNU's
# threshold registers. Every bit that revision A already has, and every clock
# gate, stays under the check. Placement is not kept here, because the gates
# of the replaced cones go and carry synthesis names that no pattern can
# single out. The moved cells are bounded by the goal below, and the macros'
# places by the project's own macro check (make revb-macros).
[frozen]
start  = "$reva/final.def"
keep   = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_csr.threshold_q*",
          "u_csr.write_data_q*28*", "u_csr.write_data_q*29*",
          "u_csr.write_data_q*30*", "u_csr.write_data_q*31*",
          "u_ingest.head_config*28*", "u_ingest.head_config*29*",
          "u_ingest.head_config*30*", "u_ingest.head_config*31*",
          "u_ingest.skid_config*28*", "u_ingest.skid_config*29*",
          "u_ingest.skid_config*30*", "u_ingest.skid_config*31*",
          "u_ingest.codeword_start_config*28*", "u_ingest.codeword_start_config*29*",
          "u_ingest.codeword_start_config*30*", "u_ingest.codeword_start_config*31*",
          "u_outer_ctrl.gen_slot_config*.config_copy*28*", "u_outer_ctrl.gen_slot_config*.config_copy*29*",
          "u_outer_ctrl.gen_slot_config*.config_copy*30*", "u_outer_ctrl.gen_slot_config*.config_copy*31*",
          "u_outer_ctrl.cnu_threshold*",
          "gen_cnu*.u_cnu.threshold*", "gen_cnu*.u_cnu.tail_threshold*",
          "scan_lockup_eco_*"]
reason = "revision B's new flops, CTRL bits 31:28 and their copies, on existing clock leaves, and the lockup latches that put them into the scan chains"

[[goal]]
figure = "cells_moved"
max    = 300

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
reason = "scan flops, chains and lockup latches are added by the layout flow and the ECO stage"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and clk_axi trees"

# ---------------------------------------------------------------- unread inputs
# Registers sit at word addresses, and no register has a writable bit from
# bit 18 to bit 27. CTRL bits 31:28 hold the threshold in revision B, so
# s_axi_wdata[31:28] and s_axi_wstrb[3] are read.
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
          "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]"]
reason = "word-aligned register addresses, and no writable register bit from bit 18 to bit 27 (interface datasheet, section 4)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into the two-flop synchronizer of its domain"

# ---------------------------------------------------------------- extra bench
# Revision A's extra runs, on revision B's bench and cases.
[[extra_bench]]
top      = "gcdec_tb"
files    = ["$build/revb/src/models/ICGx1_ASAP7_75t_R.sv", "$build/revb/src/models/fakeram_256x64.sv",
            "$build/revb/src/models/fakeram7_128x64.sv", "$build/revb/src/models/fakeram_32x46.sv",
            "$build/revb/src/tb/gcdec_tb.sv"]
plusargs = ["+test=backpressure +seed=4 +case=records +cases=$build/revb/src/tests/cases",
            "+test=backpressure +seed=5 +case=zeros +cases=$build/revb/src/tests/cases"]
