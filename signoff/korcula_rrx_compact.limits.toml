# Korcula-RRX compact derivative (eight 64-word banks, its own outline):
# the specification's limits at 142.63 MHz. The outline joins at its RTL freeze.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; this is a ceiling at twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.011
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.78]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.78]

# Port budgets, functional mode
[[timing.port]]
name = ["beat_*"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["ipatov_*"]
modes = ["func"]
input_ns = [0.0, 3.15]

[[timing.port]]
name = ["report_*", "readback_*"]
modes = ["func"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 10.4]
output_ns = [0.0, 10.4]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained beat rate of the workload run (7 beats in 16 cycles)
[[goal]]
figure = "bench_pulse_rate_mhz"
min = 62.4

# Report verdict after the last STS beat, four segments at 128 taps
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 1200
