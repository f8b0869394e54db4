# SELF-CONTAINED HAND-OFF CONSTRAINTS
# Each mode's constraints are written for the hand-off from its final layout,
# as plain SDC: the sign-off mode files are read with their helper, with
# every corner's libraries and parasitics loaded, and the timer writes them
# out with each port delay against a named reference pin. Each layout folder
# gets its own set under $(HANDOFF_SDC_DIR).
HANDOFF_SDC_DIR := $(BUILD)/handoff-sdc
HANDOFF_SDC_CORNERS := $(VIEW_CORNERS)
HANDOFF_SDC_THREADS := 4
SDC_HELPER := $(SDC_HELPER_DIR)/sdc.tcl

# Every threshold flavour of the kit is loaded. A cell's name gives its
# flavour, so a library that a layout does not use changes nothing.
HANDOFF_VTS := R L SL
handoff_stem = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# The kit's clock gate has a falling-only arc whose condition disables its
# default arc when the gate is held open, so that no rising edge passes.
# Sign-off times with copies of the register libraries that drop the
# condition, and so do the writer and the check.
HANDOFF_LIB_DIR := $(HANDOFF_SDC_DIR)/liberty

$(HANDOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# $(1) corner, $(2) the partition's views, for the top
handoff_libs = $(foreach vt,$(HANDOFF_VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(call handoff_stem,$(1))_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(call handoff_stem,$(1))_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(call handoff_stem,$(1))_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(call handoff_stem,$(1))_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(call handoff_stem,$(1))_nldm_220123.lib) \
  $(MACRO_POWERLESS_LIBS) $(if $(2),$(2)/prs_engine_$(1).lib)

# $(1) the partition's views, for the top
handoff_lefs = $(TECH_LEF) $(foreach vt,$(HANDOFF_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MACRO_LEFS) $(if $(1),$(1)/prs_engine.lef)

# The files of a mode, in the order that sign-off reads them: $(1) level,
# $(2) mode, $(3) constraints folder and $(4) build folder. A layout folder
# whose mode reads more files lists them in HANDOFF_SDC_<folder>_<mode>, a
# name without a folder standing in the constraints folder.
handoff_mode_sdc = $(foreach file,$(or $(HANDOFF_SDC_$(notdir $(4))_$(2)),$(1)_$(2).sdc),$(if $(findstring /,$(file)),$(file),$(3)$(file)))

# The tops of releases 1.2.1 and 1.3.2 read the scan clocks' pin skew in
# capture.
HANDOFF_SDC_$(TOP)_ack_capture := $(TOP)_capture.sdc constraints/$(TOP)_capture_skew.sdc

# The written files of a level, $(1), from its build folder, $(2)
handoff_sdc_folder = $(HANDOFF_SDC_DIR)/$(patsubst $(BUILD)/%,%,$(1))
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_folder,$(2))/$(1)_$(mode).sdc)

# WRITER
# $(1) level, $(2) its build folder, $(3) constraints folder, $(4) mode and
# $(5) the partition's views, for the top
define handoff_sdc_rule
$(call handoff_sdc_folder,$(2))/$(1)_$(4).sdc: scripts/handoff_sdc.tcl $(SDC_HELPER) $(call handoff_mode_sdc,$(1),$(4),$(3),$(2)) \
  $(2)/final/$(1).def $(foreach corner,$(HANDOFF_SDC_CORNERS),$(2)/views/$(1)_$(corner).spef $(call handoff_libs,$(corner),$(5))) \
  $(call handoff_lefs,$(5))
	@mkdir -p $$(@D)
	@echo "hand-off SDC of $(1) in $(4) from $(2)"
	@start=$$$$(date +%s); \
	env DESIGN=$(1) CORNERS='$(HANDOFF_SDC_CORNERS)' OUT=$$@ RAW=$$@.raw \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),LIBS_$(corner)='$(strip $(call handoff_libs,$(corner),$(5)))') \
	  LEFS='$(strip $(call handoff_lefs,$(5)))' DEF=$(2)/final/$(1).def SPEF_DIR=$(2)/views \
	  MODE_SDC='$(call handoff_mode_sdc,$(1),$(4),$(3),$(2))' \
	  openroad -threads $(HANDOFF_SDC_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$@.log 2>&1 \
	  || { rm -f $$@; tail -20 $$@.log; exit 1; }; \
	echo "handoff_sdc: $$$$(( $$$$(date +%s) - start )) s" >> $$@.log
	@grep "^handoff_sdc:" $$@.log
endef

# $(1) level, $(2) its build folder, $(3) constraints folder and $(4) the
# partition's views, for the top
handoff_sdc_rules = $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(1),$(2),$(3),$(mode),$(4))))

# Releases 1.2 and 1.1, the grade, and the tops of the acknowledge mend.
# Another layout folder gets a line of its own here.
ifneq ($(ECO_B),)
$(call handoff_sdc_rules,prs_engine,$(ECO_B),constraints/)
$(call handoff_sdc_rules,$(TOP),$(ECO_TOP_B),constraints/,$(ECO_B)/views)
$(call handoff_sdc_rules,$(TOP),$(BUILD)/prs_top_ack,constraints/,$(ECO_B)/views)
$(call handoff_sdc_rules,prs_engine,$(BUILD)/prs_engine,constraints/)
$(call handoff_sdc_rules,$(TOP),$(TOP_B),constraints/,$(BUILD)/prs_engine/views)
$(call handoff_sdc_rules,prs_engine,$(F1125_BUILD)/prs_engine,constraints/f1125/)
$(call handoff_sdc_rules,$(TOP),$(F1125_BUILD)/$(TOP),constraints/f1125/,$(F1125_BUILD)/prs_engine/views)
$(call handoff_sdc_rules,$(TOP),$(F1125_BUILD)/prs_top_ack,constraints/f1125/,$(F1125_BUILD)/prs_engine/views)
endif

# CHECK
# Each level and mode is timed at its ports at every corner, once with the
# sign-off constraints as sign-off reads them and once with the written file
# alone, in a fresh timer session that reads the hand-off netlist.
# Sign-off picks a reference register at each corner and the file names one
# for all, so a group differs by that register's early or late arrival
# against sign-off's pick. The writer's log gives that figure for each
# clock: at most 0.65 ps at the partition and 2.9 ps at the top (scan_clk3
# in shift) on these layouts. Each level's tolerance is set above its
# figure and well below the shift of a budget that counts from the latest
# register of the tree instead, 5.3 ps at the partition and over 10 ps at
# the top.
HANDOFF_CHECK_CORNERS := slow typical fast
HANDOFF_SDC_TOLERANCE_PS_prs_engine := 1.5
HANDOFF_SDC_TOLERANCE_PS_$(TOP) := 4.0
HANDOFF_SDC_JOBS ?= 2
CHECK_HANDOFF_SDC = python3 scripts/check_handoff_sdc.py --jobs $(HANDOFF_SDC_JOBS) --threads $(HANDOFF_SDC_THREADS)

# $(1) level, $(2) its build folder, $(3) constraints folder, $(4) the
# partition's views, for the top, $(5) mode, $(6) the file to check, $(7)
# the check's folder and $(8) its corners
handoff_check = $(CHECK_HANDOFF_SDC) --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS_$(1)) --level $(1) --mode $(5) --handoff $(6) \
  $(foreach file,$(call handoff_mode_sdc,$(1),$(5),$(3),$(2)),--sdc $(file)) \
  --def $(2)/final/$(1).def --netlist $(2)/views/$(1).v --spef-dir $(2)/views \
  $(foreach lef,$(call handoff_lefs,$(4)),--lef $(lef)) \
  $(foreach corner,$(or $(8),$(HANDOFF_CHECK_CORNERS)),--libs '$(corner)=$(strip $(call handoff_libs,$(corner),$(4)))') \
  --out $(7)

# $(1) level, $(2) its build folder, $(3) constraints folder, $(4) the
# partition's views, for the top, and $(5) mode: one run, which sets status
# on a failure
handoff_check_run = folder=$(call handoff_sdc_folder,$(2))/check/$(1)_$(5); mkdir -p $$folder; \
  $(call handoff_check,$(1),$(2),$(3),$(4),$(5),$(call handoff_sdc_folder,$(2))/$(1)_$(5).sdc,$$folder) \
    > $$folder.log 2>&1 || status=1; \
  grep "^check_handoff_sdc:" $$folder.log || { tail -5 $$folder.log; status=1; };

# Every level and mode of a release: $(1) the partition's build folder and
# $(2) its constraints folder, $(3) to $(5) the top's build folder,
# constraints folder and partition views. Every run goes on after a
# failure.
check_handoff_sdc = status=0; \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_check_run,prs_engine,$(1),$(2),,$(mode))) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_check_run,$(TOP),$(3),$(4),$(5),$(mode))) \
  exit $$status

# The top that each release hands off, for example
#   make check-handoff-sdc HANDOFF_TOP_BUILD=build/prs_top_ack
HANDOFF_TOP_BUILD ?= $(BUILD)/$(TOP)_ack
F1125_HANDOFF_TOP_BUILD ?= $(F1125_BUILD)/$(TOP)_ack

check-handoff-sdc: macro-libs $(call handoff_sdc_files,prs_engine,$(ECO_B)) $(call handoff_sdc_files,$(TOP),$(HANDOFF_TOP_BUILD))
	@$(call check_handoff_sdc,$(ECO_B),constraints/,$(HANDOFF_TOP_BUILD),constraints/,$(ECO_B)/views)

check-handoff-sdc-f1125: macro-libs $(call handoff_sdc_files,prs_engine,$(F1125_BUILD)/prs_engine) \
  $(call handoff_sdc_files,$(TOP),$(F1125_HANDOFF_TOP_BUILD))
	@$(call check_handoff_sdc,$(F1125_BUILD)/prs_engine,constraints/f1125/,$(F1125_HANDOFF_TOP_BUILD),constraints/f1125/,$(F1125_BUILD)/prs_engine/views)

# The check must fail a file that still sources the helper, one whose
# header input delays count from the latest register of the tree instead,
# and a file that is not there, and pass the file as written. It runs on the
# release's partition in functional mode at the slow corner.
HANDOFF_TEST_DIR := $(HANDOFF_SDC_DIR)/test
HANDOFF_TEST_SDC := $(call handoff_sdc_folder,$(ECO_B))/prs_engine_func.sdc
handoff_test = $(call handoff_check,prs_engine,$(ECO_B),constraints/,,func,$(1),$(HANDOFF_TEST_DIR)/$(2),slow) \
  > $(HANDOFF_TEST_DIR)/$(2).log 2>&1

test-handoff-sdc: macro-libs $(HANDOFF_TEST_SDC)
	@rm -rf $(HANDOFF_TEST_DIR) && mkdir -p $(HANDOFF_TEST_DIR)
	@{ echo "source $(SDC_HELPER)"; cat $(HANDOFF_TEST_SDC); } > $(HANDOFF_TEST_DIR)/sourced.sdc
	@latest=$$(sed -n 's/^handoff_sdc: clk registers from .*, latest \(.*\)$$/\1/p' $(HANDOFF_TEST_SDC).log); \
	test -n "$$latest" || { echo "no latest register in $(HANDOFF_TEST_SDC).log"; exit 1; }; \
	sed '/^set_input_delay .* -max .*hdr_data/s#-reference_pin \[get_pins {[^}]*}\]#-reference_pin [get_pins {'"$$latest"'}]#' \
	  $(HANDOFF_TEST_SDC) > $(HANDOFF_TEST_DIR)/moved.sdc; \
	grep -qF "$$latest" $(HANDOFF_TEST_DIR)/moved.sdc || { echo "no reference pin moved"; exit 1; }
	@if $(call handoff_test,$(HANDOFF_TEST_DIR)/sourced.sdc,sourced); then \
	  echo "check_handoff_sdc passed a file that sources the helper"; exit 1; \
	fi
	@grep -q "FAIL .*unparsed line, source is no SDC command" $(HANDOFF_TEST_DIR)/sourced.log
	@if $(call handoff_test,$(HANDOFF_TEST_DIR)/moved.sdc,moved); then \
	  echo "check_handoff_sdc passed a reference pin on a far register"; exit 1; \
	fi
	@grep -q "FAIL .*slow input hdr_data setup: hand-off slack" $(HANDOFF_TEST_DIR)/moved.log
	@grep "FAIL .*slow input hdr_data setup" $(HANDOFF_TEST_DIR)/moved.log
	@if $(call handoff_test,$(HANDOFF_TEST_DIR)/missing.sdc,missing); then \
	  echo "check_handoff_sdc passed a file that is not there"; exit 1; \
	fi
	@grep -q "FAIL .*no file $(HANDOFF_TEST_DIR)/missing.sdc" $(HANDOFF_TEST_DIR)/missing.log
	@$(call handoff_test,$(HANDOFF_TEST_SDC),good) || { tail -5 $(HANDOFF_TEST_DIR)/good.log; \
	  echo "check_handoff_sdc failed the file as written"; exit 1; }
	@grep "^check_handoff_sdc: PASS" $(HANDOFF_TEST_DIR)/good.log
	@echo "check_handoff_sdc fails the sourced, moved and missing files and passes the written one as it should"

.PHONY: check-handoff-sdc check-handoff-sdc-f1125 test-handoff-sdc
