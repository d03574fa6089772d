# Top sign-off, release 1.6: the 1.1 GHz speed grade with the grid reset
# mended
include = ["signoff/masvingo_fft_1100.limits.toml", "signoff/masvingo_fft.common.toml", "signoff/masvingo_fft.resets.toml"]
design = "designs/masvingo_fft_1100.json"

# Layout stage that the layout checks read
[vars]
stage = "7_final"

[files]
synth = "build/masvingo_fft_1100/1_synth.v"
def = "build/masvingo_fft_1100/$stage.def"
gds = "build/masvingo_fft_1100/7_final.gds"

# Engine partition of the grade, hardened once and placed four times
[[macro]]
name = "fft_engine"
lef = "build/masvingo_fft_1100/engine/fft_engine.lef"
gds = "build/fft_engine_1100/7_final.gds"
lib = { slow = "build/fft_engine_1100/views/fft_engine_ss.lib", typical = "build/fft_engine_1100/views/fft_engine_tt.lib", fast = "build/fft_engine_1100/views/fft_engine_ff.lib" }
report = "build/signoff/fft_engine_1100-7_final/report.json"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/masvingo_fft.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/masvingo_fft.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# The grade keeps the abstract of releases 1.0 to 1.5, so that one node
# floorplan takes either grade
[[rebuilt]]
committed = "views/masvingo_fft.lef"
built = "build/masvingo_fft_1100/views/masvingo_fft.lef"

# Timing views of release 1.6
[[rebuilt]]
committed = "views/masvingo_fft_1100_*_*.lib"
built = "build/masvingo_fft_1100/views/masvingo_fft_1100_*_*.lib"
