# TOP LEVEL
TOP := prs_top
TOP_B := $(BUILD)/$(TOP)
TOP_SETTINGS ?= flow/top/settings.tcl
TOP_SDC ?= constraints/$(TOP).sdc
TOP_MODE_SDC := $(foreach mode,func shift capture,$(dir $(TOP_SDC))$(TOP)_$(mode).sdc)
TOP_RTL_FILES ?= $(filter-out rtl/prs_engine%.v rtl/prs_ram_%.v rtl/prs_regfile_%.v,$(wildcard rtl/*.v))

# The partition is a macro here, read as the abstract and timing view that
# its own flow writes.
TOP_ENGINE_VIEWS ?= $(BUILD)/prs_engine/views
TOP_ENGINE_LEF ?= $(TOP_ENGINE_VIEWS)/prs_engine.lef
TOP_ENGINE_SLOW_LIB ?= $(TOP_ENGINE_VIEWS)/prs_engine_slow.lib
TOP_ENGINE_FAST_LIB ?= $(TOP_ENGINE_VIEWS)/prs_engine_fast.lib
TOP_ENGINE_GDS ?= $(BUILD)/prs_engine/final/prs_engine.gds

TOP_ENV = DESIGN=$(TOP) NUM_CONTEXTS=$(NUM_CONTEXTS) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(abspath $(TOP_SETTINGS)) BUILD_DIR=$(abspath $(TOP_B)) \
  SDC=$(abspath $(TOP_SDC)) SDC_HELPER_DIR=/opt/signoff TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS=$(abspath $(TOP_ENGINE_LEF)) SLOW_LIBS='$(SLOW_LIBS)' \
  MACRO_LIBS=$(abspath $(TOP_ENGINE_SLOW_LIB)) NETLIST=$(abspath $(TOP_B))/synth/$(TOP).v \
  DONT_USE='$(SYNTH_DONT_USE)' FAST_LIBS='$(FAST_LIBS)' MACRO_FAST_LIBS=$(abspath $(TOP_ENGINE_FAST_LIB))

TOP_STAMP = $(TOOL_VERSIONS) $(TOP) NUM_CONTEXTS=$(NUM_CONTEXTS) THREADS=$(THREADS) \
  tools/top.mk scripts/stamp.sh $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_ENGINE_SLOW_LIB)

# SYNTHESIS
$(TOP_B)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_STAMP) $(SYNTH_SCRIPT) $(SYNTH_EFFORT) $(TOP_RTL_FILES) $(RTL_HEADERS)

$(TOP_B)/synth/done.sha: $(TOP_B)/synth/inputs.sha
	@echo "synthesis of $(TOP)"
	@rm -f $@
	@start=$$(date +%s); \
	env $(TOP_ENV) OUT_DIR=$(abspath $(TOP_B))/synth SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  RTL_FILES='$(abspath $(TOP_RTL_FILES))' RTL_INCLUDE=$(abspath rtl) SYNTH_LIBS='$(SYNTH_LIBS)' \
	  $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) > $(TOP_B)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOP_B)/synth/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(TOP_B)/synth/runtime_s
	@! grep -H "SDC-00[0-9]" $(TOP_B)/synth/synth.log
	@grep -h "^cells\|^area" $(TOP_B)/synth/results.rpt
	@cp $< $@

# LAYOUT STAGES
# The scan swap is the partition's own script, which takes the power grid
# stage and leaves the scan_swap stage.
TOP_STAGES := floorplan taps pdn scan_swap pins place scan_stitch detail_place fences cts route finish
top_floorplan_PREV := synth
top_taps_PREV := floorplan
top_pdn_PREV := taps
top_scan_swap_PREV := pdn
top_pins_PREV := scan_swap
top_place_PREV := pins
top_scan_stitch_PREV := place
top_detail_place_PREV := scan_stitch
top_fences_PREV := detail_place
top_cts_PREV := fences
top_route_PREV := cts
top_finish_PREV := route
top_power_sources_PREV := pdn
top_ir_PREV := detail_place
top_ir_ALSO = $(TOP_B)/power_sources/done.sha
top_scan_swap_SCRIPT := flow/scan_swap.tcl
top_SCRIPT = $(or $(top_$(1)_SCRIPT),flow/top/$(1).tcl)

# The stages from the clock tree on time both corners, each with the
# partition's view of that corner, in every mode.
TOP_CORNER_INPUTS := flow/top/corners.tcl $(FAST_LIBS) $(TOP_ENGINE_FAST_LIB)
top_cts_INPUTS := $(TOP_CORNER_INPUTS)
top_route_INPUTS := $(TOP_CORNER_INPUTS)
top_finish_INPUTS := $(TOP_CORNER_INPUTS)

define top_stage_rules
$(TOP_B)/$(1)/inputs.sha: FORCE $(TOP_B)/$(top_$(1)_PREV)/done.sha $(top_$(1)_ALSO)
	@scripts/stamp.sh $$@ $(TOP_STAMP) $(TOP_SETTINGS) $(TOP_ENGINE_LEF) flow/common.tcl $(PNR_HOOKS) \
	  $(call top_SCRIPT,$(1)) $(top_$(1)_INPUTS) $(TOP_B)/$(top_$(1)_PREV)/done.sha $(top_$(1)_ALSO)

$(TOP_B)/$(1)/done.sha: $(TOP_B)/$(1)/inputs.sha
	@echo "$(1) of $(TOP)"
	@rm -f $$@
	@start=$$$$(date +%s); \
	env $(TOP_ENV) RESULT_DIR=$(abspath $(TOP_B))/$(1) REPORT_DIR=$(abspath $(TOP_B))/$(1) \
	  PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(abspath $(TOP_B))/$(1)/$(1).log $(abspath $(call top_SCRIPT,$(1))) > /dev/null \
	  || { tail -20 $(TOP_B)/$(1)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(TOP_B)/$(1)/runtime_s
	@cp $$< $$@

$(1)-$(TOP): $(TOP_B)/$(1)/done.sha
endef
$(foreach stage,$(TOP_STAGES) power_sources ir,$(eval $(call top_stage_rules,$(stage))))

synth-$(TOP): $(TOP_B)/synth/done.sha

# PICTURE
$(TOP_B)/$(TOP).png: $(TOP_B)/detail_place/done.sha flow/top/picture.tcl
	env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS=$(abspath $(TOP_ENGINE_LEF)) \
	  IN_DEF=$(TOP_B)/detail_place/detail_place.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_B)/picture.log 2>&1

picture-$(TOP): $(TOP_B)/$(TOP).png

# GDS
# The final DEF is streamed with the kit's cell layouts and the partition's
# own GDS, whose SRAM cells stay empty.
$(TOP_B)/final/$(TOP).gds: $(TOP_B)/finish/done.sha $(TOP_ENGINE_GDS) scripts/stream_gds.py
	@echo "GDS of $(TOP)"
	@$(PYTHON_EXE) scripts/stream_gds.py --def $(TOP_B)/final/$(TOP).def --tech $(LAYER_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(TOP_ENGINE_LEF),--lef $(abspath $(lef))) \
	  $(foreach gds,$(GDS_CELLS) $(TOP_ENGINE_GDS),--gds $(gds)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ > $(TOP_B)/final/gds.log 2>&1 || { tail -20 $(TOP_B)/final/gds.log; exit 1; }

# Sign-off reads the supply feed points beside the GDS.
gds-$(TOP): $(TOP_B)/final/$(TOP).gds $(TOP_B)/power_sources/done.sha

$(TOP_B)/final/$(TOP).png: $(TOP_B)/finish/done.sha flow/top/picture.tcl
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS=$(abspath $(TOP_ENGINE_LEF)) \
	  IN_DEF=$(abspath $(TOP_B))/final/$(TOP).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_B)/final/picture.log 2>&1 \
	  || { tail -20 $(TOP_B)/final/picture.log; exit 1; }

image-$(TOP): $(TOP_B)/final/$(TOP).png

# GROUP SKEW
# Insertion spread between the stagger groups and the spacing of their shift
# edges, on the final database, one corner a session.
GROUP_SKEW_CORNERS := slow fast

define run_group_skew
	env $(TOP_ENV) CORNER=$(2) $(3) $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(1)/group_skew_$(2).log $(abspath scripts/group_skew.tcl) > /dev/null
endef

group-skew-$(TOP): $(TOP_B)/finish/done.sha
	@mkdir -p $(TOP_B)/group_skew
	@status=0; for corner in $(GROUP_SKEW_CORNERS); do \
	  $(call run_group_skew,$(TOP_B)/group_skew,$$corner,DATABASE=$(abspath $(TOP_B))/final/$(TOP).odb) \
	    || status=1; \
	  grep "^group_skew" $(TOP_B)/group_skew/group_skew_$$corner.log; \
	done; exit $$status

# The bad netlist must fail, on the spread that the eight buffers behind
# group 2's mux give it.
test-group-skew:
	@mkdir -p $(BUILD)/flow
	@if $(call run_group_skew,$(BUILD)/flow,slow,NETLIST=$(abspath tests/cases/group_skew_bad.v)); then \
	  echo "group_skew passed a bad clock structure"; exit 1; \
	fi
	@grep -q "group_skew: FAIL slow func spread" $(BUILD)/flow/group_skew_slow.log
	@echo "group_skew fails the bad clock structure as it should"

.PHONY: synth-$(TOP) picture-$(TOP) gds-$(TOP) image-$(TOP) group-skew-$(TOP) test-group-skew $(addsuffix -$(TOP),$(TOP_STAGES) power_sources ir)
