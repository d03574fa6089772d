# Top sign-off settings of release 1.1 and its ECOs: the engine as released
# and the constraints at 1.0 GHz

# Engine partition, hardened once and placed four times
[[macro]]
name = "fft_engine"
lef = "build/masvingo_fft/engine/fft_engine.lef"
gds = "build/fft_engine/7_final.gds"
lib = { slow = "build/fft_engine/views/fft_engine_ss.lib", typical = "build/fft_engine/views/fft_engine_tt.lib", fast = "build/fft_engine/views/fft_engine_ff.lib" }
report = "build/signoff/fft_engine-7_final/report.json"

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
