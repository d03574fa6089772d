# Engine partition limits
kind = "block"
kit = "asap7"

# Twice the estimate of 25,000 cells
cells = 50000

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# Signal and supply layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0

# Functional clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 53% utilization on 1.5:1, within 1%
[[goal]]
figure = "die_area_um2"
min = 11850
max = 12090
