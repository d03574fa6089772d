# Masvingo-FFT build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Layout results depend on the thread count, so it is pinned and stamped
THREADS ?= 8
export FLOW_HOME PLATFORM_DIR THREADS

BUILD := build
ENGINE := fft_engine
TOP := masvingo_fft

# Variants of the release. GRADE is empty for the 1.0 GHz product and 1100
# for clk_core at 1.1 GHz. SPARES=1 selects release 1.3, the 1.0 GHz product
# laid out with spare cells. A variant has its own design files, sign-off
# configurations and build folders, and runs the same scripts.
GRADE ?=
SPARES ?=
ifneq ($(GRADE),)
ifneq ($(SPARES),)
$(error make: speed grade $(GRADE) has no spare-cell layout in this release)
endif
endif
variant := $(if $(GRADE),_$(GRADE),$(if $(SPARES),_spare))
variant_make := $(if $(GRADE),GRADE=$(GRADE),$(if $(SPARES),SPARES=1))
variant_title := $(if $(GRADE),speed grade $(GRADE),$(if $(SPARES),release 1.3 with spare cells))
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

# ECO 1 belongs to release 1.1 and ECO 2 to release 1.4, which is release
# 1.3 changed in its metal layers. Each is made on its release's routed top
# from the released sources with its patches applied in a copy: ECO 1's
# alone, or ECO 1's and then ECO 2's, since release 1.3 already reads ECO 1
# as ordinary source. The speed grade has no ECO.
ifeq ($(variant),)
ECO := $(TOP)_eco1
eco_name := eco1
eco_patches := eco1
eco_title := ECO 1
else ifneq ($(SPARES),)
ECO := $(TOP)_eco2
eco_name := eco2
eco_patches := eco1 eco2
eco_title := ECO 2
else
ECO :=
endif

include tools/tools.mk

all: top-views $(if $(ECO),eco-views synth-eco)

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

# A variant's top reads the released sources with ECO 1 applied, in a copy
# of its own
ifneq ($(variant),)
grade_src := $(TOP_BUILD)/src
$(grade_src)/design.json: FORCE
	@mkdir -p $(TOP_BUILD)
	@eco/source.sh eco1 $(grade_src) > $(TOP_BUILD)/source.log 2>&1 || { cat $(TOP_BUILD)/source.log; exit 1; }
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
$(eval $(call stage_rules,route,6_route,5_cts.odb))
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
	ROUTER="$(ROUTER)" tests/views/run.sh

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

# Reach of each asynchronously asserted reset into logic that it does not
# reset, on the level's own RTL, then on its small bad and good cases
reset-reach: $(if $(variant),$(grade_src)/design.json)
	RESETS_BUILD=$(BUILD)/resets$(variant) tests/resets/run.sh $(if $(variant),$(grade_src)/design.json)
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

# Release 1.3 judges its utilization against the release's layouts at the
# same stage, which it builds unless the caller has
release_layout = $(BUILD)/$(1)/$(2).def
ifneq ($(SPARES),)
define release_layout_rule
$(BUILD)/$(1)/%.def: FORCE
	$(if $(RELEASE_BUILT),@test -f $$@ || { echo "make: release 1.3 has no reference without $$$$@"; exit 1; },@$(MAKE) --no-print-directory SPARES= GRADE= $$(@:.def=.odb))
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
route-picture: $(TOP_BUILD)/7_final.odb
	LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) DEF=$(TOP_BUILD)/7_final.def IMAGE=runs/$(TOP_DIR)_route.png IMAGE_WIDTH=960 \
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

# Release 1.3: the floorplan and scan targets of both placed levels, where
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
	LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) DEF=$(TOP_BUILD)/7_final.def IMAGE=runs/$(TOP_DIR)_route.png IMAGE_WIDTH=960 \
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

# The ECO's rules
ifneq ($(ECO),)
eco_dir := $(BUILD)/$(ECO)
eco_src := $(eco_dir)/src
$(ECO)_design := $(eco_src)/design.json
$(ECO)_files = $(call json_list,$($(ECO)_design),files)

$(eco_src)/design.json: FORCE
	@mkdir -p $(eco_dir)
	@eco/source.sh $(eco_patches) $(eco_src) > $(eco_dir).source.log 2>&1 || { cat $(eco_dir).source.log; exit 1; }
eco-source: $(eco_src)/design.json

$(BUILD)/synth/$(ECO)/inputs.sha: $(eco_src)/design.json FORCE
	$(call stamp,$(filter-out FORCE,$^) $($(ECO)_files) constraints/$(TOP).sdc tools/synth.tcl tools/tools.mk,$(SYNTH_THREADS) $(CLK_CORE_PERIOD) $($(TOP)_boxes) $($(TOP)_resets))

$(eco_dir)/1_synth.v: $(BUILD)/synth/$(ECO)/inputs.sha
	@mkdir -p $(@D)
	@echo "make: synthesizing $(ECO)"
	@TOP=$(TOP) NETLIST=$@ SDC=constraints/$(TOP).sdc REPORT_DIR=$(BUILD)/synth/$(ECO) STAGES_DIR=$(BUILD)/synth/$(ECO)/stages \
		RTL_FILES="$($(ECO)_files)" RTL_INCLUDES="" RESETS="$($(TOP)_resets)" BLACKBOXES="$($(TOP)_boxes)" \
		SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE) > $(BUILD)/synth/$(ECO)/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/$(ECO)/synth.log; exit 1; }
	@grep '^synth:' $(BUILD)/synth/$(ECO)/synth.log
synth-eco: $(eco_dir)/1_synth.v
.PHONY: eco-source synth-eco

ifeq ($(eco_name),eco1)
# The changed unit alone, synthesized from the released and the patched
# RTL at the same clock: the difference of their cell counts bounds the
# cells that the ECO may add
eco_unit := cfg
eco_delta_dir := $(BUILD)/synth/$(ECO)_delta
eco-delta: $(eco_src)/design.json
	@mkdir -p $(eco_delta_dir)
	@echo 'create_clock -name clk_core -period $(CLK_CORE_PERIOD) [get_ports clk_core]' > $(eco_delta_dir)/unit.sdc
	@for release in released patched; do \
		source_dir=$$([ $$release = released ] && echo rtl || echo $(eco_src)/rtl); \
		TOP=$(eco_unit) NETLIST=$(eco_delta_dir)/$$release.v SDC=$(eco_delta_dir)/unit.sdc \
			REPORT_DIR=$(eco_delta_dir)/$$release STAGES_DIR=$(eco_delta_dir)/$$release/stages \
			RTL_FILES=$$source_dir/$(eco_unit).sv RTL_INCLUDES="" RESETS=rst_n BLACKBOXES="" \
			SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE) > $(eco_delta_dir)/$$release.log 2>&1 \
			|| { tail -20 $(eco_delta_dir)/$$release.log; exit 1; }; \
	done
	@python3 eco/cell_delta.py $(eco_delta_dir)/released.v $(eco_delta_dir)/patched.v \
		--inputs cfg_wr_valid "cfg_wr_addr*" --registers "drop_*" \
		| tee $(eco_delta_dir)/delta.txt
.PHONY: eco-delta
endif

# The ECO's layout: its script on the release's routed top, then the
# finishing stage of the flow on it. Only the release's layout and the ECO's
# own script are inputs, so the release is never rebuilt for it. ECO 2 links
# the spare flip-flops that it uses into a chain and writes the chain list.
eco_chain_source := $(if $(filter eco2,$(eco_name)),$(TOP_BUILD)/scan_chains.txt)
$(eco_dir)/8_eco_route.sha: $(TOP_BUILD)/7_final.odb $(TOP_BUILD)/mfg/padding.tcl FORCE
	$(call stamp,$(TOP_BUILD)/7_final.def eco/$(eco_name)/eco.tcl $(TOP_BUILD)/mfg/padding.tcl constraints/$(TOP).sdc $(flow_scripts) $(eco_chain_source),$(eco_name) $(THREADS) $(CLK_CORE_PERIOD))

$(eco_dir)/8_eco_route.odb: $(eco_dir)/8_eco_route.sha
	@echo "make: $(eco_title) on the routed $(TOP_DIR)"
	@LEVEL=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC=constraints/$(TOP).sdc IN_DB=$(TOP_BUILD)/7_final.odb OUT_DB=$@ \
		$(if $(variant),BLOCK_VIEW_DIR=$(ENGINE_BUILD)/views) $(if $(eco_chain_source),CHAIN_LIST=$(eco_chain_source)) \
		THREADS=$(THREADS) $(ROUTER) eco/$(eco_name)/eco.tcl > $(eco_dir)/eco.log 2>&1 || { tail -30 $(eco_dir)/eco.log; exit 1; }
	@grep '^eco:' $(eco_dir)/eco.log

$(eco_dir)/engine/$(ENGINE).lef: $(top_engine_lef)
	@mkdir -p $(@D)
	cp $< $@

$(eco_dir)/8_eco.odb: $(eco_dir)/8_eco_route.odb $(eco_dir)/engine/$(ENGINE).lef
	@echo "make: final of $(ECO)"
	@$(call route_env,$(TOP_DIR),$<,$@) BUILD_DIR=$(eco_dir) $(ROUTER) flow/final.tcl > $(eco_dir)/final.log 2>&1 \
		|| { tail -30 $(eco_dir)/final.log; exit 1; }
	@grep -E '^final:' $(eco_dir)/final.log
	$(if $(eco_chain_source),,cp $(TOP_BUILD)/scan_chains.txt $(eco_dir)/scan_chains.txt)

# Timing views of the ECO and its abstract, by the release's view script,
# named for the ECO
eco_view_dir := $(eco_dir)/views
eco_libs := $(foreach mode,$(view_modes),$(foreach corner,$(view_corners),$(eco_view_dir)/$(ECO)_$(mode)_$(corner).lib))
$(eco_view_dir)/abstract/$(TOP).lef: $(eco_view_dir)/$(ECO)_func_ss.lib
$(eco_view_dir)/$(ECO)_%.lib: $(eco_dir)/8_eco.odb $(engine_views) flow/views/top.tcl flow/corners.tcl \
		flow/platform.tcl constraints/$(TOP).sdc
	@echo "make: $(ECO) views, $(subst _, mode at ,$*)"
	@mkdir -p $(eco_view_dir)
	@VIEW_DIR=$(eco_view_dir)/written VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_LEF=$(if $(filter func_ss,$*),$(eco_view_dir)/abstract/$(TOP).lef) \
		VIEW_SDC=$(if $(filter %_ss,$*),$(eco_view_dir)/$(ECO)_$(word 1,$(subst _, ,$*)).sdc) \
		$(call route_env,$(TOP_DIR),$<,) BUILD_DIR=$(eco_dir) $(ROUTER) flow/views/top.tcl > $(eco_view_dir)/$*.log 2>&1 \
		|| { tail -30 $(eco_view_dir)/$*.log; exit 1; }
	@grep '^views:' $(eco_view_dir)/$*.log
	@sed -e 's/^library ($(TOP)_/library ($(ECO)_/' -e 's/Written by make top-views with/Written by make $(if $(variant_make),$(variant_make) )eco-views with/' \
		-e 's/from the routed layout,$$/from the routed layout of $(eco_title),/' $(eco_view_dir)/written/$(TOP)_$*.lib > $@
$(eco_view_dir)/$(TOP).lef: $(eco_view_dir)/abstract/$(TOP).lef flow/views/lef.py
	$(view_python) flow/views/lef.py $< $@ $(eco_dir)/8_eco.def $(ENGINE_BUILD)/7_final.def

# Picture of the ECO's cells among the released ones, for its run record
eco-picture: $(eco_dir)/8_eco.odb
	LEVEL=$(TOP) BUILD_DIR=$(eco_dir) DEF=$(eco_dir)/8_eco.def IMAGE=runs/$(ECO).png IMAGE_WIDTH=600 USED=$(eco_dir)/spares_used.txt \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/$(eco_name)/picture.tcl
.PHONY: eco-picture

eco: $(eco_dir)/8_eco.odb $(eco_dir)/1_synth.v
eco-views: $(eco_libs) $(eco_view_dir)/$(TOP).lef
.PHONY: eco eco-views

# The project's own checks on the ECO's layout, as on the release's
eco_signoff := $(BUILD)/signoff/$(ECO)
eco-slvt-share: $(eco_dir)/8_eco.odb
	python3 flow/slvt_share.py --limit $(slvt_limit) $(addprefix --macro ,$(slvt_macros)) \
		$(ENGINE_BUILD)/7_final.v $(eco_dir)/8_eco.v
eco-scan-shift: $(eco_dir)/8_eco.odb $(ENGINE_BUILD)/7_final.odb
	SCAN_ENGINE_DIR=$(ENGINE_BUILD) SCAN_TOP_DIR=$(TOP_BUILD) SCAN_TOP_NETLIST=$(eco_dir)/8_eco.v \
		SCAN_TOP_CHAINS=$(eco_dir)/scan_chains.txt SCAN_BUILD=$(BUILD)/scan_$(ECO) tests/scan/run.sh
eco-xprop: $(eco_src)/design.json
	XPROP_DESIGN=$(eco_src)/design.json XPROP_BUILD=$(BUILD)/xprop_$(ECO) tests/xprop/run.sh
eco-reset-reach: $(eco_src)/design.json
	RESETS_BUILD=$(BUILD)/resets_$(ECO) tests/resets/run.sh $(eco_src)/design.json
eco-flat-timing:
	$(call flat_timing,$(eco_signoff),$(eco_dir)/8_eco.def,$(eco_dir)/flat)
eco-clock-report: $(eco_dir)/8_eco.odb
	@grep -E '^clock_report: (clk_|insertion|skew|partitions|[0-9]+ boundary|PASS|FAIL|MISS)' $(eco_dir)/final.log \
		|| { echo "make: $(eco_dir)/final.log holds no clock report"; exit 1; }
	@if grep -q '^clock_report: FAIL' $(eco_dir)/final.log; then echo "make: the clock report of $(ECO) missed"; exit 1; fi
eco-rule-report: $(eco_dir)/8_eco.odb
	python3 flow/rule_report.py $(TOP) $(eco_dir)/8_eco.def $(ENGINE_BUILD)/views/$(ENGINE).lef $(fakeram_lef)
eco-floorplan-final: $(eco_dir)/8_eco.odb $(if $(SPARES),$(call release_layout,$(TOP),7_final))
	python3 flow/check_floorplan.py $(TOP) $(eco_dir)/8_eco.def --lef $(top_engine_lef) --lef $(fakeram_lef) \
		$(call spare_reference,$(TOP),7_final)
eco-readback:
	READBACK_VIEWS=$(ECO) ROUTER="$(ROUTER)" tests/views/run.sh
# Hand-off views of the ECO's release under build/views_ECO/: the release's
# abstract and the ECO's timing views, GDS, netlist, SPEF, SDC and rule
# report, with the engine's as its release has it
eco_handoff := $(BUILD)/views_$(ECO)
eco-handoff: $(eco_libs) $(eco_view_dir)/$(TOP).lef $(eco_dir)/8_eco.odb $(ENGINE_BUILD)/7_final.odb
	$(call signoff_current,$(eco_signoff),$(eco_dir)/8_eco.def)
	$(call signoff_current,$(engine_signoff),$(ENGINE_BUILD)/7_final.def)
	@mkdir -p $(eco_handoff)
	$(view_python) flow/views/gds.py $(eco_dir)/8_eco.gds $(ENGINE_BUILD)/7_final.gds $(eco_handoff)/$(TOP).gds
	cp views/$(TOP).lef $(eco_libs) $(foreach mode,$(view_modes),$(eco_view_dir)/$(ECO)_$(mode).sdc) $(eco_handoff)/
	cp $(eco_dir)/8_eco.v $(eco_handoff)/$(TOP).v
	cp $(ENGINE_BUILD)/7_final.v $(eco_handoff)/$(ENGINE).v
	@for corner in $(signoff_corners); do \
		cp $(eco_signoff)/parasitics/$$corner.spef $(eco_handoff)/$(TOP)_$$corner.spef || exit 1; \
		cp $(engine_signoff)/parasitics/$$corner.spef $(eco_handoff)/$(ENGINE)_$$corner.spef || exit 1; \
	done
	python3 flow/rule_report.py $(TOP) $(eco_dir)/8_eco.def $(ENGINE_BUILD)/views/$(ENGINE).lef \
		$(fakeram_lef) > $(eco_handoff)/rule_report_$(TOP).txt
	@ls $(eco_handoff)

own_eco_checks := eco-slvt-share eco-scan-shift eco-xprop eco-reset-reach eco-flat-timing eco-clock-report eco-rule-report \
	eco-floorplan-final eco-readback eco-handoff

# ECO 2 uses spares alone: the spare report holds each used spare to the
# rules of ordinary logic, fails on a spare that drives a load but is not
# listed, and still demands reach and kinds of the spares left free
ifeq ($(eco_name),eco2)
$(call spare_dump,$(ECO),8_eco): $(eco_dir)/8_eco.odb flow/spare_dump.tcl
	@mkdir -p $(@D)
	@IN_DB=$< DUMP=$@ $(ROUTER) flow/spare_dump.tcl > $(@:.json=.log) 2>&1 || { tail -20 $(@:.json=.log); exit 1; }
eco-spare-report: $(call spare_dump,$(ECO),8_eco)
	python3 flow/spare_report.py $(TOP) $< --used $(eco_dir)/spares_used.txt
own_eco_checks += eco-spare-report
endif
.PHONY: $(own_eco_checks)

# Copy the built views of the ECO over the committed ones
release-eco-views: $(eco_libs)
	@mkdir -p views
	cp $(eco_libs) views/
.PHONY: release-eco-views

else
own_eco_checks :=
endif

# Whole sign-off of one configuration, engine first because the top takes
# its views, then the project's own checks of what sign-off does not
# measure, then the same for the release's ECO. Every step runs, and the target fails if
# any one failed.
# A top's whole sign-off holds 10 to 20 GB, so at most two run at a time
# among the configurations that make signoff runs side by side; a third was
# killed for want of memory. Each waits for one of two lock files.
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
	$(if $(ECO),{ $(call top_signoff_run,signoff/$(ECO).toml); } || status=1;) \
	for check in $(own_eco_checks); do \
		$(MAKE) --no-print-directory $$check || { echo "make: $$check failed"; status=1; }; \
	done; \
	exit $$status
.PHONY: signoff-level

# Every release and variant. The release's engine floorplan, whose outline
# the variants keep, is built first. Then the release with ECO 1 and the
# speed grade run side by side, and release 1.3 starts once the release's
# layouts stand, since it reads their outlines and placed utilization. Each
# signs off on a third of the cores, with its output in build/signoff_NAME.log.
grades := 1100
signoff_share := $(or $(SIGNOFF_CORES),5)
lane = $(MAKE) --no-print-directory $(1) RELEASE_BUILT=1 SIGNOFF_CORES=$(signoff_share)
ifeq ($(variant),)
signoff:
	@$(MAKE) --no-print-directory $(BUILD)/$(ENGINE)/2_floorplan.odb
	@rm -f $(BUILD)/signoff_*.status
	@for grade in $(grades); do \
		echo "make: signing off $$grade, log in $(BUILD)/signoff_$$grade.log"; \
		{ $(call lane,GRADE=$$grade) signoff-level > $(BUILD)/signoff_$$grade.log 2>&1; \
		  echo $$? > $(BUILD)/signoff_$$grade.status; } & \
	done; \
	echo "make: signing off release, log in $(BUILD)/signoff_release.log"; \
	$(call lane,) all > $(BUILD)/signoff_release.log 2>&1; \
	echo "make: signing off spare, log in $(BUILD)/signoff_spare.log"; \
	{ $(call lane,SPARES=1) signoff-level > $(BUILD)/signoff_spare.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_spare.status; } & \
	$(call lane,) signoff-level >> $(BUILD)/signoff_release.log 2>&1; \
	echo $$? > $(BUILD)/signoff_release.status; \
	wait; \
	status=0; \
	for name in release $(grades) spare; do \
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
