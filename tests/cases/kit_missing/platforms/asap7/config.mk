# Kit make config whose technology LEF is missing
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_missing.lef
export SC_LEF = $(PLATFORM_DIR)/lef/cells_missing.lef
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export WC_NLDM_DFF_LIB_FILE = $(PLATFORM_DIR)/sequential.lib
export FILL_CELLS = FILLER_ASAP7_75t_R
export PLACE_SITE = asap7sc7p5t
