# Top sign-off
include = "signoff/masvingo_fft.limits.toml"
design = "design.json"

# The merged layout holds four engines, so each tool gets three times its usual time
patience = 3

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

# Supply feed points: 16 um bump pads on a 40 um grid, VDD and VSS
# alternating, each on its own net's M9 straps under the pad, three points
# a strap. flow/bumps_masvingo_fft.py writes these lines from the routed DEF.
[power]
sources.VDD = [["M9", 27.280, 14.000], ["M9", 27.280, 20.000], ["M9", 27.280, 26.000], ["M9", 16.480, 14.000], ["M9", 16.480, 20.000], ["M9", 16.480, 26.000], ["M9", 27.280, 94.000], ["M9", 27.280, 100.000], ["M9", 27.280, 106.000], ["M9", 16.480, 94.000], ["M9", 16.480, 100.000], ["M9", 16.480, 106.000], ["M9", 27.280, 174.000], ["M9", 27.280, 180.000], ["M9", 27.280, 186.000], ["M9", 16.480, 174.000], ["M9", 16.480, 180.000], ["M9", 16.480, 186.000], ["M9", 59.680, 54.000], ["M9", 59.680, 60.000], ["M9", 59.680, 66.000], ["M9", 59.680, 134.000], ["M9", 59.680, 140.000], ["M9", 59.680, 146.000], ["M9", 102.880, 14.000], ["M9", 102.880, 20.000], ["M9", 102.880, 26.000], ["M9", 92.080, 14.000], ["M9", 92.080, 20.000], ["M9", 92.080, 26.000], ["M9", 102.880, 94.000], ["M9", 102.880, 100.000], ["M9", 102.880, 106.000], ["M9", 92.080, 94.000], ["M9", 92.080, 100.000], ["M9", 92.080, 106.000], ["M9", 102.880, 174.000], ["M9", 102.880, 180.000], ["M9", 102.880, 186.000], ["M9", 92.080, 174.000], ["M9", 92.080, 180.000], ["M9", 92.080, 186.000], ["M9", 146.080, 54.000], ["M9", 146.080, 60.000], ["M9", 146.080, 66.000], ["M9", 135.280, 54.000], ["M9", 135.280, 60.000], ["M9", 135.280, 66.000], ["M9", 146.080, 134.000], ["M9", 146.080, 140.000], ["M9", 146.080, 146.000], ["M9", 135.280, 134.000], ["M9", 135.280, 140.000], ["M9", 135.280, 146.000], ["M9", 178.480, 14.000], ["M9", 178.480, 20.000], ["M9", 178.480, 26.000], ["M9", 178.480, 94.000], ["M9", 178.480, 100.000], ["M9", 178.480, 106.000], ["M9", 178.480, 174.000], ["M9", 178.480, 180.000], ["M9", 178.480, 186.000], ["M9", 221.680, 54.000], ["M9", 221.680, 60.000], ["M9", 221.680, 66.000], ["M9", 221.680, 134.000], ["M9", 221.680, 140.000], ["M9", 221.680, 146.000], ["M9", 264.880, 14.000], ["M9", 264.880, 20.000], ["M9", 264.880, 26.000], ["M9", 254.080, 14.000], ["M9", 254.080, 20.000], ["M9", 254.080, 26.000], ["M9", 264.880, 94.000], ["M9", 264.880, 100.000], ["M9", 264.880, 106.000], ["M9", 254.080, 94.000], ["M9", 254.080, 100.000], ["M9", 254.080, 106.000], ["M9", 264.880, 174.000], ["M9", 264.880, 180.000], ["M9", 264.880, 186.000], ["M9", 254.080, 174.000], ["M9", 254.080, 180.000], ["M9", 254.080, 186.000], ["M9", 297.280, 54.000], ["M9", 297.280, 60.000], ["M9", 297.280, 66.000], ["M9", 297.280, 134.000], ["M9", 297.280, 140.000], ["M9", 297.280, 146.000]]
sources.VSS = [["M9", 24.680, 54.000], ["M9", 24.680, 60.000], ["M9", 24.680, 66.000], ["M9", 13.880, 54.000], ["M9", 13.880, 60.000], ["M9", 13.880, 66.000], ["M9", 24.680, 134.000], ["M9", 24.680, 140.000], ["M9", 24.680, 146.000], ["M9", 13.880, 134.000], ["M9", 13.880, 140.000], ["M9", 13.880, 146.000], ["M9", 67.880, 14.000], ["M9", 67.880, 20.000], ["M9", 67.880, 26.000], ["M9", 57.080, 14.000], ["M9", 57.080, 20.000], ["M9", 57.080, 26.000], ["M9", 67.880, 94.000], ["M9", 67.880, 100.000], ["M9", 67.880, 106.000], ["M9", 57.080, 94.000], ["M9", 57.080, 100.000], ["M9", 57.080, 106.000], ["M9", 67.880, 174.000], ["M9", 67.880, 180.000], ["M9", 67.880, 186.000], ["M9", 57.080, 174.000], ["M9", 57.080, 180.000], ["M9", 57.080, 186.000], ["M9", 100.280, 54.000], ["M9", 100.280, 60.000], ["M9", 100.280, 66.000], ["M9", 100.280, 134.000], ["M9", 100.280, 140.000], ["M9", 100.280, 146.000], ["M9", 143.480, 14.000], ["M9", 143.480, 20.000], ["M9", 143.480, 26.000], ["M9", 132.680, 14.000], ["M9", 132.680, 20.000], ["M9", 132.680, 26.000], ["M9", 143.480, 94.000], ["M9", 143.480, 100.000], ["M9", 143.480, 106.000], ["M9", 132.680, 94.000], ["M9", 132.680, 100.000], ["M9", 132.680, 106.000], ["M9", 143.480, 174.000], ["M9", 143.480, 180.000], ["M9", 143.480, 186.000], ["M9", 132.680, 174.000], ["M9", 132.680, 180.000], ["M9", 132.680, 186.000], ["M9", 186.680, 54.000], ["M9", 186.680, 60.000], ["M9", 186.680, 66.000], ["M9", 175.880, 54.000], ["M9", 175.880, 60.000], ["M9", 175.880, 66.000], ["M9", 186.680, 134.000], ["M9", 186.680, 140.000], ["M9", 186.680, 146.000], ["M9", 175.880, 134.000], ["M9", 175.880, 140.000], ["M9", 175.880, 146.000], ["M9", 219.080, 14.000], ["M9", 219.080, 20.000], ["M9", 219.080, 26.000], ["M9", 219.080, 94.000], ["M9", 219.080, 100.000], ["M9", 219.080, 106.000], ["M9", 219.080, 174.000], ["M9", 219.080, 180.000], ["M9", 219.080, 186.000], ["M9", 262.280, 54.000], ["M9", 262.280, 60.000], ["M9", 262.280, 66.000], ["M9", 262.280, 134.000], ["M9", 262.280, 140.000], ["M9", 262.280, 146.000], ["M9", 305.480, 14.000], ["M9", 305.480, 20.000], ["M9", 305.480, 26.000], ["M9", 294.680, 14.000], ["M9", 294.680, 20.000], ["M9", 294.680, 26.000], ["M9", 305.480, 94.000], ["M9", 305.480, 100.000], ["M9", 305.480, 106.000], ["M9", 294.680, 94.000], ["M9", 294.680, 100.000], ["M9", 294.680, 106.000], ["M9", 305.480, 174.000], ["M9", 305.480, 180.000], ["M9", 305.480, 186.000], ["M9", 294.680, 174.000], ["M9", 294.680, 180.000], ["M9", 294.680, 186.000]]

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
