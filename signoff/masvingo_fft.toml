# Top sign-off of release 1.0, which is withdrawn. make's default build
# still lays its RTL out as the reference that releases 1.5 and 1.6 take
# their outline from, but its timing views have left views/, so this
# configuration no longer passes; release 1.0 signs off at commit 77ae74d.
include = ["signoff/masvingo_fft.limits.toml", "signoff/masvingo_fft.common.toml", "signoff/masvingo_fft.release.toml"]
design = "design.json"

# Layout stage that the layout checks read
[vars]
stage = "7_final"

[files]
synth = "build/masvingo_fft/1_synth.v"
def = "build/masvingo_fft/$stage.def"
gds = "build/masvingo_fft/7_final.gds"

# Release views, which make top-views rebuilds from the routed layout
[[rebuilt]]
committed = "views/masvingo_fft.lef"
built = "build/masvingo_fft/views/masvingo_fft.lef"

[[rebuilt]]
committed = "views/masvingo_fft_func_*.lib"
built = "build/masvingo_fft/views/masvingo_fft_func_*.lib"

[[rebuilt]]
committed = "views/masvingo_fft_shift_*.lib"
built = "build/masvingo_fft/views/masvingo_fft_shift_*.lib"
