# Engine partition limits, 1.1 GHz speed grade
kind = "block"
kit = "asap7"

# Twice the engine's planned 11,000 cells, as corrected from synthesis
cells = 22000

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# Signal and supply layers M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis: 4 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x64 = 4.4

# Functional clock, 1.1 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline: the released engine outline, which the grade's netlist derives within 1% at 53% on 1.5:1
[[goal]]
figure = "die_area_um2"
min = 11850
max = 12090
