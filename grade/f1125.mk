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
  LIMITS=signoff/prs_engine_f1125.limits.toml CORE_PERIOD_NS=0.888888
F1125_MAKE = $(MAKE) --no-print-directory $(F1125_VARS)

# Any rule of the release flow on the grade: make f1125-finish-prs_engine,
# f1125-gds-prs_top, f1125-views-prs_engine and so on.
f1125-%: eco-tree
	@$(F1125_MAKE) $*

# DESIGN DESCRIPTIONS
# Release 1.2's, with the grade's clock and flow constraints.
F1125_DESIGNS := $(F1125_BUILD)/design.json $(F1125_BUILD)/designs/prs_engine.json

$(F1125_BUILD)/design.json: $(ECO_TREE)/done.sha scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_TREE)/design.json --clock clk --period-ns 0.888888 \
	  --sdc constraints/f1125/prs_top.sdc --sdc constraints/f1125/prs_top_func.sdc --out $@

$(F1125_BUILD)/designs/prs_engine.json: $(ECO_TREE)/done.sha scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_TREE)/designs/prs_engine.json --clock clk --period-ns 0.888888 \
	  --sdc constraints/f1125/prs_engine.sdc --sdc constraints/f1125/prs_engine_func.sdc \
	  --config flow/settings/prs_engine_f1125.tcl --out $@

designs-f1125: $(F1125_DESIGNS)

.PHONY: designs-f1125

# COST OF THE GRADE
include grade/cost.mk
