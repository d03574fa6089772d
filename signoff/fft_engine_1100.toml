# Engine partition sign-off, release 1.6, the 1.1 GHz speed grade (release
# 1.2's engine)
include = "signoff/fft_engine_1100.limits.toml"
design = "designs/fft_engine_1100.json"

# Layout stage that the layout checks read, also in the run's name, so that
# CI can judge the placed layout with -D stage=4_place
name = "fft_engine_1100-$stage"
[vars]
stage = "7_final"

[files]
synth = "build/fft_engine_1100/1_synth.v"
def = "build/fft_engine_1100/$stage.def"
gds = "build/fft_engine_1100/7_final.gds"

# Port budgets, half of the period less the setup uncertainty on each side
# of the boundary, the outside rounded up to 20 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Bank memory
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/fft_engine.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/fft_engine.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after placement"
