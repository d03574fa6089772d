# Engine partition sign-off, release 1.5 with spare cells (release 1.3's
# engine)
include = "signoff/fft_engine.limits.toml"
design = "designs/fft_engine_spare.json"

# Layout stage that the layout checks read, also in the run's name, so that
# CI can judge the placed layout with -D stage=4_spares
name = "fft_engine_spare-$stage"
[vars]
stage = "7_final"

[files]
synth = "build/fft_engine_spare/1_synth.v"
def = "build/fft_engine_spare/$stage.def"
gds = "build/fft_engine_spare/7_final.gds"

# Port budgets, half of the period on each side of the boundary
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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
vars = { CLK_CORE_PERIOD = "1000" }

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/fft_engine.sdc"]
vars = { CLK_CORE_PERIOD = "1000" }

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after placement"
