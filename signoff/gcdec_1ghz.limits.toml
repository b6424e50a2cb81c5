# Ashgabat-GCD decoder block, 1 GHz speed grade: limits from the requirements.
# The same block for 4,000 MT/s NAND channels: the core clock is the channel
# rate divided by four, and every other target is that of the 900 MHz grade.
# Implementation paths, macros, modes' SDC files, drivers and loads,
# shift-mode port budgets and crossings belong to signoff/gcdec_1ghz.toml.

kind = "block"
kit = "asap7"

# Planned size 50,000 standard cells; the bound is twice that estimate.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 1.2 mW per 256x64 SRAM and 0.6 mW per smaller SRAM at 900 MHz, scaled to
# 1 GHz and rounded up.
[power.macro_mw]
fakeram_256x64 = 1.34
fakeram7_128x64 = 0.67
fakeram_32x46 = 0.67

# ---------------------------------------------------------------- clocks
# Functional mode: core clock 1 GHz, AXI4-Lite clock divided by two in the block.
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports, functional mode
# The 900 MHz budgets as the same share of the period.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.08]
output_ns = [0.0, 1.08]

# ---------------------------------------------------------------- throughput
# Printed by the testbench's streaming run as 'FIGURE stream_cycles_per_codeword N'.
[[goal]]
figure = "bench_stream_cycles_per_codeword"
max = 576

# Printed by the testbench's outer decoding run as 'FIGURE outer_iteration_cycles N',
# with one check-node unit.
[[goal]]
figure = "bench_outer_iteration_cycles"
max = 640

# ---------------------------------------------------------------- outline
# The outline of the 900 MHz grade: 266.76 x 133.38 um.
[[goal]]
figure = "die_area_um2"
min = 35580
max = 35581
