# Sign-off of ECO 2 on release 1.3's top: grid reset taken at a clk_core edge, lap gate kept across it.
# ECO 2 made release 1.4, which is withdrawn; this configuration and
# eco/eco2/ run at commit 77ae74d, whose Makefile builds the ECO.
include = ["signoff/masvingo_fft.limits.toml", "signoff/masvingo_fft.common.toml"]
design = "build/masvingo_fft_eco2/src/design.json"

[files]
synth = "build/masvingo_fft_eco2/1_synth.v"
def = "build/masvingo_fft_eco2/8_eco.def"
gds = "build/masvingo_fft_eco2/8_eco.gds"

# Engine partition of release 1.3, hardened once and placed four times
[[macro]]
name = "fft_engine"
lef = "build/masvingo_fft_eco2/engine/fft_engine.lef"
gds = "build/fft_engine_spare/7_final.gds"
lib = { slow = "build/fft_engine_spare/views/fft_engine_ss.lib", typical = "build/fft_engine_spare/views/fft_engine_tt.lib", fast = "build/fft_engine_spare/views/fft_engine_ff.lib" }
report = "build/signoff/fft_engine_spare-7_final/report.json"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/masvingo_fft.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/masvingo_fft.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

# Resets, asserted asynchronously and released through reset_sync in each
# domain. The grid reset's copy on clk_core passes u_grid_rst_core_sync, two
# spare flip-flops in the layout, before any clk_core logic or the clk_grid
# synchronizer u_grid_rst_back reads it.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_grid_n", "u_core_rst_sync.stage2", "u_grid_rst_sync.stage2", "spare_25_flop_0"]
modes = ["func"]
reason = "each reset reaches a reset_sync of the other domain only at its asynchronous clear; that the logic behind a reset copy sees it only at a clock edge is the project's own reset reach check"

# The released routed top of release 1.3, of which the ECO may change only
# wires and vias
[frozen]
start = "build/masvingo_fft_spare/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "ECO 2 is a metal-only change on release 1.3, made with its spare cells"

# The abstract is the released one
[[rebuilt]]
committed = "views/masvingo_fft.lef"
built = "build/masvingo_fft_eco2/views/masvingo_fft.lef"

# Timing views of ECO 2
[[rebuilt]]
committed = "views/masvingo_fft_eco2_*_*.lib"
built = "build/masvingo_fft_eco2/views/masvingo_fft_eco2_*_*.lib"

# The ECO's own targets, derived in its run record. Only wires and vias
# change, so no cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: the 28 nets whose pins the change touches, and the
# neighbours that the detailed router takes along where the used spares
# stand packed in their groups (107 in the run that set this bound, two of
# them clock leaves), with some room for a rerun
[[goal]]
figure = "nets_rerouted"
max = 150
