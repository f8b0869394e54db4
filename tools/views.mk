# HAND-OFF VIEWS
# OpenROAD extracts the SPEF from the final DEF, because laypnr's
# extract_parasitics leaves out the cut resistances that the kit's setRC.tcl
# gives. One laypnr session then writes the abstract and the netlist, and
# each timing view is written in a session of its own with one corner
# loaded. The supply pins of the abstract are last redrawn from the final
# DEF's M9 straps and the bump feed points.
EXTRACT_TOOL := openroad
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_ENGINE_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ENGINE_VIEWS)/prs_engine_$(corner).lib)

# $(1) is the top's build folder and $(2) the partition's views: the frozen
# design's, or the ECO's.
define run_top_views
	env $(TOP_ENV) BUILD_DIR=$(abspath $(1)) TYPICAL_LIBS='$(TYPICAL_LIBS)' ENGINE_VIEWS=$(abspath $(2)) \
	  VIEW_CORNER=$(4) RESULT_DIR=$(abspath $(1))/views REPORT_DIR=$(abspath $(1))/views \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(abspath $(1))/views/$(3).log \
	  $(abspath flow/top/views.tcl) > /dev/null
endef

TOP_VIEW_INPUTS = $(TOP_STAMP) $(TOP_SETTINGS) tools/views.mk flow/common.tcl flow/top/views.tcl \
  flow/extract.tcl "$(EXTRACT_TOOL) $$($(EXTRACT_TOOL) -version)" $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules scripts/lef_supply_pins.py $(FAST_LIBS) $(TYPICAL_LIBS)

define write_top_views
	@echo "views of $(TOP) in $(1)"
	@rm -f $(1)/views/done.sha
	@mkdir -p $(1)/views
	@start=$$(date +%s); \
	env $(TOP_ENV) BUILD_DIR=$(abspath $(1)) RESULT_DIR=$(abspath $(1))/views \
	  $(EXTRACT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(abspath flow/extract.tcl) \
	  > $(1)/views/extract.log 2>&1 || { tail -20 $(1)/views/extract.log; exit 1; }; \
	grep "^cut V[1-8] " $(1)/views/extract.log | tr '\n' ' '; echo; \
	$(call run_top_views,$(1),$(2),views,) || { tail -20 $(1)/views/views.log; exit 1; }; \
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call run_top_views,$(1),$(2),views_$$corner,$$corner) || { tail -20 $(1)/views/views_$$corner.log; exit 1; }; \
	done; \
	python3 scripts/lef_supply_pins.py --abstract $(1)/views/$(TOP)_abstract.lef \
	  --def $(1)/final/$(TOP).def --sources $(TOP_B)/power_sources/power_sources.toml \
	  --bump-size $$(sed -n 's/^set bump_size \([0-9.]*\).*/\1/p' $(TOP_SETTINGS)) \
	  --out $(1)/views/$(TOP).lef > $(1)/views/supply_pins.log \
	  || { cat $(1)/views/supply_pins.log; exit 1; }; \
	cat $(1)/views/supply_pins.log; \
	echo $$(( $$(date +%s) - start )) > $(1)/views/runtime_s
	@cp $(1)/views/inputs.sha $(1)/views/done.sha
endef

$(TOP_B)/views/inputs.sha: FORCE $(TOP_B)/finish/done.sha $(TOP_B)/power_sources/done.sha
	@scripts/stamp.sh $@ $(TOP_VIEW_INPUTS) $(TOP_ENGINE_LEF) $(TOP_VIEW_ENGINE_LIBS) \
	  $(TOP_B)/finish/done.sha $(TOP_B)/power_sources/done.sha

$(TOP_B)/views/done.sha: $(TOP_B)/views/inputs.sha
	$(call write_top_views,$(TOP_B),$(TOP_ENGINE_VIEWS))

views-$(TOP): $(TOP_B)/views/done.sha

.PHONY: views-$(TOP)
