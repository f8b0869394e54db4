# COST OF THE GRADE ON RELEASE 1.2
# Release 1.2's routed databases (the ECO'd partition and the top on it) are
# timed at the grade's constraints and limits, at each level and flat, before
# any layout of the grade. Nothing here builds a database: sign-off reads them
# where they stand, and the flat run's make takes their stamps as they are.
COST_DIR := $(BUILD)/f1125-cost
COST_MODES := func shift capture
# The top's grade configuration includes the supply feed points of the
# grade's own top run, so that file must exist too; it is not built here.
COST_INPUTS := $(ECO_B)/final/$(DESIGN).def $(ECO_B)/views/prs_engine_slow.lib $(ECO_TOP_B)/final/$(TOP).def \
  $(ECO_TOP_B)/final/$(TOP).v $(TOP_B)/synth/$(TOP).v $(F1125_BUILD)/prs_top/power_sources/power_sources.toml

COST_MAKE = $(MAKE) --no-print-directory TOP_SDC=constraints/f1125/$(TOP).sdc B=$(ECO_B) TOP_B=$(ECO_TOP_B) \
  TOP_ENGINE_VIEWS=$(ECO_ENGINE_VIEWS) FLAT_DIR=$(COST_DIR)/flat \
  -o $(ECO_B)/finish/done.sha -o $(ECO_B)/views/done.sha -o $(ECO_TOP_B)/finish/done.sha \
  -o $(ECO_TOP_B)/views/done.sha

f1125-cost-inputs:
	@for file in $(COST_INPUTS); do \
	  test -f $$file || { echo "f1125-cost: FAIL $$file is missing"; exit 1; }; \
	done

# SIGN-OFF TIMING
# Timing fails on the release 1.2 layouts, which is the measurement, so the
# run's verdict is kept in its log and the step fails only where a mode or
# corner wrote no slack facts.
define cost_signoff
	@mkdir -p $(COST_DIR)
	signoff run $(1) --only timing $(2) -j $(THREADS) --out $(COST_DIR)/signoff-$(3) \
	  > $(COST_DIR)/signoff-$(3).log 2>&1; echo "sign-off exit status $$?" >> $(COST_DIR)/signoff-$(3).log
	@tail -3 $(COST_DIR)/signoff-$(3).log
	@for mode in $(COST_MODES); do for corner in SS FF; do \
	  grep -q "^end" $(COST_DIR)/signoff-$(3)/timing/$$mode/$$corner/sta.tsv 2>/dev/null || \
	    { echo "f1125-cost: FAIL no slack facts for $(3) $$mode $$corner"; exit 1; }; \
	done; done
endef

f1125-cost-prs_engine: f1125-cost-inputs designs-f1125 macro-libs
	$(call cost_signoff,signoff/prs_engine_f1125.toml,-D engine=$(ECO_B),prs_engine)

f1125-cost-prs_top: f1125-cost-inputs designs-f1125 macro-libs
	$(call cost_signoff,signoff/prs_top_f1125.toml,-D top=$(ECO_TOP_B) -D top_synth=$(TOP_B)/synth \
	  -D engine=$(ECO_B) -D engine_views=$(ECO_ENGINE_VIEWS),prs_top)

# FLAT
# The project's flat timing at the grade's constraints, then every endpoint
# of the same flat model, one session per mode and corner. Flat timing's own
# verdict fails on the grade, so only a session without figures fails here.
f1125-cost-flat: f1125-cost-inputs
	@mkdir -p $(COST_DIR)/flat
	-$(COST_MAKE) flat-timing-$(TOP) > $(COST_DIR)/flat.log 2>&1
	@for corner in $(FLAT_CORNERS); do for mode in $(COST_MODES); do for check in setup hold; do \
	  grep "^flat_timing $$corner $$mode $$check wns" $(COST_DIR)/flat.log || \
	    { echo "f1125-cost: FAIL flat timing gave no $$check figure at $$corner in $$mode"; exit 1; }; \
	done; done; done
	@$(COST_MAKE) f1125-cost-endpoints

f1125-cost-endpoints:
	@test "$(FLAT_DIR)" = "$(COST_DIR)/flat" -a -f $(FLAT_DIR)/$(TOP).spef || \
	  { echo "f1125-cost: FAIL run f1125-cost-flat, which extracts the top into $(COST_DIR)/flat"; exit 1; }
	@status=0; for corner in $(FLAT_CORNERS); do \
	  if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  for mode in $(COST_MODES); do \
	    env $(FLAT_ENV) CORNER=$$corner MODE=$$mode CELL_LIBS="$$libs" \
	      PARTITION_SPEF=$(TOP_ENGINE_VIEWS)/prs_engine_$$corner.spef SDC=$(dir $(TOP_SDC))$(TOP)_$$mode.sdc \
	      OUT=$(FLAT_DIR)/endpoints_$${corner}_$$mode.tsv \
	      $(HIER_TIMER) -threads $(THREADS) -no_init -no_splash -exit scripts/grade_cost_endpoints.tcl \
	      > $(FLAT_DIR)/endpoints_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep "^grade_cost_endpoints" $(FLAT_DIR)/endpoints_$${corner}_$$mode.log || \
	      { tail -5 $(FLAT_DIR)/endpoints_$${corner}_$$mode.log; status=1; }; \
	  done; \
	done; exit $$status

# HEADER PATH
# The worst header setup and hold paths of the top's sign-off sessions, traced
# on sign-off's own database, extraction and resolved constraints, split into
# clock arrivals, port buffer, hold cells and checks. The session runs in the
# open timer because sign-off writes its database in that timer's schema,
# which the router does not read; each traced slack must equal sign-off's.
COST_HEADER_CORNERS := SS FF
COST_TRACE_TIMER := openroad

f1125-cost-header:
	@mkdir -p $(COST_DIR)/header
	@for mode in $(COST_MODES); do for corner in $(COST_HEADER_CORNERS); do \
	  env RUN=$(abspath $(COST_DIR))/signoff-prs_top/timing/$$mode/$$corner \
	    OUT=$(abspath $(COST_DIR))/header/$${mode}_$$corner.rpt \
	    $(COST_TRACE_TIMER) -threads $(THREADS) -no_init -no_splash -exit scripts/grade_cost_header.tcl \
	    > $(COST_DIR)/header/$${mode}_$$corner.log 2>&1 || { tail -5 $(COST_DIR)/header/$${mode}_$$corner.log; exit 1; }; \
	  grep "^grade_cost_header" $(COST_DIR)/header/$${mode}_$$corner.log; \
	done; done
	python3 scripts/grade_cost_header.py $(foreach mode,$(COST_MODES),$(foreach corner,$(COST_HEADER_CORNERS), \
	  $(mode):$(corner):$(COST_DIR)/header/$(mode)_$(corner).rpt)) > $(COST_DIR)/header/parts.txt
	@cat $(COST_DIR)/header/parts.txt

# CLASSES
# Every endpoint of each level, mode and corner by class of path, with the
# count that fails, the worst slack and the total negative slack.
cost_facts = $(foreach mode,$(COST_MODES),$(foreach corner,SS FF, \
  --facts $(1):$(mode):$(corner):$(COST_DIR)/signoff-$(2)/timing/$(mode)/$(corner)/sta.tsv))

f1125-cost-classes:
	python3 scripts/grade_cost_classes.py --csv $(COST_DIR)/classes.csv \
	  $(call cost_facts,partition,prs_engine) $(call cost_facts,top,prs_top) \
	  $(foreach mode,$(COST_MODES),--facts flat:$(mode):SS:$(COST_DIR)/flat/endpoints_slow_$(mode).tsv \
	  --facts flat:$(mode):FF:$(COST_DIR)/flat/endpoints_fast_$(mode).tsv) > $(COST_DIR)/classes.txt
	@cat $(COST_DIR)/classes.txt

# Two sessions at most side by side: the partition's sign-off beside the flat
# runs, then the top's sign-off alone.
f1125-cost:
	@$(MAKE) --no-print-directory -j 2 f1125-cost-prs_engine f1125-cost-flat
	@$(MAKE) --no-print-directory f1125-cost-prs_top
	@$(MAKE) --no-print-directory f1125-cost-header f1125-cost-classes

# THE GRADE'S OWN LAYOUT
# The same classes and header parts on the grade's sign-off runs of both
# levels (make signoff-f1125), for the table of before and after.
F1125_AFTER_DIR := $(BUILD)/f1125-after
F1125_AFTER_RUNS ?= $(SIGNOFF_DIR)
after_facts = $(foreach mode,$(COST_MODES),$(foreach corner,SS FF, \
  --facts $(1):$(mode):$(corner):$(F1125_AFTER_RUNS)/$(2)/timing/$(mode)/$(corner)/sta.tsv))

f1125-after:
	@mkdir -p $(F1125_AFTER_DIR)/header
	@for mode in $(COST_MODES); do for corner in $(COST_HEADER_CORNERS); do \
	  env RUN=$(abspath $(F1125_AFTER_RUNS))/$(TOP)_f1125/timing/$$mode/$$corner \
	    OUT=$(abspath $(F1125_AFTER_DIR))/header/$${mode}_$$corner.rpt \
	    $(COST_TRACE_TIMER) -threads $(THREADS) -no_init -no_splash -exit scripts/grade_cost_header.tcl \
	    > $(F1125_AFTER_DIR)/header/$${mode}_$$corner.log 2>&1 || { tail -5 $(F1125_AFTER_DIR)/header/$${mode}_$$corner.log; exit 1; }; \
	  grep "^grade_cost_header" $(F1125_AFTER_DIR)/header/$${mode}_$$corner.log; \
	done; done
	python3 scripts/grade_cost_header.py $(foreach mode,$(COST_MODES),$(foreach corner,$(COST_HEADER_CORNERS), \
	  $(mode):$(corner):$(F1125_AFTER_DIR)/header/$(mode)_$(corner).rpt)) > $(F1125_AFTER_DIR)/header/parts.txt
	python3 scripts/grade_cost_classes.py --csv $(F1125_AFTER_DIR)/classes.csv \
	  $(call after_facts,partition,prs_engine_f1125) $(call after_facts,top,$(TOP)_f1125) > $(F1125_AFTER_DIR)/classes.txt
	@cat $(F1125_AFTER_DIR)/header/parts.txt $(F1125_AFTER_DIR)/classes.txt

.PHONY: f1125-after f1125-cost f1125-cost-inputs f1125-cost-prs_engine f1125-cost-prs_top f1125-cost-flat f1125-cost-endpoints \
  f1125-cost-header f1125-cost-classes
