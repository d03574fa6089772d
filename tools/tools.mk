# Tool commands

# Synthesis, one run at a time on a pinned thread count
SYNTH_THREADS ?= 4
SYNTHESIZE = gatesyn tools/synth.tcl

# The router runs the layout scripts in flow/
ROUTER = laypnr -no_init -no_splash -exit

# Simulator
SIMULATOR = poppy

# Four-state simulation of a file list and a top, for the project's own tests
FOUR_STATE_SIM = tools/four_state_sim.sh
export FOUR_STATE_SIM

# Equivalence of a netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# Print the versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions
