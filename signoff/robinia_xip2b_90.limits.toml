# Robinia-XIP 2B-90 sign-off limits, from the specification
# The 90 MHz speed grade of Robinia-XIP 2B: the same function, ports, pins,
# modes, SRAMs and outline, with clk_core at 90 MHz. Port budgets are the
# specification's absolute delays; cycle counts are unchanged, since the
# belt, the line and the reject gate scale together.

kind = "block"
kit = "sky130hd"
# Planned size: Robinia-XIP 2B synthesized to 115,142 cells at its RTL
# freeze; the faster grade may add pipeline registers and faster mapping
cells = 131000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# SRAM power estimate of 3 mW at 75 MHz, scaled to 90 MHz
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.6, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.6 }

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.40]

# Pixel stream from the abutting front end
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Results to the reject controller across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Clock pins
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

# Resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Every port in scan shift at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput and latency, from the sustained workload run
[[goal]]
figure = "bench_intake_stall_cycles"
max = 0

[[goal]]
figure = "bench_band_pass_cycles"
max = 2048

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 5000

# Outline
[[goal]]
figure = "die_aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.6

# Die: the outline of Robinia-XIP 2B (5,743,941 um2), so that the faster
# grade drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 5755000
