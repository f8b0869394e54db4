# RELEASE 1.3: THE 1.125 GHZ SPEED GRADE
# Both levels are implemented again from release 1.2's RTL (the ECO tree's
# copy of the patched sources) at the grade's clock, from synthesis on. A
# make of their own runs the release flow's rules with the grade's build
# folder, constraints (constraints/f1125/) and settings (*_f1125.tcl): the
# same floorplan, macro placement, pin order, grid and fences, and a new
# placement, clock tree, scan stitch and routing. SLVT joins the libraries,
# barred everywhere but in setup repair.
F1125_BUILD := $(BUILD)/f1125
F1125_RTL := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(wildcard rtl/*.v))
F1125_VTS := R L SL
F1125_VARS := BUILD=$(F1125_BUILD) RTL_FILES='$(F1125_RTL)' VTS='$(F1125_VTS)' \
  SDC=constraints/f1125/prs_engine.sdc TOP_SDC=constraints/f1125/prs_top.sdc \
  SETTINGS=flow/settings/prs_engine_f1125.tcl TOP_SETTINGS=flow/top/settings_f1125.tcl \
  LIMITS=signoff/prs_engine_f1125.limits.toml CORE_PERIOD_NS=0.888888 ACK_ENGINE=$(BUILD)/f1125/prs_engine
F1125_MAKE = $(MAKE) --no-print-directory $(F1125_VARS)

# Any rule of the release flow on the grade: make f1125-finish-prs_engine,
# f1125-gds-prs_top, f1125-views-prs_engine and so on.
f1125-%: eco-tree
	@$(F1125_MAKE) $*

# DESIGN DESCRIPTIONS
# The mended tree's (release 1.3.2), with the grade's clock and flow
# constraints.
F1125_DESIGNS := $(F1125_BUILD)/design.json $(F1125_BUILD)/designs/prs_engine.json

$(F1125_BUILD)/design.json: $(ACK_TREE)/done.sha scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ACK_TREE)/design.json --clock clk --period-ns 0.888888 \
	  --sdc constraints/f1125/prs_top.sdc --sdc constraints/f1125/prs_top_func.sdc --out $@

$(F1125_BUILD)/designs/prs_engine.json: $(ACK_TREE)/done.sha scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ACK_TREE)/designs/prs_engine.json --clock clk --period-ns 0.888888 \
	  --sdc constraints/f1125/prs_engine.sdc --sdc constraints/f1125/prs_engine_func.sdc \
	  --config flow/settings/prs_engine_f1125.tcl --out $@

designs-f1125: $(F1125_DESIGNS)

.PHONY: designs-f1125

# SIGN-OFF OF THE GRADE
# The partition first, since the top's run reads its report as the level's.
# The shift variants differ only in their power workload.
F1125_PARTITION := gds-prs_engine views-prs_engine
F1125_TOP := power_sources-$(TOP) gds-$(TOP) views-$(TOP)
# Release 1.3.2: the ECO of release 1.3.1's top, which is what ships.
F1125_ACK_TOP := synth-ack-$(TOP) eco-ack-$(TOP) gds-ack-$(TOP) views-ack-$(TOP)

layout-f1125: eco-tree
	@$(F1125_MAKE) $(F1125_PARTITION) $(F1125_TOP)

signoff-f1125-prs_engine: designs-f1125 macro-libs eco-tree
	@$(F1125_MAKE) $(F1125_PARTITION)
	signoff run signoff/prs_engine_f1125.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/prs_engine_f1125

signoff-f1125-$(TOP): designs-f1125 macro-libs eco-tree ack-tree
	@$(F1125_MAKE) $(F1125_PARTITION) $(F1125_TOP) $(F1125_ACK_TOP)
	signoff run signoff/$(TOP)_f1125.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP)_f1125

signoff-f1125-prs_engine_shift: designs-f1125 macro-libs eco-tree
	@$(F1125_MAKE) $(F1125_PARTITION)
	signoff run signoff/prs_engine_f1125_shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/prs_engine_f1125_shift

signoff-f1125-$(TOP)_shift: designs-f1125 macro-libs eco-tree ack-tree
	@$(F1125_MAKE) $(F1125_PARTITION) $(F1125_TOP) $(F1125_ACK_TOP)
	signoff run signoff/$(TOP)_f1125_shift.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP)_f1125_shift

.PHONY: layout-f1125 signoff-f1125-prs_engine signoff-f1125-$(TOP) signoff-f1125-prs_engine_shift signoff-f1125-$(TOP)_shift

# OWN CHECKS ON THE GRADE
# The project's checks of both levels in the grade's make, on its folders,
# with the patched RTL, the grade's clock and the grade's sign-off run as the
# reference of the top's view check.
F1125_CHECK_MAKE = $(F1125_MAKE) XPROP_RTL=$(ACK_TREE)/rtl LIBERTY_SIGNOFF=$(SIGNOFF_DIR)/$(TOP)_f1125

# The top's checks run on the ECO'd top (release 1.3.2), whose layout stages
# are those of release 1.3.1, so -o keeps that make from building them in
# the ECO's folder. The channels and the cells by origin are left out, since
# no start cell moved and the ECO's netlist descends from release 1.3.1's
# synthesis, not from the mended one beside it.
F1125_ACK_B := $(F1125_BUILD)/$(TOP)_ack
F1125_ACK_CHECK_MAKE = $(F1125_CHECK_MAKE) TOP_B=$(F1125_ACK_B) CHECK_DIR=$(F1125_BUILD)/checks-ack \
  FLAT_DIR=$(F1125_BUILD)/flat-ack ABSTRACT_DIR=$(F1125_BUILD)/abstract-ack FLAT_MORE_SDC_capture=$(ACK_SKEW_SDC) \
  -o $(F1125_ACK_B)/finish/done.sha -o $(F1125_ACK_B)/views/done.sha \
  -o $(F1125_ACK_B)/power_sources/done.sha -o $(F1125_ACK_B)/synth/done.sha -o $(F1125_ACK_B)/detail_place/done.sha
F1125_ACK_TOP_CHECKS := scan-shift-$(TOP) xprop-$(TOP) xprop-netlist-$(TOP) cell-shares-$(TOP) scan-map-$(TOP) \
  flat-timing-$(TOP) check-liberty-$(TOP) check-abstract-$(TOP) group-skew-$(TOP)

checks-f1125-prs_engine: eco-tree ack-tree
	@$(F1125_CHECK_MAKE) -k checks-prs_engine

checks-f1125-$(TOP): eco-tree ack-tree
	@$(F1125_ACK_CHECK_MAKE) -k $(F1125_ACK_TOP_CHECKS)

scan-map-f1125-$(TOP): eco-tree ack-tree
	@$(F1125_ACK_CHECK_MAKE) scan-map-$(TOP)

.PHONY: checks-f1125-prs_engine checks-f1125-$(TOP) scan-map-f1125-$(TOP)

# PICTURES
# The README's pictures of both routed levels of the grade, at the scales of
# the releases' own.
F1125_CELL_LEFS := $(foreach vt,$(F1125_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

doc/images/prs_engine_f1125.png: $(F1125_BUILD)/prs_engine/finish/done.sha flow/image.tcl
	@mkdir -p $(@D)
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(F1125_CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' RESOLUTION=0.25 \
	  IN_DEF=$(abspath $(F1125_BUILD))/prs_engine/final/prs_engine.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(F1125_BUILD)/prs_engine/final/readme_image.log 2>&1 \
	  || { tail -20 $(F1125_BUILD)/prs_engine/final/readme_image.log; exit 1; }

doc/images/$(TOP)_f1125.png: $(F1125_BUILD)/$(TOP)/finish/done.sha flow/top/picture.tcl
	@mkdir -p $(@D)
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(F1125_CELL_LEFS)' MACRO_LEFS=$(abspath $(F1125_BUILD))/prs_engine/views/prs_engine.lef \
	  RESOLUTION=0.6 IN_DEF=$(abspath $(F1125_BUILD))/$(TOP)/final/$(TOP).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(F1125_BUILD)/$(TOP)/final/readme_image.log 2>&1 \
	  || { tail -20 $(F1125_BUILD)/$(TOP)/final/readme_image.log; exit 1; }

readme-images-f1125: doc/images/prs_engine_f1125.png doc/images/$(TOP)_f1125.png

.PHONY: readme-images-f1125

# MAKE SIGNOFF-F1125
# The grade from a clean checkout: both layouts, the sign-off of both levels
# and their shift variants, the own checks of both levels and the checks'
# bad-input tests. Every step runs even when an earlier one fails.
SIGNOFF_STEPS_F1125 := eco-tree designs-f1125 f1125-gds-prs_engine f1125-views-prs_engine f1125-image-prs_engine \
  f1125-power_sources-$(TOP) f1125-gds-$(TOP) f1125-views-$(TOP) f1125-image-$(TOP) \
  ack-tree f1125-synth-ack-$(TOP) f1125-eco-ack-$(TOP) f1125-gds-ack-$(TOP) f1125-views-ack-$(TOP) \
  signoff-f1125-prs_engine signoff-f1125-$(TOP) signoff-f1125-prs_engine_shift signoff-f1125-$(TOP)_shift \
  checks-f1125-prs_engine checks-f1125-$(TOP) test-checks

signoff-f1125:
	$(call signoff_steps,$(SIGNOFF_STEPS_F1125))

.PHONY: signoff-f1125

# HAND-OFF OF THE GRADE
F1125_HANDOFF_DIR := $(BUILD)/handoff-f1125

handoff-f1125: layout-f1125 ack-tree scan-map-f1125-$(TOP)
	@$(F1125_MAKE) $(F1125_ACK_TOP)
	@$(call handoff_level,prs_engine,$(F1125_BUILD)/prs_engine,$(F1125_HANDOFF_DIR))
	@$(call handoff_level,$(TOP),$(F1125_ACK_B),$(F1125_HANDOFF_DIR))
	@cp $(F1125_ACK_B)/scan_map/scan_map.csv $(F1125_ACK_B)/scan_map/scan_map.txt $(F1125_HANDOFF_DIR)/$(TOP)/
	$(call handoff_list,$(F1125_HANDOFF_DIR))

.PHONY: handoff-f1125

# CONTINUOUS INTEGRATION
# The grade's partition through global placement and the scan stitch, with
# its design checks and sign-off's early run on that placement.
ci-f1125: designs-f1125 macro-libs eco-tree
	@$(F1125_MAKE) check-design-prs_engine check-floorplan-prs_engine
	signoff run signoff/prs_engine_f1125.toml --early $(F1125_BUILD)/prs_engine/scan_stitch/scan_stitch.def \
	  -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-prs_engine_f1125

.PHONY: ci-f1125

# HEADER PATHS OF THE LAYOUT
# The worst header paths after the clock tree (placement parasitics) and
# after routing (extracted wires) in the flow's own timing: setup at SS in
# func, hold at FF in every mode. Run as make f1125-header-stage-paths.
HEADER_STAGE_SCRIPT ?= scripts/header_stage_paths.tcl
header-stage-paths: $(TOP_B)/route/done.sha
	@mkdir -p $(TOP_B)/header
	@for stage in cts route; do \
	  env $(TOP_ENV) RESULT_DIR=$(abspath $(TOP_B))/header REPORT_DIR=$(abspath $(TOP_B))/header STAGE=$$stage \
	    OUT=$(abspath $(TOP_B))/header/$$stage.rpt $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	    $(abspath $(HEADER_STAGE_SCRIPT)) > $(TOP_B)/header/$$stage.log 2>&1 \
	    || { tail -5 $(TOP_B)/header/$$stage.log; exit 1; }; \
	  grep -h "^header_stage_paths\|slack (" $(TOP_B)/header/$$stage.rpt; \
	done

.PHONY: header-stage-paths

# COST OF THE GRADE
include grade/cost.mk

# EVERY HEADER BIT OF THE LAYOUT
# Each header input's slack for setup at SS in func and hold at SS and FF in
# func and shift, with the routed length of its nets and its cells, after the
# clock tree and after routing. Run as make f1125-header-bits.
header-bits: $(TOP_B)/route/done.sha
	@mkdir -p $(TOP_B)/header
	@for stage in cts route; do \
	  env $(TOP_ENV) RESULT_DIR=$(abspath $(TOP_B))/header REPORT_DIR=$(abspath $(TOP_B))/header STAGE=$$stage \
	    OUT=$(abspath $(TOP_B))/header/bits_$$stage.tsv $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit \
	    $(abspath scripts/header_bits.tcl) > $(TOP_B)/header/bits_$$stage.log 2>&1 \
	    || { tail -5 $(TOP_B)/header/bits_$$stage.log; exit 1; }; \
	  python3 scripts/header_bits.py $(TOP_B)/header/bits_$$stage.tsv --label $$stage; \
	done

.PHONY: header-bits

# THE HEADER'S CLOCKS AND PATHS AT SIGN-OFF
# On a grade top's sign-off sessions (F1125_PARTS_RUN, the run of record's by
# default): the header registers' clock arrival against the mean, the mean
# insertion by parts, the clock paths of the worst bits and of the
# reference register by cell and wire, and the worst header paths by term
# with the register's setup or hold time and D slew, in func, shift and
# capture at SS and FF. Each traced slack must equal sign-off's.
F1125_PARTS_RUN ?= $(SIGNOFF_DIR)/$(TOP)_f1125
F1125_PARTS_DIR ?= $(BUILD)/f1125-parts
F1125_PARTS := $(foreach mode,$(COST_MODES),$(foreach corner,SS FF,$(mode):$(corner)))

f1125-header-parts:
	@mkdir -p $(F1125_PARTS_DIR)
	@for item in $(F1125_PARTS); do mode=$${item%:*}; corner=$${item#*:}; \
	  env RUN=$(abspath $(F1125_PARTS_RUN))/timing/$$mode/$$corner OUT=$(abspath $(F1125_PARTS_DIR))/$${mode}_$$corner \
	    MODE=$$mode CORNER=$$corner $(COST_TRACE_TIMER) -threads $(THREADS) -no_init -no_splash -exit \
	    scripts/header_clock_parts.tcl > $(F1125_PARTS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(F1125_PARTS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep "^header_clock_parts" $(F1125_PARTS_DIR)/$${mode}_$$corner.log; \
	done
	python3 scripts/header_clock_parts.py $(foreach item,$(F1125_PARTS),$(item):$(F1125_PARTS_DIR)/$(subst :,_,$(item))) \
	  > $(F1125_PARTS_DIR)/parts.txt
	@grep -v "^    " $(F1125_PARTS_DIR)/parts.txt

.PHONY: f1125-header-parts
