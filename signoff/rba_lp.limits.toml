# Record-boundary aligner, release 5.0: the limits of the DDR5-7200 part with
# its power target
kind = "block"
kit = "asap7"

# About twice the part's size: release 1.1 synthesizes to 21,934 cells at
# seven lanes, and 5.0 adds the ID register
cells = 45000

[limits]
# 3% of 0.7 V at 1.25 times the workload's power. Static drop is linear in
# current, so the drop at the workload's own power is held to 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The power target is judged on the functional mode at the typical corner,
# as release 4.1 was measured
mode = "func"
corner = "TT"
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

# Outline at 53% utilization of the routed cells, taps and register files
# (6,962 um2 at seven lanes), with a 2.16 um core margin and a 1.6:1 die:
# about 94.2 x 150.7 um on the site and row grid
[[goal]]
figure = "die_area_um2"
max = 14200

# Power on the workload at 1.111 ns: release 4.1 draws 26.52 mW, of which the
# register files count 16.84 mW, so this takes 1.0 mW, about 10% of the
# logic's power
[[goal]]
figure = "power_mw"
max = 25.5
