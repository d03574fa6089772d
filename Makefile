# Masvingo-FFT build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Layout results depend on the thread count, so it is pinned and stamped
THREADS ?= 8
export FLOW_HOME PLATFORM_DIR THREADS

BUILD := build
ENGINE := fft_engine
TOP := masvingo_fft

# Variants. SPARES=1 selects release 1.5, the 1.0 GHz product laid out with
# spare cells, and GRADE=1100 release 1.6, with clk_core at 1.1 GHz. With
# neither, make lays out the released RTL without spares, as release 1.0
# was placed: the reference whose outlines the variants keep and against
# whose utilization release 1.5's spare cells are judged. It is no release. A variant has its own
# design files, sign-off configurations and build folders, and runs the same
# scripts.
GRADE ?=
SPARES ?=
ifneq ($(GRADE),)
ifneq ($(SPARES),)
$(error make: speed grade $(GRADE) has no spare-cell layout in this release)
endif
endif
variant := $(if $(GRADE),_$(GRADE),$(if $(SPARES),_spare))
variant_make := $(if $(GRADE),GRADE=$(GRADE),$(if $(SPARES),SPARES=1))
variant_title := $(if $(GRADE),release 1.6 (speed grade $(GRADE)),$(if $(SPARES),release 1.5 with spare cells))
ENGINE_DIR := $(ENGINE)$(variant)
TOP_DIR := $(TOP)$(variant)
ENGINE_BUILD := $(BUILD)/$(ENGINE_DIR)
TOP_BUILD := $(BUILD)/$(TOP_DIR)
ifneq ($(variant),)
ifeq ($(wildcard designs/$(TOP_DIR).json),)
$(error make: $(variant_title) has no designs/$(TOP_DIR).json)
endif
endif

# Level of a build folder, which names its scripts, settings and constraints
level_of = $(patsubst %$(variant),%,$(1))

include tools/tools.mk

# The releases on offer, 1.5 and 1.6
ifeq ($(variant),)
all:
	@$(MAKE) --no-print-directory SPARES=1 top-views
	@$(MAKE) --no-print-directory GRADE=1100 top-views
else
all: top-views
endif

.PHONY: all synth-engine synth-top model bench early early-engine early-top equiv-engine test-checks xprop test-units \
	check-place check-floorplan ci signoff signoff-level views top-views flat-timing test-flat test-clock-top clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

# RTL of each level, from its design description
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))
$(ENGINE)_design := designs/$(ENGINE_DIR).json
$(TOP)_design := $(if $(variant),designs/$(TOP_DIR).json,design.json)
$(ENGINE)_files = $(call json_list,$($(ENGINE)_design),files)
$(TOP)_files = $(call json_list,$($(TOP)_design),files)
$(ENGINE)_includes = $(call json_list,$($(ENGINE)_design),inc)
$(TOP)_includes = $(call json_list,$($(TOP)_design),inc)
$(ENGINE)_resets := rst_core_n
$(TOP)_resets := rst_core_n rst_grid_n
$(TOP)_boxes := $(ENGINE)

# The functional clk_core period in ps, from the top's design file, is the
# constraints' one input
CLK_CORE_PERIOD := $(shell python3 -c 'import json, sys; print(round(1000 * [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"][0]["period_ns"]))' $($(TOP)_design))
ifeq ($(CLK_CORE_PERIOD),)
$(error make: no clk_core period in $($(TOP)_design))
endif
export CLK_CORE_PERIOD

# Engine views for the top, from its latest layout stage
engine_view_stage := 7_final
engine_view_corners := ss tt ff
engine_views := $(ENGINE_BUILD)/views/$(ENGINE).lef $(foreach corner,$(engine_view_corners),$(ENGINE_BUILD)/views/$(ENGINE)_$(corner).lib)

# Stamp inputs by content, so that a stage is redone only when a file or its command changes
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

# Synthesis
synth-engine: $(ENGINE_BUILD)/1_synth.v
synth-top: $(TOP_BUILD)/1_synth.v

$(BUILD)/synth/%/inputs.sha: FORCE
	@test -n "$($(call level_of,$*)_files)" || { echo "make: $($(call level_of,$*)_design) lists no RTL for $*"; exit 1; }
	$(call stamp,$($(call level_of,$*)_design) $($(call level_of,$*)_files) constraints/$(call level_of,$*).sdc tools/synth.tcl tools/tools.mk,$(SYNTH_THREADS) $(CLK_CORE_PERIOD) $($(call level_of,$*)_boxes) $($(call level_of,$*)_resets) $($(call level_of,$*)_includes))

$(BUILD)/%/1_synth.v: $(BUILD)/synth/%/inputs.sha
	@mkdir -p $(@D) $(BUILD)/synth/$*
	@echo "make: synthesizing $*"
	@TOP=$(call level_of,$*) NETLIST=$@ SDC=constraints/$(call level_of,$*).sdc REPORT_DIR=$(BUILD)/synth/$* \
		STAGES_DIR=$(BUILD)/synth/$*/stages RTL_FILES="$($(call level_of,$*)_files)" \
		RTL_INCLUDES="$($(call level_of,$*)_includes)" RESETS="$($(call level_of,$*)_resets)" BLACKBOXES="$($(call level_of,$*)_boxes)" \
		SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE) > $(BUILD)/synth/$*/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/$*/synth.log; exit 1; }
	@grep '^synth:' $(BUILD)/synth/$*/synth.log

# A variant's top reads the released sources with the patches of ECO 1, ECO
# 2 and ECO 3 applied, in a copy of its own
variant_patches := eco1 eco2 eco3
ifneq ($(variant),)
grade_src := $(TOP_BUILD)/src
$(grade_src)/design.json: FORCE
	@mkdir -p $(TOP_BUILD)
	@eco/source.sh $(variant_patches) $(grade_src) > $(TOP_BUILD)/source.log 2>&1 || { cat $(TOP_BUILD)/source.log; exit 1; }
$(BUILD)/synth/$(TOP_DIR)/inputs.sha: $(grade_src)/design.json
endif
grade-source: $(if $(variant),$(grade_src)/design.json)
.PHONY: grade-source

# Manufacturability rules from the kit
$(BUILD)/%/mfg/inputs.sha: FORCE
	$(call stamp,flow/mfg_rules.py,$(call level_of,$*))

$(BUILD)/%/mfg/padding.tcl: $(BUILD)/%/mfg/inputs.sha
	python3 flow/mfg_rules.py $(call level_of,$*) $(BUILD)/$*/mfg

# Layout stages, each a router script with its checkpoint
# The spare stage and its settings are inputs of that stage alone, so that
# the releases without spares never see them
spare_scripts := flow/spares.tcl flow/spare_dump.tcl flow/spare_picture.tcl
flow_scripts = $(sort $(filter-out $(spare_scripts),$(wildcard flow/*.tcl flow/scan/*.tcl)))
route_env = LEVEL=$(call level_of,$(1)) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v \
	SDC=constraints/$(call level_of,$(1)).sdc IN_DB=$(2) OUT_DB=$(3) THREADS=$(THREADS) \
	$(if $(variant),BLOCK_VIEW_DIR=$(ENGINE_BUILD)/views OUTLINE_FROM=$(released_outline_$(call level_of,$(1))))
define route
@echo "make: $(1) of $(2)"
@$(call route_env,$(2),$(3),$(4)) $(ROUTER) flow/$(1).tcl > $(BUILD)/$(2)/$(1).log 2>&1 \
	|| { tail -30 $(BUILD)/$(2)/$(1).log; exit 1; }
@grep -E '^($(1)|scan|floorplan|place):' $(BUILD)/$(2)/$(1).log || true
endef

# stage_rules(stage, output, input, own scripts)
define stage_rules
$(BUILD)/%/$(2).sha: $(BUILD)/%/$(3) $(BUILD)/%/mfg/padding.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(BUILD)/$$*/mfg/*.tcl constraints/$$(call level_of,$$*).sdc $$(flow_scripts) $(4),$(1) $(THREADS) $(CLK_CORE_PERIOD))

$(BUILD)/%/$(2).odb: $(BUILD)/%/$(2).sha
	$$(call route,$(1),$$*,$(BUILD)/$$*/$(3),$$@)
endef

$(eval $(call stage_rules,floorplan,2_floorplan,1_synth.v))
$(eval $(call stage_rules,pdn,3_pdn,2_floorplan.odb))
$(eval $(call stage_rules,place,4_place,3_pdn.odb))
$(eval $(call stage_rules,spares,4_spares,4_place.odb,flow/spares.tcl $$(sort $$(wildcard flow/spares/*))))
$(eval $(call stage_rules,cts,5_cts,$(if $(SPARES),4_spares.odb,4_place.odb)))
$(eval $(call stage_rules,route,6_route,5_cts.odb,flow/trunk_repair.py flow/rule_report.py flow/mfg_rules.py))
$(eval $(call stage_rules,final,7_final,6_route.odb))

# The top places the engine by its abstract, in a copy whose supply ports
# are cut at the top's M7 strap pitch
top_engine_lef := $(TOP_BUILD)/engine/$(ENGINE).lef
engine_port_piece := $(shell sed -n 's/^set m7_strap_pitch //p' flow/$(TOP).vars.tcl)
$(top_engine_lef): $(ENGINE_BUILD)/views/$(ENGINE).lef flow/abstract_$(TOP).py
	@mkdir -p $(@D)
	python3 flow/abstract_$(TOP).py $< $@ --piece $(engine_port_piece)
$(TOP_BUILD)/2_floorplan.sha: $(engine_views) $(top_engine_lef)

# A variant keeps the released outlines while its netlists derive areas
# within 1% of them: the engine's from the release's floorplan, which its own
# netlist sets, and the top's from the committed abstract
released_outline_$(ENGINE) := $(ENGINE_BUILD)/released_outline.def
released_outline_$(TOP) := views/$(TOP).lef
ifneq ($(variant),)
$(ENGINE_BUILD)/released_outline.def: FORCE
	$(if $(RELEASE_BUILT),,@$(MAKE) --no-print-directory GRADE= SPARES= $(BUILD)/$(ENGINE)/2_floorplan.odb)
	@mkdir -p $(@D)
	@cmp -s $(BUILD)/$(ENGINE)/2_floorplan.def $@ || cp $(BUILD)/$(ENGINE)/2_floorplan.def $@
$(ENGINE_BUILD)/2_floorplan.sha: $(ENGINE_BUILD)/released_outline.def
$(TOP_BUILD)/2_floorplan.sha: views/$(TOP).lef
endif

# Stage targets by level
floorplan-engine: $(ENGINE_BUILD)/2_floorplan.odb
pdn-engine: $(ENGINE_BUILD)/3_pdn.odb
place-engine: $(ENGINE_BUILD)/4_place.odb
spares-engine: $(ENGINE_BUILD)/4_spares.odb
cts-engine: $(ENGINE_BUILD)/5_cts.odb
route-engine: $(ENGINE_BUILD)/6_route.odb
final-engine: $(ENGINE_BUILD)/7_final.odb
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
spares-top: $(TOP_BUILD)/4_spares.odb
cts-top: $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_route.odb
final-top: $(TOP_BUILD)/7_final.odb
.PHONY: floorplan-engine pdn-engine place-engine spares-engine cts-engine route-engine final-engine \
	floorplan-top pdn-top place-top spares-top cts-top route-top final-top

# Placed stage that the checks before the clock tree judge: with spare
# cells, the stage that inserts them
placed := $(if $(SPARES),4_spares,4_place)

# Netlist of a placed database, for the equivalence check
$(BUILD)/%/$(placed).v: $(BUILD)/%/$(placed).odb
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD)/$*/write_netlist.tcl
	@$(ROUTER) $(BUILD)/$*/write_netlist.tcl > $(BUILD)/$*/write_netlist.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/write_netlist.log; exit 1; }

# Engine views for the top, from its latest layout stage, one corner a session
$(ENGINE_BUILD)/views/$(ENGINE).lef: $(ENGINE_BUILD)/views/$(ENGINE)_ss.lib
view_scripts := flow/abstract.tcl flow/corners.tcl flow/platform.tcl
$(ENGINE_BUILD)/views/$(ENGINE)_%.lib: $(ENGINE_BUILD)/$(engine_view_stage).odb $(view_scripts) constraints/$(ENGINE).sdc
	@VIEW_DIR=$(ENGINE_BUILD)/views VIEW_CORNER=$* $(call route_env,$(ENGINE_DIR),$<,) $(ROUTER) flow/abstract.tcl \
		> $(ENGINE_BUILD)/abstract_$*.log 2>&1 || { tail -30 $(ENGINE_BUILD)/abstract_$*.log; exit 1; }
	@grep '^abstract:' $(ENGINE_BUILD)/abstract_$*.log
engine-views: $(engine_views)
.PHONY: engine-views

# Release views of the top, from its routed layout alone, one mode and
# corner a session. The slow sessions write each mode's constraints as read,
# and the slow functional one the router's abstract, which lef.py finishes.
# A variant's timing views are named for it, beside the release's.
top_view_dir ?= $(TOP_BUILD)/views
view_name := $(TOP_DIR)
view_modes := func shift
view_corners := ss tt ff
view_python := $(or $(PYTHON_EXE),python3)
top_libs := $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),$(top_view_dir)/$(view_name)_$(mode)_$(corner).lib))
top_views := $(top_view_dir)/$(TOP).lef $(top_libs)
$(top_view_dir)/abstract/$(TOP).lef: $(top_view_dir)/$(view_name)_func_ss.lib
$(top_view_dir)/$(view_name)_%.lib: $(TOP_BUILD)/7_final.odb $(engine_views) flow/views/top.tcl flow/corners.tcl \
		flow/platform.tcl constraints/$(TOP).sdc
	@echo "make: $(view_name) views, $(subst _, mode at ,$*)"
	@mkdir -p $(top_view_dir)
	@VIEW_DIR=$(top_view_dir)$(if $(variant),/written) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_LEF=$(if $(filter func_ss,$*),$(top_view_dir)/abstract/$(TOP).lef) \
		VIEW_SDC=$(if $(filter %_ss,$*),$(top_view_dir)/$(TOP)_$(word 1,$(subst _, ,$*)).sdc) \
		$(call route_env,$(TOP_DIR),$<,) $(ROUTER) flow/views/top.tcl > $(top_view_dir)/$*.log 2>&1 \
		|| { tail -30 $(top_view_dir)/$*.log; exit 1; }
	@grep '^views:' $(top_view_dir)/$*.log
ifneq ($(variant),)
	@sed -e 's/^library ($(TOP)_/library ($(view_name)_/' -e 's/Written by make top-views with/Written by make $(variant_make) top-views with/' \
		-e 's/from the routed layout,$$/from the routed layout of $(variant_title),/' $(top_view_dir)/written/$(TOP)_$*.lib > $@
endif
$(top_view_dir)/$(TOP).lef: $(top_view_dir)/abstract/$(TOP).lef flow/views/lef.py
	$(view_python) flow/views/lef.py $< $@ $(TOP_BUILD)/7_final.def $(ENGINE_BUILD)/7_final.def

top-views: $(top_views)

# Copy the built release views over the committed ones. A variant keeps the
# release's abstract, which its sign-off compares with its own.
release-views: $(top_views)
	@mkdir -p views
	cp $(if $(variant),$(top_libs),$(top_views)) views/
.PHONY: release-views

# Read the committed views back as the node would, and fail on the broken
# copies of the abstract
readback:
	READBACK_VIEWS=$(or $(GRADE),$(if $(SPARES),spare),release) ROUTER="$(ROUTER)" tests/views/run.sh
.PHONY: readback

# Sign-off runs whose netlists and parasitics the views and flat timing take.
# A run counts only if it judged the layout that stands now.
top_signoff := $(BUILD)/signoff/$(TOP_DIR)
engine_signoff := $(BUILD)/signoff/$(ENGINE_DIR)-$(engine_view_stage)
signoff_corners := SS TT FF
define signoff_current
@python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	sys.exit(inputs.get(sys.argv[2]) != hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest())' \
	$(1)/report.json $(2) 2>/dev/null \
	|| { echo "make: $(1) did not judge the present $(2), so run its sign-off again"; exit 1; }
endef

# Hand-off views: the release views, the merged GDS, and the netlists and
# the parasitics of each level at each corner as the sign-off extracted them,
# with the engine's abstract and timing views as the top reads them. A speed
# variant's go to its own build folder.
handoff_dir := $(if $(variant),$(TOP_BUILD)/handoff,$(BUILD)/views)
views: $(top_views) $(TOP_BUILD)/7_final.odb $(ENGINE_BUILD)/7_final.odb
	$(call signoff_current,$(top_signoff),$(TOP_BUILD)/7_final.def)
	$(call signoff_current,$(engine_signoff),$(ENGINE_BUILD)/7_final.def)
	@mkdir -p $(handoff_dir)
	$(view_python) flow/views/gds.py $(TOP_BUILD)/7_final.gds $(ENGINE_BUILD)/7_final.gds $(handoff_dir)/$(TOP).gds
	cp $(top_views) $(engine_views) $(handoff_dir)/
	@for mode in $(view_modes); do \
		cp $(top_view_dir)/$(TOP)_$$mode.sdc $(handoff_dir)/$(view_name)_$$mode.sdc || exit 1; \
		{ echo "# $(ENGINE) constraints, $$mode mode, as the sign-off reads them"; \
		  echo "# Written by make views from $(ENGINE).sdc."; \
		  echo "set ::SIGNOFF_MODE $$mode"; echo "set ::CLK_CORE_PERIOD $(CLK_CORE_PERIOD)"; \
		  echo "set ::clock_tree_built 1"; echo; cat constraints/$(ENGINE).sdc; } > $(handoff_dir)/$(ENGINE)_$$mode.sdc; \
	done
	cp $(TOP_BUILD)/7_final.v $(handoff_dir)/$(TOP).v
	cp $(ENGINE_BUILD)/7_final.v $(handoff_dir)/$(ENGINE).v
	@for corner in $(signoff_corners); do \
		cp $(top_signoff)/parasitics/$$corner.spef $(handoff_dir)/$(TOP)_$$corner.spef || exit 1; \
		cp $(engine_signoff)/parasitics/$$corner.spef $(handoff_dir)/$(ENGINE)_$$corner.spef || exit 1; \
	done
	python3 flow/rule_report.py $(TOP) $(TOP_BUILD)/7_final.def $(ENGINE_BUILD)/views/$(ENGINE).lef \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef > $(handoff_dir)/rule_report_$(TOP).txt
	python3 flow/rule_report.py $(ENGINE) $(ENGINE_BUILD)/7_final.def $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		> $(handoff_dir)/rule_report_$(ENGINE).txt
	@ls $(handoff_dir)

# Flat timing of both levels at the slow and fast corner in each mode, from
# the sign-off runs' netlists and parasitics, each engine copy with its own
flat_partitions := u_engine_nw u_engine_ne u_engine_sw u_engine_se
flat_latency_limit := $(shell sed -n 's/^set clock_latency_limit //p' flow/$(TOP).vars.tcl)
# flat_timing(top sign-off folder, top DEF, report folder)
define flat_timing
$(call signoff_current,$(1),$(2))
$(call signoff_current,$(engine_signoff),$(ENGINE_BUILD)/7_final.def)
@mkdir -p $(3)
@status=0; for mode in func shift; do for corner in SS FF; do \
	log=$(3)/$${mode}_$$corner.log; \
	FLAT_TOP=$(TOP) FLAT_NETLISTS="$(1)/layout/final.v $(engine_signoff)/layout/final.v" \
	FLAT_SPEF=$(1)/parasitics/$$corner.spef \
	FLAT_BLOCK_SPEFS="$(foreach instance,$(flat_partitions),$(instance) $(engine_signoff)/parasitics/$$corner.spef)" \
	FLAT_SDC=constraints/$(TOP).sdc FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	FLAT_LATENCY_LIMIT=$$([ $$corner = SS ] && echo $(flat_latency_limit)) \
	FLAT_REPORT_DIR=$(3) $(ROUTER) flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	grep '^flat_timing:' $$log || tail -5 $$log; \
done; done; exit $$status
endef

flat-timing:
	$(call flat_timing,$(top_signoff),$(TOP_BUILD)/7_final.def,$(TOP_BUILD)/flat)

# Flat timing script on its small two-level case
test-flat:
	ROUTER="$(ROUTER)" tests/flat/run.sh

# Clock report through the hierarchy on the routed top, within and past its limits
test-clock-top: $(TOP_BUILD)/7_final.odb
	ROUTER="$(ROUTER)" tests/flat/clock_top.sh

# The rule, floorplan, layout and read-back checks on their cases
test-checks:
	tests/flow/run.sh
	tests/layout/run.sh
	READBACK_VIEWS=spare ROUTER="$(ROUTER)" tests/views/run.sh

# No control output unknown after reset, in a four-state simulation of the RTL
# A variant's check runs on its routed netlists, then on a copy with a
# control output cut
xprop: $(if $(variant),$(ENGINE_BUILD)/7_final.odb $(TOP_BUILD)/7_final.odb)
ifeq ($(variant),)
	tests/xprop/run.sh
else
	XPROP_BUILD=$(BUILD)/xprop$(variant) tests/xprop/run.sh $(TOP_BUILD)/7_final.v $(ENGINE_BUILD)/7_final.v
	XPROP_BUILD=$(BUILD)/xprop$(variant) tests/xprop/run.sh --self-test $(TOP_BUILD)/7_final.v $(ENGINE_BUILD)/7_final.v
endif

# The same four-state check on a variant's patched RTL, before any layout
ifneq ($(variant),)
xprop-source: $(grade_src)/design.json
	XPROP_DESIGN=$(grade_src)/design.json XPROP_BUILD=$(BUILD)/xprop_source$(variant) tests/xprop/run.sh
.PHONY: xprop-source
endif

# Reach of each asynchronously asserted reset into logic that it does not
# reset, on the level's own RTL, then on its small bad and good cases. A
# release's sources may name memories that a reset holds rather than
# resets, each with its reason.
reset-reach: $(if $(variant),$(grade_src)/design.json)
	RESETS_BUILD=$(BUILD)/resets$(variant) $(if $(variant),RESETS_HELD=tests/resets/held.txt) \
		tests/resets/run.sh $(if $(variant),$(grade_src)/design.json)
	RESETS_BUILD=$(BUILD)/resets$(variant) tests/resets/run.sh --self-test
.PHONY: reset-reach

# Scan shift through every chain of both routed levels, then on broken copies
scan_env := SCAN_ENGINE_DIR=$(ENGINE_BUILD) SCAN_TOP_DIR=$(TOP_BUILD) SCAN_BUILD=$(BUILD)/scan$(variant)
scan-shift: $(ENGINE_BUILD)/7_final.odb $(TOP_BUILD)/7_final.odb
	$(scan_env) tests/scan/run.sh
	$(scan_env) tests/scan/run.sh --self-test
.PHONY: scan-shift

# Unit tests of the RTL's authors
test-units:
	tests/engine/run.sh
	tests/top_a/run.sh
	tests/top_b/run.sh
	tests/top_a/assertions.sh

# Equivalence of the engine's synthesized and placed netlists with its RTL
equiv-engine: $(ENGINE_BUILD)/1_synth.v $(ENGINE_BUILD)/$(placed).v
	@RTL_FILES="$($(ENGINE)_files)" RTL_INCLUDES="$($(ENGINE)_includes)" \
		$(EQUIVALENCE) $(ENGINE) $(ENGINE_BUILD)/1_synth.v $(BUILD)/synth/$(ENGINE_DIR)/stages $(BUILD)/equiv/$(ENGINE_DIR)/synth
	@RTL_FILES="$($(ENGINE)_files)" RTL_INCLUDES="$($(ENGINE)_includes)" \
		$(EQUIVALENCE) $(ENGINE) $(ENGINE_BUILD)/$(placed).v $(BUILD)/synth/$(ENGINE_DIR)/stages $(BUILD)/equiv/$(ENGINE_DIR)/place

# Placement, macros and supplies of the placed engine
check-place: $(ENGINE_BUILD)/$(placed).odb
	signoff run signoff/$(ENGINE_DIR).toml -D stage=$(placed) --only placement,macros,grid --out $(BUILD)/signoff/$(ENGINE_DIR).place

# Release 1.5 judges its utilization against the reference layouts without
# spares at the same stage, which it builds unless the caller has
release_layout = $(BUILD)/$(1)/$(2).def
ifneq ($(SPARES),)
define release_layout_rule
$(BUILD)/$(1)/%.def: FORCE
	$(if $(RELEASE_BUILT),@test -f $$@ || { echo "make: release 1.5 has no reference without $$$$@"; exit 1; },@$(MAKE) --no-print-directory SPARES= GRADE= $$(@:.def=.odb))
endef
$(foreach level,$(ENGINE) $(TOP),$(eval $(call release_layout_rule,$(level))))
spare_reference = --placed-reference $(call release_layout,$(1),$(2))
endif

# Floorplan and scan targets of the placed engine
check-floorplan: $(ENGINE_BUILD)/$(placed).odb $(if $(SPARES),$(call release_layout,$(ENGINE),4_place))
	python3 flow/check_floorplan.py $(ENGINE) $(ENGINE_BUILD)/$(placed).def --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		$(call spare_reference,$(ENGINE),4_place)

# Early sign-off: the engine as placed, the top as synthesized
early: early-engine early-top
early-engine: $(ENGINE_BUILD)/$(placed).odb
	signoff run signoff/$(ENGINE_DIR).toml --early $(ENGINE_BUILD)/$(placed).def
early-top: $(TOP_BUILD)/1_synth.v
	signoff run signoff/$(TOP_DIR).toml --early $(TOP_BUILD)/1_synth.v

# Protocol models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "make: model/model.mk is missing, so the protocol models cannot run"; exit 1
endif

# Testbench
bench:
	tb/run.sh

# Continuous integration
ci:
	.ci/run

# SLVT share of both levels' final netlists, the top with and without its engines
slvt_limit := $(shell sed -n 's/^set slvt_max_percent //p' flow/platform.tcl)
slvt_macros := $(shell sed -n 's/^set macro_names {\(.*\)}/\1/p' flow/platform.tcl)
slvt-share: $(ENGINE_BUILD)/7_final.odb $(TOP_BUILD)/7_final.odb
	python3 flow/slvt_share.py --limit $(slvt_limit) $(addprefix --macro ,$(slvt_macros)) \
		$(ENGINE_BUILD)/7_final.v $(TOP_BUILD)/7_final.v
.PHONY: slvt-share

# Picture of the routed top, for the README and the run records
picture_name := $(if $(GRADE),release_1_6,$(if $(SPARES),release_1_5,$(TOP)))
route-picture: $(TOP_BUILD)/7_final.odb
	LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) DEF=$(TOP_BUILD)/7_final.def IMAGE=runs/$(picture_name)_route.png IMAGE_WIDTH=960 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
.PHONY: route-picture

# Rule report of both routed levels
fakeram_lef := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
rule-report: $(ENGINE_BUILD)/7_final.odb $(TOP_BUILD)/7_final.odb
	python3 flow/rule_report.py $(ENGINE) $(ENGINE_BUILD)/7_final.def $(fakeram_lef)
	python3 flow/rule_report.py $(TOP) $(TOP_BUILD)/7_final.def $(ENGINE_BUILD)/views/$(ENGINE).lef $(fakeram_lef)

# Floorplan and scan targets of both routed levels
floorplan-final: $(ENGINE_BUILD)/7_final.odb $(TOP_BUILD)/7_final.odb \
		$(if $(SPARES),$(call release_layout,$(ENGINE),7_final) $(call release_layout,$(TOP),7_final))
	python3 flow/check_floorplan.py $(ENGINE) $(ENGINE_BUILD)/7_final.def --lef $(fakeram_lef) \
		$(call spare_reference,$(ENGINE),7_final)
	python3 flow/check_floorplan.py $(TOP) $(TOP_BUILD)/7_final.def --lef $(top_engine_lef) --lef $(fakeram_lef) \
		$(call spare_reference,$(TOP),7_final)

# Release 1.5: the floorplan and scan targets of both placed levels, where
# the spares' utilization is judged, and the spare report of both routed
# levels, then its self-test on broken copies of each. SPARES_USED names the
# list of spares that an ECO has used.
ifneq ($(SPARES),)
spares-placed: $(ENGINE_BUILD)/4_spares.odb $(TOP_BUILD)/4_spares.odb \
		$(call release_layout,$(ENGINE),4_place) $(call release_layout,$(TOP),4_place)
	python3 flow/check_floorplan.py $(ENGINE) $(ENGINE_BUILD)/4_spares.def --lef $(fakeram_lef) \
		$(call spare_reference,$(ENGINE),4_place)
	python3 flow/check_floorplan.py $(TOP) $(TOP_BUILD)/4_spares.def --lef $(top_engine_lef) --lef $(fakeram_lef) \
		$(call spare_reference,$(TOP),4_place)

spare_dump = $(BUILD)/$(1)/spares/$(2).json
define spare_dump_rule
$(call spare_dump,$(1),$(2)): $(BUILD)/$(1)/$(2).odb flow/spare_dump.tcl
	@mkdir -p $$(@D)
	@IN_DB=$$< DUMP=$$@ $(ROUTER) flow/spare_dump.tcl > $$(@:.json=.log) 2>&1 || { tail -20 $$(@:.json=.log); exit 1; }
endef
$(foreach dir,$(ENGINE_DIR) $(TOP_DIR),$(foreach stage,4_spares 7_final,$(eval $(call spare_dump_rule,$(dir),$(stage)))))

spare_stage ?= 7_final
spare_levels ?= $(ENGINE) $(TOP)
spare_dir_of = $(if $(filter $(ENGINE),$(1)),$(ENGINE_DIR),$(TOP_DIR))
spare-report: $(foreach level,$(spare_levels),$(call spare_dump,$(call spare_dir_of,$(level)),$(spare_stage)))
	@status=0; for level in $(spare_levels); do \
		dump=$(BUILD)/$$([ $$level = $(ENGINE) ] && echo $(ENGINE_DIR) || echo $(TOP_DIR))/spares/$(spare_stage).json; \
		python3 flow/spare_report.py $$level $$dump $(if $(SPARES_USED),--used $(SPARES_USED)) || status=1; \
		python3 flow/spare_report.py $$level $$dump --self-test > $(BUILD)/spares_self_test_$$level.log \
			|| { cat $(BUILD)/spares_self_test_$$level.log; status=1; }; \
		grep 'self-test' $(BUILD)/spares_self_test_$$level.log; \
	done; exit $$status

# The engine's abstract as released
abstract-as-released: $(ENGINE_BUILD)/views/$(ENGINE).lef
	$(if $(RELEASE_BUILT),,@$(MAKE) --no-print-directory SPARES= GRADE= $(BUILD)/$(ENGINE)/views/$(ENGINE).lef)
	cmp $(ENGINE_BUILD)/views/$(ENGINE).lef $(BUILD)/$(ENGINE)/views/$(ENGINE).lef
	@echo "make: the engine abstract of $(variant_title) equals the release's"

# Picture of the routed top with the spare groups marked
spare-picture: $(TOP_BUILD)/7_final.odb
	LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) DEF=$(TOP_BUILD)/7_final.def IMAGE=runs/$(picture_name)_route.png IMAGE_WIDTH=960 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/spare_picture.tcl
endif
.PHONY: spares-placed spare-report abstract-as-released spare-picture

# Insertion delay, skew and balance windows through the hierarchy, as the
# final stage of each level measured them
clock-report: $(ENGINE_BUILD)/7_final.odb $(TOP_BUILD)/7_final.odb
	@for level in $(ENGINE_DIR) $(TOP_DIR); do \
		log=$(BUILD)/$$level/final.log; \
		grep -E '^clock_report: (clk_|insertion|skew|partitions|[0-9]+ boundary|PASS|FAIL|MISS)' $$log \
			|| { echo "make: $$log holds no clock report"; exit 1; }; \
		if grep -q '^clock_report: FAIL' $$log; then echo "make: the clock report of $$level missed"; exit 1; fi; \
	done
.PHONY: rule-report floorplan-final clock-report


# Whole sign-off of one release, engine first because the top takes its
# views, then the project's own checks of what sign-off does not measure.
# Every step runs, and the target fails if any one failed.
# A top's whole sign-off holds 10 to 20 GB, so at most two run at a time
# among the releases that make signoff runs side by side. Each waits for one
# of two lock files.
top_signoff_slots := 1 2
define top_signoff_run
while :; do \
	for slot in $(top_signoff_slots); do \
		flock -n -E 200 $(BUILD)/.top_signoff_$$slot signoff run $(signoff_jobs) $(1); code=$$?; \
		[ $$code -eq 200 ] || break 2; \
	done; \
	sleep 30; \
done; \
[ $$code -eq 0 ]
endef

own_checks := slvt-share scan-shift xprop reset-reach flat-timing clock-report rule-report floorplan-final readback views \
	$(if $(SPARES),spares-placed spare-report abstract-as-released)
signoff_jobs := $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
signoff-level: all
	@status=0; \
	signoff run $(signoff_jobs) signoff/$(ENGINE_DIR).toml || status=1; \
	{ $(call top_signoff_run,signoff/$(TOP_DIR).toml); } || status=1; \
	for check in $(own_checks); do \
		$(MAKE) --no-print-directory $$check || { echo "make: $$check failed"; status=1; }; \
	done; \
	exit $$status
.PHONY: signoff-level

# Both releases on offer. The reference engine without spares, whose
# outline both keep and whose abstract release 1.5's must equal, is built
# first. Then release 1.6 starts, and release 1.5 once the reference top
# stands as well, since it judges its spare cells against both reference
# layouts. Each signs off on half of the cores, with its output in
# build/signoff_NAME.log.
signoff_share := $(or $(SIGNOFF_CORES),7)
lane = $(MAKE) --no-print-directory $(1) RELEASE_BUILT=1 SIGNOFF_CORES=$(signoff_share)
ifeq ($(variant),)
signoff:
	@$(MAKE) --no-print-directory $(BUILD)/$(ENGINE)/7_final.odb $(BUILD)/$(ENGINE)/views/$(ENGINE).lef
	@rm -f $(BUILD)/signoff_*.status
	@echo "make: signing off release 1.6, log in $(BUILD)/signoff_1100.log"; \
	{ $(call lane,GRADE=1100) signoff-level > $(BUILD)/signoff_1100.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_1100.status; } & \
	echo "make: building the reference top without spares, log in $(BUILD)/reference.log"; \
	$(MAKE) --no-print-directory $(BUILD)/$(TOP)/7_final.odb > $(BUILD)/reference.log 2>&1 \
		|| { tail -20 $(BUILD)/reference.log; wait; exit 1; }; \
	echo "make: signing off release 1.5, log in $(BUILD)/signoff_spare.log"; \
	{ $(call lane,SPARES=1) signoff-level > $(BUILD)/signoff_spare.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_spare.status; } & \
	wait; \
	status=0; \
	for name in spare 1100; do \
		echo "make: $$name"; grep -E '^SIGNOFF|^make: .* failed' $(BUILD)/signoff_$$name.log; \
		[ "$$(cat $(BUILD)/signoff_$$name.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status
else
signoff: signoff-level
endif

clean:
	rm -rf $(BUILD)/synth $(ENGINE_BUILD) $(TOP_BUILD) $(BUILD)/equiv $(BUILD)/views

FORCE:
