# RELEASES 1.2.1 AND 1.3.2: THE CONTROL ACKNOWLEDGE MEND
# Release 1.2's RTL, bench and model stay as they are in the ECO tree, and
# make still builds release 1.2's and the grade's databases from them. The
# mend of the control port and its bench test are the patches in eco-ack/,
# applied to a copy of the ECO tree under $(ACK_TREE); the design
# descriptions of the copy name the copy's files.
ACK_TREE := $(BUILD)/eco-ack
ACK_PATCHES := eco-ack/rtl.patch eco-ack/tb.patch

$(ACK_TREE)/inputs.sha: FORCE $(ECO_TREE)/done.sha
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO_TREE)/done.sha $(ACK_PATCHES) eco-ack/ack.mk

$(ACK_TREE)/done.sha: $(ACK_TREE)/inputs.sha
	@echo "acknowledge mend tree"
	@rm -rf $(ACK_TREE)/rtl $(ACK_TREE)/tb $(ACK_TREE)/model $(ACK_TREE)/tests $(ACK_TREE)/designs $(ACK_TREE)/design.json
	@cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/tests $(ECO_TREE)/designs $(ACK_TREE)/
	@cp $(ECO_TREE)/design.json $(ACK_TREE)/design.json
	@for patch in $(ACK_PATCHES); do \
	  patch -p1 -F0 -s -d $(ACK_TREE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#$(ECO_TREE)/#$(ACK_TREE)/#g' $(ACK_TREE)/design.json $(ACK_TREE)/designs/prs_engine.json
	@! grep -l '$(ECO_TREE)/' $(ACK_TREE)/design.json $(ACK_TREE)/designs/prs_engine.json
	@cp $< $@

ack-tree: $(ACK_TREE)/done.sha

.PHONY: ack-tree

# BENCH OF THE MEND
# bench-ack: the patched bench on the mended RTL. bench-ack-base-rtl: the
# patched bench on release 1.2's RTL, which must fail, and only in the
# control reset run, where the new cases stand. bench-base-ack-rtl: release
# 1.2's bench on the mended RTL, which must pass.
ACK_BENCH_DIR := $(BUILD)/ack-tb
ACK_BENCH_RUNS := $(ECO_BENCH_RUNS)

ack_bench_inputs := $(ACK_TREE)/done.sha $(BENCH_CELLS) $(eco_sram_models) eco-ack/ack.mk

# $(1) build name, $(2) bench folder, $(3) RTL folder
define ack_bench_build
$(ACK_BENCH_DIR)/vl-$(1)/V$(BENCH_TOP): $(ack_bench_inputs)
	@mkdir -p $$(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(2) -I$(3) \
		--top-module $(BENCH_TOP) -Mdir $$(@D) -j $(BENCH_THREADS) \
		$(BENCH_CELLS) $(addprefix $(3)/,$(eco_rtl_names)) $(eco_sram_models) \
		$(2)/prs_ref.sv $(2)/prs_tb.sv > $$(@D).log 2>&1 || (tail -40 $$(@D).log; exit 1)
	@touch $$@
endef

$(eval $(call ack_bench_build,ack,$(ACK_TREE)/tb,$(ACK_TREE)/rtl))
$(eval $(call ack_bench_build,base-rtl,$(ACK_TREE)/tb,$(ECO_TREE)/rtl))
$(eval $(call ack_bench_build,base-bench,$(ECO_TREE)/tb,$(ACK_TREE)/rtl))

bench-ack: $(ACK_BENCH_DIR)/vl-ack/V$(BENCH_TOP)
	@rm -rf $(ACK_BENCH_DIR)/logs-ack
	$(call bench_loop,$<,$(ACK_BENCH_DIR)/logs-ack,$(ACK_BENCH_RUNS))

bench-ack-base-rtl: $(ACK_BENCH_DIR)/vl-base-rtl/V$(BENCH_TOP)
	@rm -rf $(ACK_BENCH_DIR)/logs-base-rtl
	-$(call bench_loop,$<,$(ACK_BENCH_DIR)/logs-base-rtl,$(ACK_BENCH_RUNS))
	@python3 eco-ack/bench_failures.py $(ACK_BENCH_DIR)/logs-base-rtl --runs "$(ACK_BENCH_RUNS)"

bench-base-ack-rtl: $(ACK_BENCH_DIR)/vl-base-bench/V$(BENCH_TOP)
	@rm -rf $(ACK_BENCH_DIR)/logs-base-bench
	$(call bench_loop,$<,$(ACK_BENCH_DIR)/logs-base-bench,$(ECO_BENCH_RUNS))

# FOUR-STATE SIMULATOR
$(ACK_BENCH_DIR)/bench.f: $(ack_bench_inputs)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_CELLS) $(addprefix $(ACK_TREE)/rtl/,$(eco_rtl_names)) $(eco_sram_models) \
		$(ACK_TREE)/tb/prs_ref.sv $(ACK_TREE)/tb/prs_tb.sv > $@

bench-ack-sim: $(ACK_BENCH_DIR)/bench.f
	@test -n "$(SIM_RUN)" || (echo "SIM_RUN is not set; include the tools make include"; exit 1)
	$(call bench_loop,$(SIM_RUN) -I$(ACK_TREE)/tb -I$(ACK_TREE)/rtl -f $< --top $(BENCH_TOP),$(ACK_BENCH_DIR)/logs-sim,$(ACK_BENCH_RUNS))

.PHONY: bench-ack bench-ack-base-rtl bench-base-ack-rtl bench-ack-sim

# HOLD MARGIN BETWEEN THE SCAN CLOCKS
# Every hold path from one scan clock to another in capture, at SS and FF,
# on a top's final netlist and extracted SPEF with its partition's views:
# make capture-skew-margins ACK_MARGIN_TOP=<top folder>
# ACK_MARGIN_VIEWS=<partition views> ACK_MARGIN_SDC='<capture SDC files>'.
ACK_MARGIN_DIR = $(ACK_MARGIN_TOP)/capture_skew
ACK_MARGIN_SLACK ?= 60

capture-skew-margins:
	@test -n "$(ACK_MARGIN_TOP)" -a -n "$(ACK_MARGIN_VIEWS)" -a -n "$(ACK_MARGIN_SDC)" || \
	  { echo "capture-skew-margins: set ACK_MARGIN_TOP, ACK_MARGIN_VIEWS and ACK_MARGIN_SDC"; exit 1; }
	@mkdir -p $(ACK_MARGIN_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) libs='$(SLOW_LIBS)';; fast) libs='$(FAST_LIBS)';; esac; \
	  env CORNER=$$corner LIBS="$$libs $(abspath $(ACK_MARGIN_VIEWS))/prs_engine_$$corner.lib" \
	    NETLIST=$(abspath $(ACK_MARGIN_TOP))/final/$(TOP).v DESIGN=$(TOP) \
	    SPEF=$(abspath $(ACK_MARGIN_TOP))/views/$(TOP)_$$corner.spef SDC_FILES='$(abspath $(ACK_MARGIN_SDC))' \
	    SLACK_MAX=$(ACK_MARGIN_SLACK) OUT=$(abspath $(ACK_MARGIN_DIR))/$$corner.txt \
	    sta -no_init -no_splash -exit scripts/capture_skew.tcl > $(ACK_MARGIN_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(ACK_MARGIN_DIR)/$$corner.log; exit 1; }; \
	  grep "^capture_skew" $(ACK_MARGIN_DIR)/$$corner.log; \
	done

.PHONY: capture-skew-margins

# THE TOP ECO
# A stage on the routed top of the product (release 1.2's, which is release
# 1.1's layout, or the grade's), with the netlist edit in
# eco-ack/prs_top_edit.tcl and hold cells where the scan clocks' pin skew
# in capture leaves less than the margin. It writes the final views as the
# finish stage does. The partition is the product's own: release 1.2's
# ECO'd partition, or the grade's (make f1125-ack-...).
ACK_TOP_B := $(BUILD)/$(TOP)_ack
ACK_ENGINE ?= $(BUILD)/prs_engine_eco
ACK_ENGINE_VIEWS = $(ACK_ENGINE)/views
ACK_SKEW_SDC := constraints/prs_top_capture_skew.sdc
ACK_TOP_RTL = $(filter-out %/prs_engine%.v %/prs_ram_%.v %/prs_regfile_%.v,$(patsubst rtl/%,$(ACK_TREE)/rtl/%,$(wildcard rtl/*.v)))
ACK_ECO_INPUTS = flow/common.tcl flow/top/corners.tcl flow/top/eco.tcl eco-ack/prs_top_edit.tcl eco-ack/settings.tcl \
  $(ACK_SKEW_SDC) $(FAST_LIBS) $(ACK_ENGINE_VIEWS)/prs_engine_slow.lib $(ACK_ENGINE_VIEWS)/prs_engine_fast.lib

ifneq ($(TOP_B),$(ACK_TOP_B))
# Synthesis of the mended top, which sign-off's equivalence compares with
# the ECO'd layout.
synth-ack-$(TOP): $(ACK_TREE)/done.sha
	@$(MAKE) --no-print-directory TOP_B=$(ACK_TOP_B) TOP_RTL_FILES='$(ACK_TOP_RTL)' $(ACK_TOP_B)/synth/done.sha

$(ACK_TOP_B)/eco/inputs.sha: FORCE $(TOP_B)/finish/done.sha $(ACK_ENGINE_VIEWS)/done.sha
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(TOP_STAMP) $(TOP_SETTINGS) $(PNR_HOOKS) $(ACK_ECO_INPUTS) $(TOP_B)/finish/done.sha

$(ACK_TOP_B)/eco/done.sha: private TOP_ENGINE_VIEWS = $(ACK_ENGINE_VIEWS)
$(ACK_TOP_B)/eco/done.sha: $(ACK_TOP_B)/eco/inputs.sha
	@echo "ECO of $(TOP) in $(ACK_TOP_B)"
	@rm -f $@
	@start=$$(date +%s); \
	$(call run_top_pnr,$(ACK_TOP_B)/eco,eco,flow/top/eco.tcl,BUILD_DIR=$(abspath $(ACK_TOP_B)) \
	  ECO_START=$(abspath $(TOP_B))/final/$(TOP).odb ECO_EDIT=$(abspath eco-ack/prs_top_edit.tcl) \
	  ECO_SETTINGS=$(abspath eco-ack/settings.tcl) CAPTURE_SKEW_SDC=$(abspath $(ACK_SKEW_SDC))) \
	  || { tail -20 $(ACK_TOP_B)/eco/eco.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ACK_TOP_B)/eco/runtime_s
	@grep -h "^eco: [0-9]" $(ACK_TOP_B)/eco/eco.log || true
	@cp $< $@

$(ACK_TOP_B)/final/$(TOP).gds: $(ACK_TOP_B)/eco/done.sha $(ACK_ENGINE)/final/prs_engine.gds scripts/stream_gds.py
	@echo "GDS of $(TOP) in $(ACK_TOP_B)"
	@$(PYTHON_EXE) scripts/stream_gds.py --def $(ACK_TOP_B)/final/$(TOP).def --tech $(LAYER_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ACK_ENGINE_VIEWS)/prs_engine.lef,--lef $(abspath $(lef))) \
	  $(foreach gds,$(GDS_CELLS) $(ACK_ENGINE)/final/prs_engine.gds,--gds $(gds)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ > $(ACK_TOP_B)/final/gds.log 2>&1 || { tail -20 $(ACK_TOP_B)/final/gds.log; exit 1; }

$(ACK_TOP_B)/views/inputs.sha: private TOP_ENGINE_VIEWS = $(ACK_ENGINE_VIEWS)
$(ACK_TOP_B)/views/inputs.sha: FORCE $(ACK_TOP_B)/eco/done.sha $(ACK_ENGINE_VIEWS)/done.sha $(TOP_B)/power_sources/done.sha
	@scripts/stamp.sh $@ $(TOP_VIEW_INPUTS) $(TOP_ENGINE_LEF) $(TOP_VIEW_ENGINE_LIBS) \
	  $(ACK_TOP_B)/eco/done.sha $(TOP_B)/power_sources/done.sha

$(ACK_TOP_B)/views/done.sha: private TOP_ENGINE_VIEWS = $(ACK_ENGINE_VIEWS)
$(ACK_TOP_B)/views/done.sha: $(ACK_TOP_B)/views/inputs.sha
	$(call write_top_views,$(ACK_TOP_B),$(ACK_ENGINE_VIEWS))

eco-ack-$(TOP): $(ACK_TOP_B)/eco/done.sha
gds-ack-$(TOP): $(ACK_TOP_B)/final/$(TOP).gds $(TOP_B)/power_sources/done.sha
views-ack-$(TOP): $(ACK_TOP_B)/views/done.sha

.PHONY: synth-ack-$(TOP) eco-ack-$(TOP) gds-ack-$(TOP) views-ack-$(TOP)
endif

# SIGN-OFF OF RELEASE 1.2.1
# The ECO'd partition of release 1.2 is signed off again against the mended
# RTL and bench, then the ECO'd top on it. The shift variants differ only in
# their power workload.
signoff-eco-prs_engine signoff-eco-prs_engine_shift: ack-tree

signoff-eco-$(TOP): gds-ack-$(TOP) views-ack-$(TOP) synth-ack-$(TOP) ack-tree macro-libs
	signoff run signoff/$(TOP)_eco.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP)_eco

signoff-eco-$(TOP)_shift: gds-ack-$(TOP) views-ack-$(TOP) synth-ack-$(TOP) ack-tree macro-libs
	signoff run signoff/$(TOP)_eco_shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP)_eco_shift

.PHONY: signoff-eco-$(TOP) signoff-eco-$(TOP)_shift

# OWN CHECKS OF RELEASE 1.2.1
# The checks of release 1.2's ECO'd design, on the ECO'd top and the mended
# RTL. The top's channels are not run again, since no start cell moved.
ACK_CHECK_MAKE = $(MAKE) --no-print-directory B=$(ECO_B) TOP_B=$(ACK_TOP_B) TOP_ENGINE_VIEWS=$(ECO_ENGINE_VIEWS) \
  TOP_ENGINE_GDS=$(ECO_B)/final/$(DESIGN).gds XPROP_RTL=$(ACK_TREE)/rtl CHECK_DIR=$(BUILD)/checks-ack \
  FLAT_DIR=$(BUILD)/flat-ack ABSTRACT_DIR=$(BUILD)/abstract-ack LIBERTY_SIGNOFF=$(BUILD)/signoff/$(TOP)_eco \
  FLAT_MORE_SDC_capture=$(ACK_SKEW_SDC) \
  -o $(ECO_B)/finish/done.sha -o $(ECO_B)/views/done.sha -o $(ACK_TOP_B)/finish/done.sha \
  -o $(ACK_TOP_B)/views/done.sha -o $(ACK_TOP_B)/power_sources/done.sha -o $(ACK_TOP_B)/synth/done.sha

checks-eco-prs_engine: ECO_CHECK_RTL = $(ACK_TREE)/rtl
checks-eco-prs_engine: ack-tree

checks-eco-$(TOP): $(ECO_B)/views/done.sha $(ACK_TOP_B)/views/done.sha $(ACK_TREE)/done.sha
	@$(ACK_CHECK_MAKE) $(ECO_TOP_CHECKS)

# The chain and stagger-group map of the ECO'd top.
scan-map-eco-$(TOP): $(ECO_B)/views/done.sha $(ACK_TOP_B)/views/done.sha
	@$(ACK_CHECK_MAKE) scan-map-$(TOP)

.PHONY: checks-eco-$(TOP) scan-map-eco-$(TOP)

# PICTURE
# The README's picture of release 1.2.1's routed top, at the scale of the
# release's own.
doc/images/$(TOP)_ack.png: $(ACK_TOP_B)/eco/done.sha flow/top/picture.tcl
	@mkdir -p $(@D)
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS=$(abspath $(ACK_ENGINE_VIEWS))/prs_engine.lef \
	  RESOLUTION=0.6 IN_DEF=$(abspath $(ACK_TOP_B))/final/$(TOP).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(ACK_TOP_B)/final/readme_image.log 2>&1 \
	  || { tail -20 $(ACK_TOP_B)/final/readme_image.log; exit 1; }

readme-image-ack-$(TOP): doc/images/$(TOP)_ack.png

.PHONY: readme-image-ack-$(TOP)
