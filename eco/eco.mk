# RELEASE 1.2: THE EXTENSION LABEL AS A FUNCTIONAL ECO
# The RTL, bench and model of release 1.1 stay as they are (they are locked),
# and make builds the release 1.1 databases from them. The ECO's changes are
# the patches in eco/, which are applied to a copy of those files under
# $(ECO_TREE): RTL, bench, model, the directed cases that the patched model
# writes, and the two design descriptions, which name the copies.
ECO_TREE := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO_BASE := $(sort $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*.svh tb/*.mk tb/cells/*.v model/*.py)) \
  design.json designs/prs_engine.json

$(ECO_TREE)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO_BASE) $(ECO_PATCHES)

# The copy is made afresh, the patches must apply without fuzz, and the
# patched model writes the directed cases.
$(ECO_TREE)/done.sha: $(ECO_TREE)/inputs.sha
	@echo "ECO tree"
	@rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/tests $(ECO_TREE)/designs $(ECO_TREE)/design.json
	@mkdir -p $(ECO_TREE)/tests/cases $(ECO_TREE)/designs
	@cp -r rtl tb model $(ECO_TREE)/
	@cp design.json $(ECO_TREE)/design.json
	@cp designs/prs_engine.json $(ECO_TREE)/designs/prs_engine.json
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -s -d $(ECO_TREE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 $(ECO_TREE)/model/gen_cases.py --out $(ECO_TREE)/tests/cases > $(ECO_TREE)/cases.log
	@cp $< $@

eco-tree: $(ECO_TREE)/done.sha

.PHONY: eco-tree

include eco/bench.mk

ifneq ($(B),$(BUILD)/prs_engine_eco)
# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares the ECO'd layout with this netlist, and the
# proof below compares it with the patched RTL.
ECO_B := $(BUILD)/prs_engine_eco
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))

$(ECO_B)/synth/inputs.sha: FORCE $(ECO_TREE)/done.sha
	@scripts/stamp.sh $@ $(STAMP_COMMON) $(SYNTH_SCRIPT) $(SYNTH_EFFORT) $(ECO_RTL_FILES) $(RTL_HEADERS)

$(ECO_B)/synth/done.sha: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_B)/synth/done.sha: $(ECO_B)/synth/inputs.sha
	@echo "synthesis of the patched $(DESIGN)"
	@start=$$(date +%s); \
	$(call run_synth,$(ECO_B)/synth) || { tail -20 $(ECO_B)/synth/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_B)/synth/runtime_s
	@grep -h "^cells\|^area" $(ECO_B)/synth/results.rpt
	@cp $< $@

synth-eco-prs_engine: $(ECO_B)/synth/done.sha

# THE PARTITION ECO
# A stage on the routed database of the frozen release (flow/eco.tcl), with
# the netlist edit in eco/prs_engine_edit.tcl. It writes the final views as
# the finish stage does, so that the GDS and the timing views are made by
# the same rules.
ECO_START := $(BUILD)/prs_engine/final/prs_engine.odb

$(ECO_B)/eco/inputs.sha: FORCE $(BUILD)/prs_engine/finish/done.sha
	@scripts/stamp.sh $@ $(STAMP_COMMON) flow/common.tcl flow/corners.tcl $(PNR_HOOKS) flow/eco.tcl \
	  eco/prs_engine_edit.tcl $(FAST_LIBS) $(BUILD)/prs_engine/finish/done.sha

$(ECO_B)/eco/done.sha: $(ECO_B)/eco/inputs.sha
	@echo "ECO of $(DESIGN)"
	@rm -f $@
	@start=$$(date +%s); \
	$(call run_pnr,$(ECO_B)/eco,eco,flow/eco.tcl,BUILD_DIR=$(abspath $(ECO_B)) ECO_START=$(abspath $(ECO_START)) ECO_EDIT=$(abspath eco/prs_engine_edit.tcl)) \
	  || { tail -20 $(ECO_B)/eco/eco.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_B)/eco/runtime_s
	@grep -h "^eco " $(ECO_B)/eco/eco.log | grep -v " at (" || true
	@cp $< $@

$(ECO_B)/final/$(DESIGN).gds: $(ECO_B)/eco/done.sha scripts/stream_gds.py
	$(call stream_gds,$(ECO_B))

$(ECO_B)/views/inputs.sha: FORCE $(ECO_B)/eco/done.sha
	@scripts/stamp.sh $@ $(VIEW_INPUTS) $(ECO_B)/eco/done.sha

$(ECO_B)/views/done.sha: $(ECO_B)/views/inputs.sha
	$(call write_views,$(ECO_B))

eco-prs_engine: $(ECO_B)/eco/done.sha
gds-eco-prs_engine: $(ECO_B)/final/$(DESIGN).gds
views-eco-prs_engine: $(ECO_B)/views/done.sha

.PHONY: synth-eco-prs_engine eco-prs_engine gds-eco-prs_engine views-eco-prs_engine

# EQUIVALENCE OF THE ECO
# The ECO'd netlist against the patched RTL, with scan held off as in the
# frozen flow's proof.
ECO_EQ_DIR = $(realpath $(ECO_B))/eq

eq-eco-prs_engine: private RTL_FILES := $(ECO_RTL_FILES)
eq-eco-prs_engine: $(ECO_B)/eco/done.sha $(ECO_B)/synth/done.sha
	@test -d "$(realpath $(ECO_B))"
	@$(call run_eq,$(ECO_EQ_DIR),$(ECO_B)/final/$(DESIGN).v,$(ECO_B)/synth/stages)

# The proof must fail the frozen release's netlist against the patched RTL,
# on the registers that the ECO patches.
ECO_EQ_BAD_DIR = $(realpath $(BUILD))/eq-eco-bad

eq-eco-bad-run: private RTL_FILES := $(ECO_RTL_FILES)
eq-eco-bad-run:
	@$(call run_eq,$(ECO_EQ_BAD_DIR),$(BUILD)/prs_engine/final/$(DESIGN).v,$(ECO_B)/synth/stages)

test-eq-eco: $(BUILD)/prs_engine/finish/done.sha $(ECO_B)/synth/done.sha
	@if $(MAKE) --no-print-directory eq-eco-bad-run > $(BUILD)/eq-eco-bad.log 2>&1; then \
	  echo "the proof passed the frozen netlist against the patched RTL"; exit 1; \
	fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(BUILD)/eq-eco-bad.log
	@grep -h "Verdict" $(BUILD)/eq-eco-bad.log
	@echo "the proof fails the frozen netlist against the patched RTL as it should"

.PHONY: eq-eco-prs_engine eq-eco-bad-run test-eq-eco

# THE TOP ON THE ECO'D PARTITION
# The top's netlist, placement and routing stay those of the frozen release:
# its final views are copied, and its GDS is streamed again with the ECO'd
# partition's layout in place. Its timing views are written again from the
# ECO'd partition's views. The copy is made again whenever those views
# change, so that the top's checks, which refuse a partition netlist newer
# than the top's, see the top assembled on the ECO'd partition.
ECO_TOP_B := $(BUILD)/prs_top_eco
ECO_ENGINE_VIEWS := $(ECO_B)/views

$(ECO_TOP_B)/final/done.sha: $(TOP_B)/finish/done.sha $(ECO_B)/views/done.sha
	@mkdir -p $(@D)
	@cp $(TOP_B)/final/$(TOP).odb $(TOP_B)/final/$(TOP).def $(TOP_B)/final/$(TOP).v $(@D)/
	@cp $< $@

$(ECO_TOP_B)/final/$(TOP).gds: $(ECO_TOP_B)/final/done.sha $(ECO_B)/final/$(DESIGN).gds $(ECO_B)/views/done.sha \
  scripts/stream_gds.py
	@echo "GDS of $(TOP) in $(ECO_TOP_B)"
	@$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_TOP_B)/final/$(TOP).def --tech $(LAYER_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ECO_ENGINE_VIEWS)/prs_engine.lef,--lef $(abspath $(lef))) \
	  $(foreach gds,$(GDS_CELLS) $(ECO_B)/final/$(DESIGN).gds,--gds $(gds)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ > $(ECO_TOP_B)/final/gds.log 2>&1 || { tail -20 $(ECO_TOP_B)/final/gds.log; exit 1; }

$(ECO_TOP_B)/views/inputs.sha: private TOP_ENGINE_VIEWS := $(ECO_ENGINE_VIEWS)
$(ECO_TOP_B)/views/inputs.sha: FORCE $(ECO_TOP_B)/final/done.sha $(ECO_B)/views/done.sha $(TOP_B)/power_sources/done.sha
	@scripts/stamp.sh $@ $(TOP_VIEW_INPUTS) $(TOP_ENGINE_LEF) $(TOP_VIEW_ENGINE_LIBS) \
	  $(ECO_TOP_B)/final/done.sha $(TOP_B)/power_sources/done.sha

$(ECO_TOP_B)/views/done.sha: private TOP_ENGINE_VIEWS := $(ECO_ENGINE_VIEWS)
$(ECO_TOP_B)/views/done.sha: $(ECO_TOP_B)/views/inputs.sha
	$(call write_top_views,$(ECO_TOP_B),$(ECO_ENGINE_VIEWS))

gds-eco-$(TOP): $(ECO_TOP_B)/final/$(TOP).gds $(TOP_B)/power_sources/done.sha
views-eco-$(TOP): $(ECO_TOP_B)/views/done.sha

.PHONY: gds-eco-$(TOP) views-eco-$(TOP)
endif

# OWN CHECKS ON THE ECO'D DESIGN
# The project's checks of both levels, run again by a make of their own on
# the ECO's folders: the ECO'd partition, the frozen top's copy with the
# ECO'd partition's views, and the patched RTL. -o keeps that make from
# rebuilding the layouts. The top's channels and cell origins are not run
# again, since the top's placement and netlist are frozen.
ECO_CHECK_DIR := $(BUILD)/checks-eco
ECO_CHECK_RTL = $(ECO_TREE)/rtl
ECO_CHECK_MAKE = $(MAKE) --no-print-directory B=$(ECO_B) TOP_B=$(ECO_TOP_B) TOP_ENGINE_VIEWS=$(ECO_ENGINE_VIEWS) \
  TOP_ENGINE_GDS=$(ECO_B)/final/$(DESIGN).gds XPROP_RTL=$(ECO_CHECK_RTL) CHECK_DIR=$(ECO_CHECK_DIR) \
  FLAT_DIR=$(BUILD)/flat-eco ABSTRACT_DIR=$(BUILD)/abstract-eco LIBERTY_SIGNOFF=$(BUILD)/signoff/$(TOP)_eco \
  -o $(ECO_B)/finish/done.sha -o $(ECO_B)/views/done.sha -o $(ECO_TOP_B)/finish/done.sha \
  -o $(ECO_TOP_B)/views/done.sha -o $(ECO_TOP_B)/power_sources/done.sha

ECO_TOP_CHECKS := scan-shift-$(TOP) xprop-$(TOP) xprop-netlist-$(TOP) cell-shares-$(TOP) scan-map-$(TOP) \
  flat-timing-$(TOP) check-liberty-$(TOP) check-abstract-$(TOP)

checks-eco-prs_engine: $(ECO_B)/eco/done.sha $(ECO_B)/views/done.sha $(ECO_TREE)/done.sha
	@$(ECO_CHECK_MAKE) checks-prs_engine


.PHONY: checks-eco-prs_engine

# PICTURES OF THE ECO
# The whole ECO'd partition as the layout flow draws it, and for the README
# the ECO's region with its gates and rerouted nets marked.
$(ECO_B)/final/$(DESIGN).png: $(ECO_B)/eco/done.sha flow/image.tcl
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	  IN_DEF=$(abspath $(ECO_B))/final/$(DESIGN).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(ECO_B)/final/image.log 2>&1 \
	  || { tail -20 $(ECO_B)/final/image.log; exit 1; }

image-eco-$(DESIGN): $(ECO_B)/final/$(DESIGN).png

doc/images/$(DESIGN)_eco.png: $(ECO_B)/eco/done.sha scripts/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_B)/final/$(DESIGN).def \
	  --start-def $(BUILD)/prs_engine/final/$(DESIGN).def $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --out $@

readme-image-eco-$(DESIGN): doc/images/$(DESIGN)_eco.png

.PHONY: image-eco-$(DESIGN) readme-image-eco-$(DESIGN)

# SIGN-OFF OF THE ECO
# The ECO'd partition first, since the top's run reads its report as the
# level's, then the top on it. The shift variants differ only in their power
# workload.
signoff-eco-prs_engine: gds-eco-prs_engine views-eco-prs_engine synth-eco-prs_engine eco-tree macro-libs
	signoff run signoff/prs_engine_eco.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/prs_engine_eco


signoff-eco-prs_engine_shift: gds-eco-prs_engine views-eco-prs_engine synth-eco-prs_engine eco-tree macro-libs
	signoff run signoff/prs_engine_eco_shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/prs_engine_eco_shift


.PHONY: signoff-eco-prs_engine signoff-eco-prs_engine_shift



# PATHS THROUGH THE CHANGE
# The worst paths from the P2 flags through the lookup request into the
# table commit, the issue hold and the read enables, and from the P4 flags
# into the P5 update, before and after the ECO, in every mode: setup at SS
# and hold at FF. Each level reads its own final netlist and extracted
# parasitics.
ECO_PATHS_DIR := $(BUILD)/eco-paths

eco-paths: $(BUILD)/prs_engine/views/done.sha $(ECO_B)/views/done.sha
	@mkdir -p $(ECO_PATHS_DIR) && rm -f $(ECO_PATHS_DIR)/paths.txt
	@for tag in before after; do \
	  if [ $$tag = before ]; then folder=$(BUILD)/prs_engine; else folder=$(ECO_B); fi; \
	  for mode in func shift capture; do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	    env CORNER=$$corner MODE=$$mode TAG=$$tag CELL_LIBS="$$libs" MACRO_LIBS='$(MACRO_LIBS)' \
	      NETLIST=$$folder/views/$(DESIGN).v SPEF=$$folder/views/$(DESIGN)_$$corner.spef \
	      SDC=constraints/$(DESIGN)_$$mode.sdc REPORT=$(ECO_PATHS_DIR)/paths.txt \
	      $(HIER_TIMER) -no_init -no_splash -exit scripts/eco_paths.tcl \
	      > $(ECO_PATHS_DIR)/$${tag}_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO_PATHS_DIR)/$${tag}_$${mode}_$$corner.log; exit 1; }; \
	  done; done; \
	done
	@cat $(ECO_PATHS_DIR)/paths.txt

.PHONY: eco-paths
