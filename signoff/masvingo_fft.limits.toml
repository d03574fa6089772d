# Top level limits
kind = "block"
kit = "asap7"

# Planned cells of the top's own logic, corrected from synthesis of the full
# exchange (49,886): its FIFO words and landing records are flip-flops, which
# the first estimate of 15,000 left out
cells = 50000

# Share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# Signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_grid"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.037]

# Scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_grid"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.037]

# Network port, router adjacent
[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Grid interface
[[timing.port]]
name = "grid_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Steady-state dimension time of the sustained workload
[[goal]]
figure = "bench_dimension_cycles"
max = 1700

# Outline at RTL freeze: 3:2 around the four partitions, strip and spine
[[goal]]
figure = "die_area_um2"
max = 75000
