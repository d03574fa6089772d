# Top level limits, 1.1 GHz speed grade
kind = "block"
kit = "asap7"

# Planned cells of the top's own logic, as for 1.0 GHz
cells = 50000

# Share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# Signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis: 4 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x64 = 4.4

# Functional clocks: clk_core at 1.1 GHz, clk_grid from the tiles as before
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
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

# Network port, router adjacent: the router's own budget does not scale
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

# Steady-state dimension time of the sustained workload, in clk_core cycles
[[goal]]
figure = "bench_dimension_cycles"
max = 1700

# Outline: the released 3:2 top around the four partitions, strip and spine
[[goal]]
figure = "die_area_um2"
max = 75000
