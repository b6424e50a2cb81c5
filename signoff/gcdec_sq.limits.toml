# Ashgabat-GCD decoder block, square-outline derivative: limits from the
# requirements, with the outline of the derivative.
# Implementation paths, macros, modes' SDC files, drivers and loads,
# shift-mode port budgets and crossings belong to signoff/gcdec_sq.toml.

kind = "block"
kit = "asap7"

# Planned size 50,000 standard cells; the bound is twice that estimate.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 1.2 mW per 256x64 SRAM, 0.6 mW per smaller SRAM.
[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_128x64 = 0.6
fakeram_32x46 = 0.6

# ---------------------------------------------------------------- clocks
# Functional mode: core clock 900 MHz, AXI4-Lite clock divided by two in the block.
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# ---------------------------------------------------------------- throughput
# Printed by the testbench's streaming run as 'FIGURE stream_cycles_per_codeword N'.
[[goal]]
figure = "bench_stream_cycles_per_codeword"
max = 576

# Printed by the testbench's outer decoding run as 'FIGURE outer_iteration_cycles N':
# the cycles that each further outer iteration adds to a codeword's latency,
# with one check-node unit (about 320 with two, so about 640 with one).
[[goal]]
figure = "bench_outer_iteration_cycles"
max = 640

# ---------------------------------------------------------------- outline
# Square: 183.33 x 183.33 um (core 179.01 um square, 663 rows, 2.16 um margin),
# 52% starting utilization of the 900 MHz netlist as synthesized with its
# 18 SRAMs. The die may not be larger.
[[goal]]
figure = "die_area_um2"
max = 33611
