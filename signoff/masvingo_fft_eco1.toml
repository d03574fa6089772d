# Sign-off of ECO 1 on the released top: drop counters cleared by a write
include = "signoff/masvingo_fft.common.toml"
design = "build/masvingo_fft_eco1/src/design.json"

[files]
synth = "build/masvingo_fft_eco1/1_synth.v"
def = "build/masvingo_fft_eco1/8_eco.def"
gds = "build/masvingo_fft_eco1/8_eco.gds"

# The released routed top, of which the ECO may change only its own logic
[frozen]
start = "build/masvingo_fft/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 is made on the released layout, whose abstract the node has placed"

# The abstract is the released one
[[rebuilt]]
committed = "views/masvingo_fft.lef"
built = "build/masvingo_fft_eco1/views/masvingo_fft.lef"

# Timing views of the ECO
[[rebuilt]]
committed = "views/masvingo_fft_eco1_*_*.lib"
built = "build/masvingo_fft_eco1/views/masvingo_fft_eco1_*_*.lib"
