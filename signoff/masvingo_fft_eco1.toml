# Sign-off of ECO 1 on the released top: drop counters cleared by a write.
# ECO 1 made release 1.1, which is withdrawn; this configuration and
# eco/eco1/ run at commit 77ae74d, whose Makefile builds the ECO.
include = ["signoff/masvingo_fft.limits.toml", "signoff/masvingo_fft.common.toml", "signoff/masvingo_fft.release.toml"]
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

# The ECO's own targets, derived in its run record. Cells added: the 127
# cells that synthesis of the patched unit puts in the counters' input cones
# behind the new decode, with 10 more for buffers that repair may need.
[[goal]]
figure = "cells_added"
max = 137

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: the 173 whose pins the change touches, with a few that
# the router's repair of their neighbours may take along
[[goal]]
figure = "nets_rerouted"
max = 180
