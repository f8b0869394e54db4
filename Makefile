DESIGN ?= prs_engine
NUM_CONTEXTS ?= $(shell sed -n 's/^.define PRS_NUM_CONTEXTS //p' rtl/prs_params.vh)
THREADS ?= 4
BUILD ?= build
B := $(BUILD)/$(DESIGN)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

include tools/flow.mk

# LIBRARIES
VTS := R L
SLOW_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
corner_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
SYNTH_LIBS := $(SLOW_LIBS)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_64x64.lef

# DESIGN INPUTS
RTL_FILES ?= $(wildcard rtl/*.v)
RTL_HEADERS := $(wildcard rtl/*.vh)
SDC ?= constraints/$(DESIGN).sdc
SDC_HELPER_DIR := /opt/signoff
# The mode constraints stand beside the flow's: constraints/ for the
# releases, constraints/f1125/ for the speed grade.
SDC_FILES := $(SDC) $(wildcard $(dir $(SDC))$(DESIGN)_*.sdc) $(wildcard $(SDC_HELPER_DIR)/*.tcl)
SETTINGS := flow/settings/$(DESIGN).tcl

FLOW_ENV := DESIGN=$(DESIGN) NUM_CONTEXTS=$(NUM_CONTEXTS) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(abspath $(SETTINGS)) BUILD_DIR=$(abspath $(B)) \
  SDC=$(abspath $(SDC)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' NETLIST=$(abspath $(B))/synth/$(DESIGN).v \
  FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)'

STAMP_COMMON := $(TOOL_VERSIONS) $(DESIGN) NUM_CONTEXTS=$(NUM_CONTEXTS) THREADS=$(THREADS) \
  tools/flow.mk scripts/stamp.sh $(SDC_FILES) $(SETTINGS) \
  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS)

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(B)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(STAMP_COMMON) $(SYNTH_SCRIPT) $(SYNTH_EFFORT) $(RTL_FILES) $(RTL_HEADERS)

$(B)/synth/done.sha: $(B)/synth/inputs.sha
	@echo "synthesis of $(DESIGN)"
	@start=$$(date +%s); \
	$(call run_synth,$(B)/synth) || { tail -20 $(B)/synth/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(B)/synth/runtime_s
	@grep -h "^cells\|^area" $(B)/synth/results.rpt
	@cp $< $@

# LAYOUT STAGES
STAGES := floorplan pdn scan_swap place scan_stitch detail_place cts route finish
floorplan_PREV := synth
pdn_PREV := floorplan
scan_swap_PREV := pdn
place_PREV := scan_swap
scan_stitch_PREV := place
detail_place_PREV := scan_stitch
cts_PREV := detail_place
route_PREV := cts
finish_PREV := route

# The stages from the clock tree on time both corners.
CORNER_INPUTS := flow/corners.tcl $(FAST_LIBS)
cts_INPUTS := $(CORNER_INPUTS)
route_INPUTS := $(CORNER_INPUTS)
finish_INPUTS := $(CORNER_INPUTS)

define stage_rules
$(B)/$(1)/inputs.sha: FORCE $(B)/$($(1)_PREV)/done.sha
	@scripts/stamp.sh $$@ $(STAMP_COMMON) flow/common.tcl $(PNR_HOOKS) flow/$(1).tcl $($(1)_INPUTS) $(B)/$($(1)_PREV)/done.sha

$(B)/$(1)/done.sha: $(B)/$(1)/inputs.sha
	@echo "$(1) of $(DESIGN)"
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(call run_pnr,$(B)/$(1),$(1),flow/$(1).tcl) || { tail -20 $(B)/$(1)/$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(B)/$(1)/runtime_s
	@cp $$< $$@

$(1)-$(DESIGN): $(B)/$(1)/done.sha
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

synth-$(DESIGN): $(B)/synth/done.sha

# GDS
# The final DEF is streamed with the kit's cell layouts. The SRAM models
# have no layout, so their cells stay empty.
GDS_CELLS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fake.*
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# $(1) is the build folder: the design's own, or the ECO's.
define stream_gds
	@echo "GDS of $(DESIGN) in $(1)"
	@$(PYTHON_EXE) scripts/stream_gds.py --def $(1)/final/$(DESIGN).def --tech $(LAYER_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --allow-empty '$(GDS_EMPTY)' \
	  --out $(1)/final/$(DESIGN).gds > $(1)/final/gds.log 2>&1 || { tail -20 $(1)/final/gds.log; exit 1; }
endef

$(B)/final/$(DESIGN).gds: $(B)/finish/done.sha scripts/stream_gds.py
	$(call stream_gds,$(B))

gds-$(DESIGN): $(B)/final/$(DESIGN).gds

# PICTURE
$(B)/final/$(DESIGN).png: $(B)/finish/done.sha flow/image.tcl
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	  IN_DEF=$(abspath $(B))/final/$(DESIGN).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(B)/final/image.log 2>&1 \
	  || { tail -20 $(B)/final/image.log; exit 1; }

image-$(DESIGN): $(B)/final/$(DESIGN).png

# The README's small picture of the routed partition, at 0.25 um a pixel.
doc/images/$(DESIGN).png: $(B)/finish/done.sha flow/image.tcl
	@mkdir -p $(@D)
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' RESOLUTION=0.25 \
	  IN_DEF=$(abspath $(B))/final/$(DESIGN).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(B)/final/readme_image.log 2>&1 \
	  || { tail -20 $(B)/final/readme_image.log; exit 1; }

readme-image-$(DESIGN): doc/images/$(DESIGN).png

# HAND-OFF VIEWS
# The parasitics are extracted as sign-off extracts them, cut resistances
# included (tools/views.mk names the extraction tool). Each timing view is
# then written in a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output. Last, each view gets
# its model margins, so that the residues of a block model (the clock and
# output pins as lumped loads, arcs timed from a clean ramp), which are under
# a ps here, fall on the pessimistic side for setup and hold (runs, Partition
# abstract).
VIEW_CORNERS := slow typical fast
VIEW_MARGINS := --setup 1.0 --hold 1.0 --early-output 2.0

VIEW_INPUTS = $(STAMP_COMMON) flow/common.tcl flow/views.tcl flow/extract.tcl \
  "$(EXTRACT_TOOL) $$($(EXTRACT_TOOL) -version)" $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(FAST_LIBS) $(TYPICAL_LIBS) scripts/view_margins.py "$(VIEW_MARGINS)"

# $(1) is the build folder: the design's own, or the ECO's.
define write_views
	@echo "views of $(DESIGN) in $(1)"
	@rm -f $(1)/views/done.sha
	@mkdir -p $(1)/views
	@start=$$(date +%s); \
	env $(FLOW_ENV) BUILD_DIR=$(abspath $(1)) RESULT_DIR=$(abspath $(1))/views \
	  $(EXTRACT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(abspath flow/extract.tcl) \
	  > $(1)/views/extract.log 2>&1 || { tail -20 $(1)/views/extract.log; exit 1; }; \
	grep "^cut V[1-8] " $(1)/views/extract.log | tr '\n' ' '; echo; \
	$(call run_pnr,$(1)/views,views,flow/views.tcl,BUILD_DIR=$(abspath $(1)) VIEW_CORNER=) \
	  || { tail -20 $(1)/views/views.log; exit 1; }; \
	for corner in $(VIEW_CORNERS); do \
	  $(call run_pnr,$(1)/views,views_$$corner,flow/views.tcl,BUILD_DIR=$(abspath $(1)) VIEW_CORNER=$$corner) \
	    || { tail -20 $(1)/views/views_$$corner.log; exit 1; }; \
	  python3 scripts/view_margins.py $(1)/views/$(DESIGN)_$${corner}_model.lib $(VIEW_MARGINS) \
	    --out $(1)/views/$(DESIGN)_$$corner.lib || exit 1; \
	done; \
	echo $$(( $$(date +%s) - start )) > $(1)/views/runtime_s
	@cp $(1)/views/inputs.sha $(1)/views/done.sha
endef

$(B)/views/inputs.sha: FORCE $(B)/finish/done.sha
	@scripts/stamp.sh $@ $(VIEW_INPUTS) $(B)/finish/done.sha

$(B)/views/done.sha: $(B)/views/inputs.sha
	$(call write_views,$(B))

views-$(DESIGN): $(B)/views/done.sha

.PHONY: gds-$(DESIGN) image-$(DESIGN) views-$(DESIGN)

.PHONY: synth-$(DESIGN) $(addsuffix -$(DESIGN),$(STAGES))

# CHECKS
LIMITS := signoff/$(DESIGN).limits.toml
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(SETTINGS) --limits $(LIMITS) \
  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

check-design-$(DESIGN): $(B)/scan_stitch/done.sha
	@mkdir -p $(B)/check
	@$(call run_pnr,$(B)/check,check_design,flow/check_design.tcl,CHECK_STAGE=scan_stitch) \
	  || { grep "check_design\|ERROR" $(B)/check/check_design.log; exit 1; }
	@grep "check_design" $(B)/check/check_design.log
	@! grep -E "$(PNR_UNMATCHED)" $(B)/check/check_design.log

check-floorplan-$(DESIGN): $(B)/scan_stitch/done.sha
	$(CHECK_FLOORPLAN) $(B)/scan_stitch/scan_stitch.def

check-placed-$(DESIGN): $(B)/detail_place/done.sha
	@mkdir -p $(B)/check
	@$(call run_pnr,$(B)/check,check_placed,flow/check_design.tcl,CHECK_STAGE=detail_place CHECK_LEGAL=1) \
	  || { grep "check_design\|ERROR" $(B)/check/check_placed.log; exit 1; }
	@grep "check_design" $(B)/check/check_placed.log
	@! grep -E "$(PNR_UNMATCHED)" $(B)/check/check_placed.log
	$(CHECK_FLOORPLAN) --legal $(B)/detail_place/detail_place.def

# The bad floorplan must fail, and on each of its three planted faults: a
# macro in R180, a pin on the outer edge and a flop left out of the chains.
test-check-floorplan:
	@mkdir -p $(BUILD)/flow
	@if $(CHECK_FLOORPLAN) tests/cases/bad_floorplan.def > $(BUILD)/flow/bad_floorplan.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q "stands in S, not R0 or MY" $(BUILD)/flow/bad_floorplan.log
	@grep -q "pin hdr_valid is not on the bottom edge" $(BUILD)/flow/bad_floorplan.log
	@grep -q "1 scan flops in no chain" $(BUILD)/flow/bad_floorplan.log
	@echo "check_floorplan fails the bad floorplan as it should"

ci-flow: check-design-$(DESIGN) check-floorplan-$(DESIGN) test-check-floorplan
	@for stage in synth $(filter-out detail_place,$(STAGES)); do \
	  printf '%-12s %4s s\n' $$stage $$(cat $(B)/$$stage/runtime_s); \
	done

.PHONY: check-design-$(DESIGN) check-floorplan-$(DESIGN) check-placed-$(DESIGN) test-check-floorplan ci-flow

# EQUIVALENCE
SCAN_ENABLE_PORT := scan_en
SCAN_OUT_PORT := scan_out
EQ_STAGE ?= scan_stitch
EQ_DIR = $(realpath $(B))/eq

eq-$(DESIGN): $(B)/$(EQ_STAGE)/done.sha
	@test -d "$(realpath $(B))"
	@$(call run_eq,$(EQ_DIR),$(B)/$(EQ_STAGE)/$(EQ_STAGE).v,$(B)/synth/stages)

.PHONY: eq-$(DESIGN)
include tools/top.mk
include tools/views.mk
include tools/eco.mk

# The top reads the partition's abstract and timing views.
$(TOP_B)/synth/inputs.sha: $(BUILD)/prs_engine/views/done.sha

# The README's small picture of the routed top, at 0.6 um a pixel.
doc/images/$(TOP).png: $(TOP_B)/finish/done.sha flow/top/picture.tcl
	@mkdir -p $(@D)
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS=$(abspath $(TOP_ENGINE_LEF)) RESOLUTION=0.6 \
	  IN_DEF=$(abspath $(TOP_B))/final/$(TOP).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_B)/final/readme_image.log 2>&1 \
	  || { tail -20 $(TOP_B)/final/readme_image.log; exit 1; }

readme-image-$(TOP): doc/images/$(TOP).png

.PHONY: readme-image-$(TOP)

# HAND-OFF
# One folder a level with its layout, abstract, timing views, netlist,
# parasitics and the constraints of each mode, and the scan map beside the
# top's. make handoff gathers release 1.2.1, the ECO'd partition and the
# ECO'd top on it; make handoff-1.1 gathers the frozen release. The constraints are
# written from the final layout as plain SDC, one file a mode (handoff.mk),
# and handoff.mk names the constraints folder of each build folder.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift capture

# $(1) level, $(2) its build folder and $(3) the hand-off folder, where it is
# not the release's
define handoff_level
	rm -rf $(or $(3),$(HANDOFF_DIR))/$(1) && mkdir -p $(or $(3),$(HANDOFF_DIR))/$(1)
	cp $(2)/final/$(1).gds $(2)/views/$(1).lef $(2)/views/$(1).v $(or $(3),$(HANDOFF_DIR))/$(1)/
	cp $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).spef) $(or $(3),$(HANDOFF_DIR))/$(1)/
	$(MAKE) --no-print-directory macro-libs $(call handoff_sdc_files,$(1),$(2))
	cp $(call handoff_sdc_files,$(1),$(2)) $(or $(3),$(HANDOFF_DIR))/$(1)/
endef

define handoff_list
	@cd $(or $(1),$(HANDOFF_DIR)) && find . -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'
endef

handoff: gds-eco-prs_engine views-eco-prs_engine gds-ack-$(TOP) views-ack-$(TOP) scan-map-eco-$(TOP)
	@$(call handoff_level,prs_engine,$(ECO_B))
	@$(call handoff_level,$(TOP),$(ACK_TOP_B))
	@cp $(ACK_TOP_B)/scan_map/scan_map.csv $(ACK_TOP_B)/scan_map/scan_map.txt $(HANDOFF_DIR)/$(TOP)/
	$(call handoff_list)

handoff-1.1: gds-prs_engine views-prs_engine gds-$(TOP) views-$(TOP) scan-map-$(TOP)
	@$(call handoff_level,prs_engine,$(BUILD)/prs_engine)
	@$(call handoff_level,$(TOP),$(TOP_B))
	@cp $(TOP_B)/scan_map/scan_map.csv $(TOP_B)/scan_map/scan_map.txt $(HANDOFF_DIR)/$(TOP)/
	$(call handoff_list)

.PHONY: handoff handoff-1.1

# TESTBENCH
include tb/bench.mk

# OWN CHECKS
include checks.mk

# RELEASE 1.2 ECO
include eco/eco.mk

# RELEASES 1.2.1 AND 1.3.2: THE CONTROL ACKNOWLEDGE MEND
include eco-ack/ack.mk

# RELEASE 1.3: THE 1.125 GHZ SPEED GRADE
include grade/f1125.mk

# SRAM VIEWS FOR SIGN-OFF
# Copies of the SRAMs' Liberty files without power groups, which sign-off
# reads in place of the kit's, since power counts each SRAM's power from the
# specification's figures.
MACRO_POWERLESS_LIBS := $(BUILD)/macro_libs/fakeram_256x64.lib $(BUILD)/macro_libs/fakeregfile_64x64.lib

$(BUILD)/macro_libs/%.lib: scripts/macro_liberty.py
	@mkdir -p $(@D)
	python3 scripts/macro_liberty.py $(LIB_DIR)/$*.lib $@

macro-libs: $(MACRO_POWERLESS_LIBS)

.PHONY: macro-libs

# SELF-CONTAINED HAND-OFF CONSTRAINTS
include handoff.mk

# SIGN-OFF
# Release 1.2 (make signoff): the frozen release 1.1 databases of both levels
# are built as the ECO's start, the ECO is applied to the partition and
# proved, and what ships is signed off: the ECO'd partition first, since the
# top's run reads that run's result, then the top on it, then the project's
# own checks on the ECO'd design and the patched bench. The sign-off of the
# frozen design stays as its own target (make signoff-1.1). Every step runs
# even when an earlier one fails, so that one pass lists every miss; the
# summary names each step and its log. The level runs update
# runs/signoff.csv, which is committed with the run's record.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STEPS := gds-prs_engine views-prs_engine finish-$(TOP) power_sources-$(TOP) \
  eco-tree synth-eco-prs_engine eco-prs_engine eq-eco-prs_engine test-eq-eco gds-eco-prs_engine views-eco-prs_engine \
  image-eco-prs_engine ack-tree synth-ack-$(TOP) eco-ack-$(TOP) gds-ack-$(TOP) views-ack-$(TOP) \
  signoff-eco-prs_engine signoff-eco-$(TOP) signoff-eco-prs_engine_shift signoff-eco-$(TOP)_shift \
  bench-eco bench-eco-frozen-rtl bench-frozen-eco-rtl bench-ack bench-ack-base-rtl bench-base-ack-rtl \
  checks-eco-prs_engine checks-eco-$(TOP) test-checks
SIGNOFF_STEPS_1.1 := gds-prs_engine views-prs_engine image-prs_engine gds-$(TOP) image-$(TOP) \
  signoff-prs_engine signoff-$(TOP) signoff-prs_engine_shift signoff-$(TOP)_shift \
  checks-prs_engine checks-$(TOP) test-checks

signoff-prs_engine: gds-prs_engine views-prs_engine macro-libs
	signoff run signoff/prs_engine.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/prs_engine

signoff-$(TOP): gds-$(TOP) macro-libs
	signoff run signoff/$(TOP).toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP)

# The shift variants differ from the main runs only in their power workload.
signoff-prs_engine_shift: gds-prs_engine views-prs_engine macro-libs
	signoff run signoff/prs_engine_shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/prs_engine_shift

signoff-$(TOP)_shift: gds-$(TOP) macro-libs
	signoff run signoff/$(TOP)_shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP)_shift

# Each step's time goes into the summary, and the whole run's at its end.
# A step runs with make -k, so that a failing check does not hide the
# verdicts of the checks after it; the step still fails at its end.
define signoff_steps
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; begin=$$(date +%s); for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -k $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    echo "signoff: $$step pass, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "signoff: $$step FAIL, $$(( $$(date +%s) - start )) s, see $(SIGNOFF_DIR)/$$step.log"; status=1; \
	  fi; \
	done; \
	echo "signoff: $(words $(1)) steps in $$(( $$(date +%s) - begin )) s"; \
	grep -H "^SIGNOFF" $(SIGNOFF_DIR)/signoff-*.log; \
	exit $$status
endef

signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-1.1:
	$(call signoff_steps,$(SIGNOFF_STEPS_1.1))

.PHONY: signoff signoff-1.1 signoff-prs_engine signoff-$(TOP) signoff-prs_engine_shift signoff-$(TOP)_shift

# CONTINUOUS INTEGRATION
# The bench, its mutants and the design checks of both levels; the partition
# through global placement with its checks and equivalence; constraints and
# taps of both levels before routing; the project's own checks; the grade's
# partition through global placement with its early sign-off.
CI_OUT := $(BUILD)/ci

ci-lock:
	signoff lock

# The top's configuration reads the bump feed points of the current die.
ci-bench-prs_top: macro-libs $(TOP_B)/power_sources/done.sha
	signoff run signoff/prs_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bench-prs_top

ci-bench-prs_engine: macro-libs
	signoff run signoff/prs_engine.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bench-prs_engine

ci-early-prs_engine: $(B)/scan_stitch/done.sha macro-libs
	signoff run signoff/prs_engine.toml --early $(B)/scan_stitch/scan_stitch.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-prs_engine

ci-early-prs_top: $(TOP_B)/synth/done.sha $(TOP_B)/power_sources/done.sha macro-libs
	signoff run signoff/prs_top.toml --early $(TOP_B)/synth/$(TOP).v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-prs_top

# Releases 1.2.1 and 1.3.2: the mended bench and its mutants, on the mended
# RTL.
ci-bench-eco-prs_top: macro-libs eco-tree ack-tree $(TOP_B)/power_sources/done.sha
	signoff run signoff/prs_top_eco.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bench-eco-prs_top

ci-bench-eco-prs_engine: macro-libs eco-tree ack-tree
	signoff run signoff/prs_engine_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bench-eco-prs_engine

CI_STEPS := ci-lock ci-bench-prs_top ci-bench-prs_engine ci-bench-eco-prs_top ci-bench-eco-prs_engine bench-eco \
  bench-eco-frozen-rtl bench-ack bench-ack-base-rtl ci-flow eq-$(DESIGN) ci-early-prs_engine ci-early-prs_top \
  bench-contexts test-checks xprop-$(TOP) scan-shift-$(DESIGN) ci-f1125

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: ci ci-lock ci-bench-prs_top ci-bench-prs_engine ci-bench-eco-prs_top ci-bench-eco-prs_engine ci-early-prs_engine ci-early-prs_top
