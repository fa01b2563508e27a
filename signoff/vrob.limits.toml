# VROB sign-off limits

kind = "block"
kit = "asap7"

# Planned size is about 48,000 instances before scan; the bar is twice that
cells = 96000

[limits]
# 3% per rail at 1.25 times power-virus power; static drop scales with current, so 2.4% at the virus power itself
ir_drop_pct = 2.4

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# Ring control clock, functional, asynchronous to core_clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Dispatch from rename
[[timing.port]]
name = ["dispatch_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Lane completion, across the lane channel
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Store acknowledge from the memory unit
[[timing.port]]
name = ["store_ack_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

# Release and commit to rename
[[timing.port]]
name = ["release_*", "commit_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# Precise state to the scalar core, and its flush
[[timing.port]]
name = ["scalar_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Ring control port on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Any other functional port is held to the longest core budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Scan shift, tester budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
# Signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The power virus is the bench's workload run
workload = "test=workload"

# Macros have no characterized power; full-rate estimates
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 2.0

# Sustained commit rate of the workload run
[[goal]]
figure = "bench_commit_groups_per_cycle"
min = 8.0

# Lane report at the pin to freed register at the pin
[[goal]]
figure = "bench_report_to_release_cycles"
max = 7

# Outline frozen with the RTL: about 2:1 at 54% utilization, die 195.102 x 99.9 um
[[goal]]
figure = "die_area_um2"
max = 19491
