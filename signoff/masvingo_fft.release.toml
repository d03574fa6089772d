# Top sign-off settings of releases 1.0 and 1.1, which are withdrawn: the
# engine as released, the constraints at 1.0 GHz and the reset crossings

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

# Resets, asserted asynchronously and released through reset_sync in each
# domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_grid_n", "u_core_rst_sync.stage2", "u_grid_rst_sync.stage2", "u_grid_if.u_grid_rst_to_core.stage2"]
modes = ["func"]
reason = "each reset reaches the other domain only through the asynchronous clear of a reset_sync there"
