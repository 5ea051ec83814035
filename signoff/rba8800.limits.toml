# Record-boundary aligner, speed grade 8800: limits from the specification,
# for a DDR5-8800 channel, whose 1:4 controller clock is 1.1 GHz
kind = "block"
kit = "asap7"

# Twice release 1.1's size: 22,447 cells at seven lanes, same function
cells = 45000

[limits]
# 3% of 0.7 V at 1.25 times the workload's power, held at the workload's
# own power as 3 / 1.25
ir_drop_pct = 2.4
# The register files have only a typical view. The kit's flops and buffers
# are 1.35 to 1.56 times slower at SS than at TT, so their delays get 50%.
typical_view_derate_percent = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The register files' figures of the 900 MHz grade, scaled to 1.1 GHz
# (1.8 and 0.6 mW times 1100 / 900)
macro_mw.fakeregfile_128x64 = 2.2
macro_mw.fakeregfile_32x46 = 0.74

# Clocks by mode
# The jitter and margin in the uncertainty don't shrink with the period
[[timing.clock]]
name = "clk_core"
modes = ["func", "coloff"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func", "coloff"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Lane ports on the west edge
# The abutting decoder and the reader keep their share of the cycle: 40% of
# it before the lane inputs (445 of 1,111 ps) and 45% after the lane
# outputs (500 of 1,111 ps), rounded against this block
[[timing.port]]
name = "in_*"
modes = ["func", "coloff"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "out_*"
modes = ["func", "coloff"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.41]

# APB on the east edge
[[timing.port]]
name = "apb_*"
modes = ["func", "coloff"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: one-entry records on every lane leave in two beats each
[[goal]]
figure = "cycles_per_record"
value = "bench_workload_cycles / bench_workload_records"
max = 2.0

# Entry to output with empty queues
[[goal]]
figure = "bench_latency_cycles"
max = 9

# The outline of release 1.0, so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 14200
