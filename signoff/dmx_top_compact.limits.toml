# Ialomita-DMX, compact derivative: sign-off limits from the specification's
# targets, with revision A's function, clocks, port budgets, layers and supply
# limits in an outline at least 15% smaller than that of revisions A and B.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 32,000 cells, as a ceiling.
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

# Metal1 to TopMetal1; TopMetal2 belongs to the chip grid.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# Main clock, 140 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

# Fabric clock, 50 MHz, asynchronous to the main clock.
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Scan shift, 25 MHz on both clocks.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# ADC words and valid, west edge.
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.2]

# Frame sync from the timing unit, north edge.
[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 3.9]

# Sub-band outputs, frame start and valid, east edge.
[[timing.port]]
name = "sb*"
modes = ["func"]
output_ns = [0.0, 2.9]

# AHB-Lite slave on the fabric clock, south edge.
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan chains in shift mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Eight ADC samples in and three sub-band samples out per clock.
[[goal]]
figure = "bench_in_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_out_samples_per_cycle"
min = 3.0

# Latency to the frame-buffer write: 10 cycles, as in revisions A and B, so
# that every instance on the payload has the same latency.
[[goal]]
figure = "bench_latency_cycles"
min = 10
max = 10

# Outline at most 85% of the 2,167,350 um2 of revisions A and B, still
# 1.5 times as wide as it is high.
[[goal]]
figure = "die_area_um2"
max = 1842000

# Workload power at the typical corner, no more than revision A is allowed.
[[goal]]
figure = "power_mw"
max = 52.8
