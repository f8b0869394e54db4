# HAND-OFF VIEWS
# OpenROAD extracts the SPEF from the final DEF, because laypnr's
# extract_parasitics leaves out the cut resistances that the kit's setRC.tcl
# gives. One laypnr session then writes the abstract and the netlist, and
# each timing view is written in a session of its own with one corner
# loaded. The supply pins of the abstract are last redrawn from the final
# DEF's M9 straps and the bump feed points.
EXTRACT_TOOL := openroad
TOP_VIEW_CORNERS := slow typical fast
TOP_VIEW_ENGINE_LIBS := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ENGINE_VIEWS)/prs_engine_$(corner).lib)

define run_top_views
	env $(TOP_ENV) TYPICAL_LIBS='$(TYPICAL_LIBS)' ENGINE_VIEWS=$(abspath $(TOP_ENGINE_VIEWS)) VIEW_CORNER=$(2) \
	  RESULT_DIR=$(abspath $(TOP_B))/views REPORT_DIR=$(abspath $(TOP_B))/views \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(abspath $(TOP_B))/views/$(1).log \
	  $(abspath flow/top/views.tcl) > /dev/null
endef

$(TOP_B)/views/inputs.sha: FORCE $(TOP_B)/finish/done.sha $(TOP_B)/power_sources/done.sha
	@scripts/stamp.sh $@ $(TOP_STAMP) $(TOP_SETTINGS) $(TOP_ENGINE_LEF) tools/views.mk flow/common.tcl flow/top/views.tcl \
	  flow/extract.tcl "$(EXTRACT_TOOL) $$($(EXTRACT_TOOL) -version)" $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules scripts/lef_supply_pins.py $(FAST_LIBS) $(TYPICAL_LIBS) $(TOP_VIEW_ENGINE_LIBS) \
	  $(TOP_B)/finish/done.sha $(TOP_B)/power_sources/done.sha

$(TOP_B)/views/done.sha: $(TOP_B)/views/inputs.sha
	@echo "views of $(TOP)"
	@rm -f $@
	@start=$$(date +%s); \
	env $(TOP_ENV) RESULT_DIR=$(abspath $(TOP_B))/views \
	  $(EXTRACT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(abspath flow/extract.tcl) \
	  > $(TOP_B)/views/extract.log 2>&1 || { tail -20 $(TOP_B)/views/extract.log; exit 1; }; \
	grep "^cut V[1-8] " $(TOP_B)/views/extract.log | tr '\n' ' '; echo; \
	$(call run_top_views,views,) || { tail -20 $(TOP_B)/views/views.log; exit 1; }; \
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call run_top_views,views_$$corner,$$corner) || { tail -20 $(TOP_B)/views/views_$$corner.log; exit 1; }; \
	done; \
	python3 scripts/lef_supply_pins.py --abstract $(TOP_B)/views/$(TOP)_abstract.lef \
	  --def $(TOP_B)/final/$(TOP).def --sources $(TOP_B)/power_sources/power_sources.toml \
	  --bump-size $$(sed -n 's/^set bump_size \([0-9.]*\).*/\1/p' $(TOP_SETTINGS)) \
	  --out $(TOP_B)/views/$(TOP).lef > $(TOP_B)/views/supply_pins.log \
	  || { cat $(TOP_B)/views/supply_pins.log; exit 1; }; \
	cat $(TOP_B)/views/supply_pins.log; \
	echo $$(( $$(date +%s) - start )) > $(TOP_B)/views/runtime_s
	@cp $< $@

views-$(TOP): $(TOP_B)/views/done.sha

.PHONY: views-$(TOP)
