# Top sign-off, release 1.5: the 1.0 GHz product with spare cells and the
# grid reset mended
include = ["signoff/masvingo_fft.limits.toml", "signoff/masvingo_fft.common.toml", "signoff/masvingo_fft.resets.toml"]
design = "designs/masvingo_fft_spare.json"

# Layout stage that the layout checks read
[vars]
stage = "7_final"

[files]
synth = "build/masvingo_fft_spare/1_synth.v"
def = "build/masvingo_fft_spare/$stage.def"
gds = "build/masvingo_fft_spare/7_final.gds"

# Engine partition of release 1.5 (release 1.3's), hardened once and placed
# four times
[[macro]]
name = "fft_engine"
lef = "build/masvingo_fft_spare/engine/fft_engine.lef"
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

# Release 1.5 keeps the abstract of releases 1.0 to 1.4, so that a node
# floorplan takes it unchanged
[[rebuilt]]
committed = "views/masvingo_fft.lef"
built = "build/masvingo_fft_spare/views/masvingo_fft.lef"

# Timing views of release 1.5
[[rebuilt]]
committed = "views/masvingo_fft_spare_*_*.lib"
built = "build/masvingo_fft_spare/views/masvingo_fft_spare_*_*.lib"
