# Record-boundary aligner, compact part: limits from the specification, for
# the DDR5-7200 channel (900 MHz) in the narrower slot of the chip's
# cost-reduced floorplan
kind = "block"
kit = "asap7"

# Twice the first synthesis at seven lanes (22,447 cells), the same function
# as release 1.1 (21,934 cells)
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
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_32x46 = 0.6

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "coloff"]
period_ns = 1.111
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
[[timing.port]]
name = "in_*"
modes = ["func", "coloff"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["func", "coloff"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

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

# The slot of the cost-reduced floorplan: release 1.0's west edge of
# 150.66 um, and 85% of its width rounded down to the 0.432 um step
# (79.92 of 94.176 um), which is 12,041 um2
[[goal]]
figure = "die_area_um2"
max = 12060
