# Tool commands

# Synthesis, one run at a time on a pinned thread count
SYNTH_THREADS ?= 4
SYNTHESIZE = gatesyn tools/synth.tcl

# The router runs the layout scripts in flow/
ROUTER = laypnr -no_init -no_splash -exit

# Simulator
SIMULATOR = poppy

# Equivalence of a netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# Print the versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions
