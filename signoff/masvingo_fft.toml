# Top sign-off
include = "signoff/masvingo_fft.limits.toml"
design = "design.json"

# Layout stage that the layout checks read
[vars]
stage = "7_final"

[files]
synth = "build/masvingo_fft/1_synth.v"
def = "build/masvingo_fft/$stage.def"
gds = "build/masvingo_fft/7_final.gds"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports, budgeted like the network port
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Port budgets in scan shift, which the functional ones leave out
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Staging memory
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Engine partition, hardened once and placed four times
[[macro]]
name = "fft_engine"
lef = "build/fft_engine/views/fft_engine.lef"
gds = "build/fft_engine/7_final.gds"
lib = { slow = "build/fft_engine/views/fft_engine_ss.lib", typical = "build/fft_engine/views/fft_engine_tt.lib", fast = "build/fft_engine/views/fft_engine_ff.lib" }
report = "build/signoff/fft_engine-7_final/report.json"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/masvingo_fft.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/masvingo_fft.sdc"]

# Gray pointers of the two grid FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_grid_if.u_in_fifo.wr_gray", "u_grid_if.u_in_fifo.rd_gray", "u_grid_if.u_out_fifo.wr_gray", "u_grid_if.u_out_fifo.rd_gray"]
reason = "Gray-coded pointers change one bit at a time and pass through sync_2ff"

# FIFO words, read behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_grid_if.u_in_fifo.entries*", "u_grid_if.u_out_fifo.entries*"]
reason = "a word is read only after the write pointer that covers it has passed sync_2ff"

# Resets, asserted asynchronously and released through reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_grid_n", "u_core_rst_sync.stage2", "u_grid_rst_sync.stage2", "u_grid_if.u_grid_rst_to_core.stage2"]
modes = ["func"]
reason = "each reset reaches the other domain only through the asynchronous clear of a reset_sync there"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after placement"
