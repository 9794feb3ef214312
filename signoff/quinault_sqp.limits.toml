# Quinault-SQP limits, from the specification
kind = "block"
kit = "asap7"

# Planned size after trial synthesis with 32 read tags, about 100,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Each SRAM counts 2 mW when active
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x64 = 2.0
fakeram7_128x64 = 2.0
fakeram7_64x256 = 2.0

# Core clock and scan shift, both on the clk port
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Interface budgets in functional mode, inputs and outputs alike
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cap_*", "db_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Scan shift, every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Remaining ports in functional mode, drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained 512-byte inline writes leave one beat a cycle
[[goal]]
figure = "bench_output_beat_pct"
min = 99.5

# A keyed capsule with its descriptor in the entry leaves within 8 cycles
[[goal]]
figure = "bench_entry_capsule_latency"
max = 8

# Outline from 53% starting utilisation of the design frozen for layout, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 44000
