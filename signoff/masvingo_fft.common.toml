# Top sign-off settings shared by the releases, their ECOs and the speed grades

# The merged layout holds four engines, so each tool gets three times its usual time
patience = 3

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

# Supply feed points: 12 um bump pads on a 25 um grid, VDD and VSS
# alternating, each on its own net's M9 straps under the pad, three points
# a strap. flow/bumps_masvingo_fft.py writes these lines from the routed DEF.
[power]
sources.VDD = [["M9", 16.480, 8.500], ["M9", 16.480, 12.500], ["M9", 16.480, 16.500], ["M9", 16.480, 58.500], ["M9", 16.480, 62.500], ["M9", 16.480, 66.500], ["M9", 16.480, 108.500], ["M9", 16.480, 112.500], ["M9", 16.480, 116.500], ["M9", 16.480, 158.500], ["M9", 16.480, 162.500], ["M9", 16.480, 166.500], ["M9", 38.080, 33.500], ["M9", 38.080, 37.500], ["M9", 38.080, 41.500], ["M9", 38.080, 83.500], ["M9", 38.080, 87.500], ["M9", 38.080, 91.500], ["M9", 38.080, 133.500], ["M9", 38.080, 137.500], ["M9", 38.080, 141.500], ["M9", 38.080, 183.500], ["M9", 38.080, 187.500], ["M9", 38.080, 191.500], ["M9", 59.680, 8.500], ["M9", 59.680, 12.500], ["M9", 59.680, 16.500], ["M9", 59.680, 58.500], ["M9", 59.680, 62.500], ["M9", 59.680, 66.500], ["M9", 59.680, 108.500], ["M9", 59.680, 112.500], ["M9", 59.680, 116.500], ["M9", 59.680, 158.500], ["M9", 59.680, 162.500], ["M9", 59.680, 166.500], ["M9", 92.080, 33.500], ["M9", 92.080, 37.500], ["M9", 92.080, 41.500], ["M9", 92.080, 83.500], ["M9", 92.080, 87.500], ["M9", 92.080, 91.500], ["M9", 92.080, 133.500], ["M9", 92.080, 137.500], ["M9", 92.080, 141.500], ["M9", 92.080, 183.500], ["M9", 92.080, 187.500], ["M9", 92.080, 191.500], ["M9", 113.680, 8.500], ["M9", 113.680, 12.500], ["M9", 113.680, 16.500], ["M9", 113.680, 58.500], ["M9", 113.680, 62.500], ["M9", 113.680, 66.500], ["M9", 113.680, 108.500], ["M9", 113.680, 112.500], ["M9", 113.680, 116.500], ["M9", 113.680, 158.500], ["M9", 113.680, 162.500], ["M9", 113.680, 166.500], ["M9", 135.280, 33.500], ["M9", 135.280, 37.500], ["M9", 135.280, 41.500], ["M9", 135.280, 83.500], ["M9", 135.280, 87.500], ["M9", 135.280, 91.500], ["M9", 135.280, 133.500], ["M9", 135.280, 137.500], ["M9", 135.280, 141.500], ["M9", 135.280, 183.500], ["M9", 135.280, 187.500], ["M9", 135.280, 191.500], ["M9", 167.680, 8.500], ["M9", 167.680, 12.500], ["M9", 167.680, 16.500], ["M9", 156.880, 8.500], ["M9", 156.880, 12.500], ["M9", 156.880, 16.500], ["M9", 167.680, 58.500], ["M9", 167.680, 62.500], ["M9", 167.680, 66.500], ["M9", 156.880, 58.500], ["M9", 156.880, 62.500], ["M9", 156.880, 66.500], ["M9", 167.680, 108.500], ["M9", 167.680, 112.500], ["M9", 167.680, 116.500], ["M9", 156.880, 108.500], ["M9", 156.880, 112.500], ["M9", 156.880, 116.500], ["M9", 167.680, 158.500], ["M9", 167.680, 162.500], ["M9", 167.680, 166.500], ["M9", 156.880, 158.500], ["M9", 156.880, 162.500], ["M9", 156.880, 166.500], ["M9", 189.280, 33.500], ["M9", 189.280, 37.500], ["M9", 189.280, 41.500], ["M9", 189.280, 83.500], ["M9", 189.280, 87.500], ["M9", 189.280, 91.500], ["M9", 189.280, 133.500], ["M9", 189.280, 137.500], ["M9", 189.280, 141.500], ["M9", 189.280, 183.500], ["M9", 189.280, 187.500], ["M9", 189.280, 191.500], ["M9", 210.880, 8.500], ["M9", 210.880, 12.500], ["M9", 210.880, 16.500], ["M9", 210.880, 58.500], ["M9", 210.880, 62.500], ["M9", 210.880, 66.500], ["M9", 210.880, 108.500], ["M9", 210.880, 112.500], ["M9", 210.880, 116.500], ["M9", 210.880, 158.500], ["M9", 210.880, 162.500], ["M9", 210.880, 166.500], ["M9", 243.280, 33.500], ["M9", 243.280, 37.500], ["M9", 243.280, 41.500], ["M9", 232.480, 33.500], ["M9", 232.480, 37.500], ["M9", 232.480, 41.500], ["M9", 243.280, 83.500], ["M9", 243.280, 87.500], ["M9", 243.280, 91.500], ["M9", 232.480, 83.500], ["M9", 232.480, 87.500], ["M9", 232.480, 91.500], ["M9", 243.280, 133.500], ["M9", 243.280, 137.500], ["M9", 243.280, 141.500], ["M9", 232.480, 133.500], ["M9", 232.480, 137.500], ["M9", 232.480, 141.500], ["M9", 243.280, 183.500], ["M9", 243.280, 187.500], ["M9", 243.280, 191.500], ["M9", 232.480, 183.500], ["M9", 232.480, 187.500], ["M9", 232.480, 191.500], ["M9", 264.880, 8.500], ["M9", 264.880, 12.500], ["M9", 264.880, 16.500], ["M9", 264.880, 58.500], ["M9", 264.880, 62.500], ["M9", 264.880, 66.500], ["M9", 264.880, 108.500], ["M9", 264.880, 112.500], ["M9", 264.880, 116.500], ["M9", 264.880, 158.500], ["M9", 264.880, 162.500], ["M9", 264.880, 166.500], ["M9", 286.480, 33.500], ["M9", 286.480, 37.500], ["M9", 286.480, 41.500], ["M9", 286.480, 83.500], ["M9", 286.480, 87.500], ["M9", 286.480, 91.500], ["M9", 286.480, 133.500], ["M9", 286.480, 137.500], ["M9", 286.480, 141.500], ["M9", 286.480, 183.500], ["M9", 286.480, 187.500], ["M9", 286.480, 191.500], ["M9", 308.080, 8.500], ["M9", 308.080, 12.500], ["M9", 308.080, 16.500], ["M9", 308.080, 58.500], ["M9", 308.080, 62.500], ["M9", 308.080, 66.500], ["M9", 308.080, 108.500], ["M9", 308.080, 112.500], ["M9", 308.080, 116.500], ["M9", 308.080, 158.500], ["M9", 308.080, 162.500], ["M9", 308.080, 166.500]]
sources.VSS = [["M9", 13.880, 33.500], ["M9", 13.880, 37.500], ["M9", 13.880, 41.500], ["M9", 13.880, 83.500], ["M9", 13.880, 87.500], ["M9", 13.880, 91.500], ["M9", 13.880, 133.500], ["M9", 13.880, 137.500], ["M9", 13.880, 141.500], ["M9", 13.880, 183.500], ["M9", 13.880, 187.500], ["M9", 13.880, 191.500], ["M9", 35.480, 8.500], ["M9", 35.480, 12.500], ["M9", 35.480, 16.500], ["M9", 35.480, 58.500], ["M9", 35.480, 62.500], ["M9", 35.480, 66.500], ["M9", 35.480, 108.500], ["M9", 35.480, 112.500], ["M9", 35.480, 116.500], ["M9", 35.480, 158.500], ["M9", 35.480, 162.500], ["M9", 35.480, 166.500], ["M9", 67.880, 33.500], ["M9", 67.880, 37.500], ["M9", 67.880, 41.500], ["M9", 57.080, 33.500], ["M9", 57.080, 37.500], ["M9", 57.080, 41.500], ["M9", 67.880, 83.500], ["M9", 67.880, 87.500], ["M9", 67.880, 91.500], ["M9", 57.080, 83.500], ["M9", 57.080, 87.500], ["M9", 57.080, 91.500], ["M9", 67.880, 133.500], ["M9", 67.880, 137.500], ["M9", 67.880, 141.500], ["M9", 57.080, 133.500], ["M9", 57.080, 137.500], ["M9", 57.080, 141.500], ["M9", 67.880, 183.500], ["M9", 67.880, 187.500], ["M9", 67.880, 191.500], ["M9", 57.080, 183.500], ["M9", 57.080, 187.500], ["M9", 57.080, 191.500], ["M9", 89.480, 8.500], ["M9", 89.480, 12.500], ["M9", 89.480, 16.500], ["M9", 89.480, 58.500], ["M9", 89.480, 62.500], ["M9", 89.480, 66.500], ["M9", 89.480, 108.500], ["M9", 89.480, 112.500], ["M9", 89.480, 116.500], ["M9", 89.480, 158.500], ["M9", 89.480, 162.500], ["M9", 89.480, 166.500], ["M9", 111.080, 33.500], ["M9", 111.080, 37.500], ["M9", 111.080, 41.500], ["M9", 111.080, 83.500], ["M9", 111.080, 87.500], ["M9", 111.080, 91.500], ["M9", 111.080, 133.500], ["M9", 111.080, 137.500], ["M9", 111.080, 141.500], ["M9", 111.080, 183.500], ["M9", 111.080, 187.500], ["M9", 111.080, 191.500], ["M9", 143.480, 8.500], ["M9", 143.480, 12.500], ["M9", 143.480, 16.500], ["M9", 132.680, 8.500], ["M9", 132.680, 12.500], ["M9", 132.680, 16.500], ["M9", 143.480, 58.500], ["M9", 143.480, 62.500], ["M9", 143.480, 66.500], ["M9", 132.680, 58.500], ["M9", 132.680, 62.500], ["M9", 132.680, 66.500], ["M9", 143.480, 108.500], ["M9", 143.480, 112.500], ["M9", 143.480, 116.500], ["M9", 132.680, 108.500], ["M9", 132.680, 112.500], ["M9", 132.680, 116.500], ["M9", 143.480, 158.500], ["M9", 143.480, 162.500], ["M9", 143.480, 166.500], ["M9", 132.680, 158.500], ["M9", 132.680, 162.500], ["M9", 132.680, 166.500], ["M9", 165.080, 33.500], ["M9", 165.080, 37.500], ["M9", 165.080, 41.500], ["M9", 165.080, 83.500], ["M9", 165.080, 87.500], ["M9", 165.080, 91.500], ["M9", 165.080, 133.500], ["M9", 165.080, 137.500], ["M9", 165.080, 141.500], ["M9", 165.080, 183.500], ["M9", 165.080, 187.500], ["M9", 165.080, 191.500], ["M9", 186.680, 8.500], ["M9", 186.680, 12.500], ["M9", 186.680, 16.500], ["M9", 186.680, 58.500], ["M9", 186.680, 62.500], ["M9", 186.680, 66.500], ["M9", 186.680, 108.500], ["M9", 186.680, 112.500], ["M9", 186.680, 116.500], ["M9", 186.680, 158.500], ["M9", 186.680, 162.500], ["M9", 186.680, 166.500], ["M9", 208.280, 33.500], ["M9", 208.280, 37.500], ["M9", 208.280, 41.500], ["M9", 208.280, 83.500], ["M9", 208.280, 87.500], ["M9", 208.280, 91.500], ["M9", 208.280, 133.500], ["M9", 208.280, 137.500], ["M9", 208.280, 141.500], ["M9", 208.280, 183.500], ["M9", 208.280, 187.500], ["M9", 208.280, 191.500], ["M9", 240.680, 8.500], ["M9", 240.680, 12.500], ["M9", 240.680, 16.500], ["M9", 240.680, 58.500], ["M9", 240.680, 62.500], ["M9", 240.680, 66.500], ["M9", 240.680, 108.500], ["M9", 240.680, 112.500], ["M9", 240.680, 116.500], ["M9", 240.680, 158.500], ["M9", 240.680, 162.500], ["M9", 240.680, 166.500], ["M9", 262.280, 33.500], ["M9", 262.280, 37.500], ["M9", 262.280, 41.500], ["M9", 262.280, 83.500], ["M9", 262.280, 87.500], ["M9", 262.280, 91.500], ["M9", 262.280, 133.500], ["M9", 262.280, 137.500], ["M9", 262.280, 141.500], ["M9", 262.280, 183.500], ["M9", 262.280, 187.500], ["M9", 262.280, 191.500], ["M9", 283.880, 8.500], ["M9", 283.880, 12.500], ["M9", 283.880, 16.500], ["M9", 283.880, 58.500], ["M9", 283.880, 62.500], ["M9", 283.880, 66.500], ["M9", 283.880, 108.500], ["M9", 283.880, 112.500], ["M9", 283.880, 116.500], ["M9", 283.880, 158.500], ["M9", 283.880, 162.500], ["M9", 283.880, 166.500], ["M9", 316.280, 33.500], ["M9", 316.280, 37.500], ["M9", 316.280, 41.500], ["M9", 316.280, 83.500], ["M9", 316.280, 87.500], ["M9", 316.280, 91.500], ["M9", 316.280, 133.500], ["M9", 316.280, 137.500], ["M9", 316.280, 141.500], ["M9", 316.280, 183.500], ["M9", 316.280, 187.500], ["M9", 316.280, 191.500]]

# Staging memory
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

# Scan chains. The engines' scan_in pins are tied to 0 in the RTL and joined
# to the top's chains by stitching.
[[inserted]]
hold = { scan_en = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after placement, through the engines' own chains"
