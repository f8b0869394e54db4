# PROJECT CHECKS
# Targets that sign-off does not measure, on the partition's routed database
# and the top's. SIM_RUN, the four-state simulator's compile-and-run command,
# comes from the tools make include.
CHECK_DIR := $(BUILD)/checks
CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(filter-out $(CELL_LEFS),$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef)
CHECK_LIBS := $(SLOW_LIBS) $(filter-out $(SLOW_LIBS),$(foreach lib,$(SLOW_LIBS),$(if $(findstring _RVT_,$(lib)),$(subst _RVT_,_SLVT_,$(lib)))))
SRAM_MODELS := sim/fakeram_256x64.v sim/fakeregfile_64x64.v
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v

.PHONY: sim-run-set
sim-run-set:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set; include the tools make include"; exit 1; }

# CELL MODELS
# The kit's own Verilog models carry primitives and timing blocks, so the
# checks simulate with models written from the Liberty instead.
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(foreach lib,$(CHECK_LIBS),--lib $(lib)) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --out $@

cell-models: $(CELL_MODELS)

# SCAN SHIFT
# Every chain of the routed netlist is loaded from unknown state, captured
# for one clock and unloaded, with the reset held off.
SCAN_SHIFT_SIM = python3 scripts/scan_shift_sim.py --sim "$(SIM_RUN)" \
  --models $(CELL_MODELS) $(foreach model,$(SRAM_MODELS),--models $(model))

scan-shift-$(DESIGN): $(B)/finish/done.sha $(CELL_MODELS) sim-run-set
	$(SCAN_SHIFT_SIM) --netlist $(B)/final/$(DESIGN).v --hold rst_n=1 --out $(CHECK_DIR)/scan_shift-$(DESIGN)

# The top runs with every partition's netlist in place, so its 240 chains
# are shifted whole, each group on its own clock at its offset in the period.
SHIFT_OFFSETS := $(shell sed -n 's/^set shift_offsets {\([0-9 ]*\)}.*/\1/p' $(TOP_SETTINGS) | tr ' ' ,)

scan-shift-$(TOP): $(TOP_B)/finish/done.sha $(CELL_MODELS) sim-run-set
	@test -n "$(SHIFT_OFFSETS)" || { echo "no shift_offsets in $(TOP_SETTINGS)"; exit 1; }
	$(SCAN_SHIFT_SIM) --netlist $(TOP_B)/final/$(TOP).v --block $(TOP_ENGINE_VIEWS)/prs_engine.v \
	  --clock scan_clk --clock-offsets $(SHIFT_OFFSETS) --hold scan_mode=1 --hold rst_n=1 --hold cfg_rst_n=1 \
	  --out $(CHECK_DIR)/scan_shift-$(TOP)

# The bad netlist must fail on its chain 1, whose first flop has its scan
# enable tied low, and pass chain 0, which runs through an inverter. The
# second must fail because its chain runs from group 0 into group 1, whose
# later edge takes the bit that group 0 has just shifted.
test-scan-shift: $(CELL_MODELS) sim-run-set
	@mkdir -p $(CHECK_DIR)
	@if $(SCAN_SHIFT_SIM) --netlist tests/cases/scan_shift_bad.v --out $(CHECK_DIR)/scan_shift-bad \
	  > $(CHECK_DIR)/scan_shift_bad.log; then \
	  echo "scan_shift_sim passed a bad netlist"; exit 1; \
	fi
	@grep -q "chain 1 length 2, .*: FAIL" $(CHECK_DIR)/scan_shift_bad.log
	@grep -q "chain 0 length 2, 1 inverters between flops, inverting: pass" $(CHECK_DIR)/scan_shift_bad.log
	@if $(SCAN_SHIFT_SIM) --netlist tests/cases/scan_shift_cross_bad.v --clock scan_clk --clock-offsets 0,1250 \
	  --out $(CHECK_DIR)/scan_shift-cross-bad > $(CHECK_DIR)/scan_shift_cross_bad.log; then \
	  echo "scan_shift_sim passed a chain from an early group into a later one"; exit 1; \
	fi
	@grep -q "chain 0 length 2, .*: FAIL" $(CHECK_DIR)/scan_shift_cross_bad.log
	@echo "scan_shift_sim fails the bad netlists as it should"

# UNKNOWN CONTROL OUTPUTS
# Data inputs stay X for the whole run. The partition must give known
# controls within the 6 cycles that the interface allows after rst_n falls,
# the top within 16 ns, three periods of cfg_clk.
CORE_PERIOD_NS ?= 0.941176
XPROP_CHECK = python3 scripts/xprop_check.py --sim "$(SIM_RUN)" --file $(CELL_MODELS) \
  $(foreach model,$(SRAM_MODELS),--file $(model))

xprop-$(DESIGN): $(B)/finish/done.sha $(CELL_MODELS) sim-run-set
	$(XPROP_CHECK) --top $(DESIGN) --file $(B)/final/$(DESIGN).v --out $(CHECK_DIR)/xprop-$(DESIGN) \
	  --clock clk=$(CORE_PERIOD_NS) --reset rst_n --hold hdr_valid=0 --hold tbl_valid=0 --hold res_ready=1 \
	  --hold scan_en=0 --reset-ns 30 --settle-ns 5.6 --run-ns 400

XPROP_TOP_RUN := --clock clk=$(CORE_PERIOD_NS) --clock cfg_clk=5.0 --reset rst_n --reset cfg_rst_n \
  --hold hdr_valid=0 --hold res_ready=1 --hold cfg_req=0 --hold scan_clk=0 --hold scan_mode=0 \
  --hold scan_en=0 --reset-ns 80 --settle-ns 16 --run-ns 600

XPROP_RTL ?= rtl

xprop-$(TOP): $(CELL_MODELS) sim-run-set
	$(XPROP_CHECK) --top $(TOP) $(foreach file,$(sort $(wildcard $(XPROP_RTL)/*.v)),--file $(file)) --incdir $(XPROP_RTL) \
	  --out $(CHECK_DIR)/xprop-$(TOP) $(XPROP_TOP_RUN)

xprop-netlist-$(TOP): $(TOP_B)/finish/done.sha $(CELL_MODELS) sim-run-set
	$(XPROP_CHECK) --top $(TOP) --file $(TOP_ENGINE_VIEWS)/prs_engine.v --file $(TOP_B)/final/$(TOP).v \
	  --out $(CHECK_DIR)/xprop-netlist-$(TOP) $(XPROP_TOP_RUN)

# The bad slice must fail on out_valid, which has no reset.
test-xprop: sim-run-set
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/xprop_check.py --sim "$(SIM_RUN)" --top xprop_bad --file tests/cases/xprop_bad.v \
	  --out $(CHECK_DIR)/xprop-bad --clock clk=1.0 --reset rst_n --hold in_valid=0 --hold out_ready=0 \
	  --reset-ns 10 --settle-ns 5 --run-ns 20 > $(CHECK_DIR)/xprop_bad.log; then \
	  echo "xprop_check passed a bad design"; exit 1; \
	fi
	@grep -q "out_valid UNKNOWN" $(CHECK_DIR)/xprop_bad.log
	@echo "xprop_check fails the bad design as it should"

# CELL SHARES
# Hold buffers are told by name: hold repair calls every buffer that it
# inserts hold<n>, and no other instance carries that name.
CELL_SHARES = python3 scripts/cell_shares.py --hold-names 'hold*' $(foreach lef,$(CHECK_LEFS),--lef $(lef))

cell-shares-$(DESIGN): $(B)/finish/done.sha
	$(CELL_SHARES) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) $(B)/final/$(DESIGN).def

cell-shares-$(TOP): $(TOP_B)/finish/done.sha
	$(CELL_SHARES) --lef $(TOP_ENGINE_LEF) $(TOP_B)/final/$(TOP).def

# The bad netlist must fail on both shares.
test-cell-shares:
	@mkdir -p $(CHECK_DIR)
	@if $(CELL_SHARES) tests/cases/cell_shares_bad.v > $(CHECK_DIR)/cell_shares_bad.log; then \
	  echo "cell_shares passed a bad netlist"; exit 1; \
	fi
	@grep -q "FAIL SLVT share 50.0% is over 35%" $(CHECK_DIR)/cell_shares_bad.log
	@grep -q "FAIL hold buffer share 33.33% is not under 8%" $(CHECK_DIR)/cell_shares_bad.log
	@echo "cell_shares fails the bad netlist as it should"

# FLOORPLAN TARGETS
# The routed partition is held to 53% utilization within 3 points either
# way, the tolerance that the floorplan settings give the placed design.
# The top's channels are measured on its placed DEF.
FLOORPLAN_TARGETS = python3 scripts/floorplan_targets.py $(foreach lef,$(CHECK_LEFS),--lef $(lef))
UTILIZATION_TOLERANCE := 0.03

utilization-$(DESIGN): $(B)/finish/done.sha
	$(FLOORPLAN_TARGETS) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --tolerance $(UTILIZATION_TOLERANCE) \
	  $(B)/final/$(DESIGN).def

channels-$(TOP): $(TOP_B)/detail_place/done.sha
	$(FLOORPLAN_TARGETS) --lef $(TOP_ENGINE_LEF) --partition prs_engine $(TOP_B)/detail_place/detail_place.def

# The bad partition must fail on utilization and the bad top on its 12 um
# channel.
test-floorplan-targets:
	@mkdir -p $(CHECK_DIR)
	@if $(FLOORPLAN_TARGETS) --tolerance $(UTILIZATION_TOLERANCE) tests/cases/utilization_bad.def \
	  > $(CHECK_DIR)/utilization_bad.log; then \
	  echo "floorplan_targets passed a bad partition"; exit 1; \
	fi
	@grep -q "FAIL utilization 2.5% is outside 53% +- 3" $(CHECK_DIR)/utilization_bad.log
	@if $(FLOORPLAN_TARGETS) --lef tests/cases/channels_bad.lef --partition channels_bad_partition \
	  tests/cases/channels_bad.def > $(CHECK_DIR)/channels_bad.log; then \
	  echo "floorplan_targets passed a bad top"; exit 1; \
	fi
	@grep -q "FAIL channel between u_part1 and u_part2 is 12.00 um" $(CHECK_DIR)/channels_bad.log
	@echo "floorplan_targets fails the bad floorplans as it should"

# SCAN MAP
# The map for the chip's test controller, traced from the top's routed
# netlist and the partition's, with the insertion delays that the group skew
# run measures on the same database.
SCAN_MAP = python3 scripts/scan_map.py --settings $(TOP_SETTINGS)

scan-map-$(TOP): group-skew-$(TOP)
	$(SCAN_MAP) --netlist $(TOP_B)/final/$(TOP).v --def $(TOP_B)/final/$(TOP).def \
	  --block $(TOP_ENGINE_VIEWS)/prs_engine.v --port-layout \
	  $(foreach corner,$(GROUP_SKEW_CORNERS),--skew-log $(corner)=$(TOP_B)/group_skew/group_skew_$(corner).log) \
	  --out $(TOP_B)/scan_map

# The bad netlist must fail on its chain 0, which runs from group 0 into
# group 1, and on its chain 1 of three flops against a limit of two.
test-scan-map:
	@mkdir -p $(CHECK_DIR)
	@if $(SCAN_MAP) --netlist tests/cases/scan_map_bad.v --max-length 2 --out $(CHECK_DIR)/scan_map-bad \
	  > $(CHECK_DIR)/scan_map_bad.log; then \
	  echo "scan_map passed a bad netlist"; exit 1; \
	fi
	@grep -q "FAIL bit 0: chain crosses groups 0, 1" $(CHECK_DIR)/scan_map_bad.log
	@grep -q "FAIL bit 1: chain holds 3 flops, more than 2" $(CHECK_DIR)/scan_map_bad.log
	@echo "scan_map fails the bad netlist as it should"

# FLAT TIMING
# The top is linked down to the cells of every partition, with each
# instance's own SPEF, and timed in every mode at both corners, one session
# each. The top's flow writes no SPEF, so its wires are extracted here from
# the final DEF.
FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
# Further constraints of a mode, read after its own file: the capture
# mode's pin skew of the scan clocks in releases 1.2.1 and 1.3.2.
FLAT_MORE_SDC_capture ?=

$(FLAT_DIR)/$(TOP).spef: $(TOP_B)/finish/done.sha scripts/top_spef.tcl
	@mkdir -p $(@D)
	env TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS=$(abspath $(TOP_ENGINE_LEF)) \
	  IN_DEF=$(abspath $(TOP_B))/final/$(TOP).def PLATFORM_DIR=$(PLATFORM_DIR) OUT_SPEF=$(abspath $@) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/top_spef.tcl > $(FLAT_DIR)/top_spef.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/top_spef.log; exit 1; }

FLAT_ENV = DESIGN=$(TOP) PARTITION=prs_engine TOP_NETLIST=$(TOP_B)/final/$(TOP).v \
  PARTITION_NETLIST=$(TOP_ENGINE_VIEWS)/prs_engine.v TOP_SPEF=$(FLAT_DIR)/$(TOP).spef MACRO_LIBS='$(MACRO_LIBS)'

flat-timing-$(TOP): $(FLAT_DIR)/$(TOP).spef $(B)/views/done.sha
	@status=0; for corner in $(FLAT_CORNERS); do \
	  if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	  for mode in $(FLAT_MODES); do \
	    env $(FLAT_ENV) CORNER=$$corner MODE=$$mode CELL_LIBS="$$libs" \
	      PARTITION_SPEF=$(TOP_ENGINE_VIEWS)/prs_engine_$$corner.spef \
	      SDC="$(dir $(TOP_SDC))$(TOP)_$$mode.sdc $$(test $$mode = capture && echo $(FLAT_MORE_SDC_capture))" \
	      REPORT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
	      $(HIER_TIMER) -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep "^flat_timing" $(FLAT_DIR)/$${corner}_$$mode.log || { tail -5 $(FLAT_DIR)/$${corner}_$$mode.log; status=1; }; \
	  done; \
	done; exit $$status

# The bad pair of netlists must fail on setup and on hold: two flops in two
# copies of a small partition, timed at a 20 ps clock with no port margin.
FLAT_BAD := tests/cases/flat_timing_bad
FLAT_BAD_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

test-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@if env DESIGN=flat_top PARTITION=flat_partition TOP_NETLIST=$(FLAT_BAD)_top.v \
	  PARTITION_NETLIST=$(FLAT_BAD)_partition.v TOP_SPEF=$(FLAT_BAD)_top.spef \
	  PARTITION_SPEF=$(FLAT_BAD)_partition.spef MACRO_LIBS= CORNER=slow MODE=bad CELL_LIBS='$(FLAT_BAD_LIBS)' \
	  SDC=$(FLAT_BAD).sdc REPORT=$(CHECK_DIR)/flat_timing_bad.rpt \
	  $(HIER_TIMER) -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_bad.log 2>&1; then \
	  echo "flat_timing passed a bad design"; exit 1; \
	fi
	@grep -q "flat_timing: FAIL slow bad setup slack" $(CHECK_DIR)/flat_timing_bad.log
	@grep -q "flat_timing: FAIL slow bad hold slack" $(CHECK_DIR)/flat_timing_bad.log
	@if env DESIGN=flat_top PARTITION=flat_partition TOP_NETLIST=$(FLAT_BAD)_top.v \
	  PARTITION_NETLIST=$(FLAT_BAD)_partition.v TOP_SPEF=tests/cases/flat_timing_partial_top.spef \
	  PARTITION_SPEF=$(FLAT_BAD)_partition.spef MACRO_LIBS= CORNER=slow MODE=bad CELL_LIBS='$(FLAT_BAD_LIBS)' \
	  SDC=$(FLAT_BAD).sdc REPORT=$(CHECK_DIR)/flat_timing_partial.rpt \
	  $(HIER_TIMER) -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_partial.log 2>&1; then \
	  echo "flat_timing passed a net cut from its driver"; exit 1; \
	fi
	@grep -q "flat_timing: FAIL 1 drivers have only part of their net's parasitics" $(CHECK_DIR)/flat_timing_partial.log
	@echo "flat_timing fails the bad design and the cut net as it should"

# LIBERTY PORT TIMING
# Each corner of the top's timing view is timed at its ports against the
# top's last whole sign-off run in functional mode, with the same port
# delays, loads and driving cells.
LIBERTY_CHECK := python3 scripts/check_liberty_ports.py
LIBERTY_SIGNOFF := $(BUILD)/signoff/$(TOP)
liberty_driver = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

check-liberty-$(TOP): $(TOP_B)/views/done.sha
	@mkdir -p $(CHECK_DIR)/liberty
	$(LIBERTY_CHECK) --report $(LIBERTY_SIGNOFF)/report.json \
	  $(foreach pair,slow:SS typical:TT fast:FF,--corner $(word 2,$(subst :, ,$(pair))) \
	  $(TOP_B)/views/$(TOP)_$(word 1,$(subst :, ,$(pair))).lib $(LIBERTY_SIGNOFF)/timing/func/$(word 2,$(subst :, ,$(pair))) \
	  $(call liberty_driver,$(word 2,$(subst :, ,$(pair))))) > $(CHECK_DIR)/liberty/$(TOP).log; \
	  status=$$?; cat $(CHECK_DIR)/liberty/$(TOP).log; exit $$status

# The bad view has the setup arc of res_ready 20 ps later than its layout
# gives, and must fail on it.
test-liberty-ports:
	@mkdir -p $(CHECK_DIR)/liberty
	@if $(LIBERTY_CHECK) --report tests/cases/liberty_ports_signoff/report.json --corner SS \
	  tests/cases/liberty_ports_bad.lib tests/cases/liberty_ports_signoff $(call liberty_driver,SS) \
	  > $(CHECK_DIR)/liberty/bad.log; then \
	  echo "check_liberty_ports passed a bad view"; exit 1; \
	fi
	@grep -q "^SS   res_ input        setup .*-23.1  FAIL" $(CHECK_DIR)/liberty/bad.log
	@echo "check_liberty_ports fails the bad view as it should"

# PARTITION ABSTRACT AGAINST FLAT TIMING
# The top is timed in functional mode twice at each corner, once flat and
# once with the partition's timing view of that corner as a cell, on the same
# top netlist and SPEF. Every pin group of every partition instance must give
# the same worst slack within 5 ps either way: setup and hold at SS, hold at
# FF. TT is compared for the record only (ABSTRACT_CORNERS).
ABSTRACT_DIR := $(BUILD)/abstract
ABSTRACT_CORNERS ?= slow:SS:setup,hold fast:FF:hold
ABSTRACT_CHECK := python3 scripts/compare_abstract.py
abstract_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
ABSTRACT_ENV = DESIGN=$(TOP) PARTITION=prs_engine PARTITION_CLOCKS=clk TOP_NETLIST=$(TOP_B)/final/$(TOP).v \
  PARTITION_NETLIST=$(TOP_ENGINE_VIEWS)/prs_engine.v TOP_SPEF=$(FLAT_DIR)/$(TOP).spef MACRO_LIBS='$(MACRO_LIBS)' \
  SDC=$(dir $(TOP_SDC))$(TOP)_func.sdc

# abstract_run: corner, model, folder, more environment
define abstract_run
	env $(ABSTRACT_ENV) MODEL=$(2) CORNER=$(1) CELL_LIBS='$(call abstract_libs,$(1))' $(4) \
	  PARTITION_SPEF=$(TOP_ENGINE_VIEWS)/prs_engine_$(1).spef PARTITION_LIB=$(TOP_ENGINE_VIEWS)/prs_engine_$(1).lib \
	  OUT=$(3)/$(2)_$(1).csv RESOLVED_SDC=$(3)/$(1)_resolved.sdc \
	  $(HIER_TIMER) -threads $(THREADS) -no_init -no_splash -exit scripts/abstract_timing.tcl > $(3)/$(2)_$(1).log 2>&1 \
	  || { tail -5 $(3)/$(2)_$(1).log; exit 1; }
endef

abstract_corner = $(word 1,$(subst :, ,$(1)))
check-abstract-$(TOP): $(FLAT_DIR)/$(TOP).spef $(B)/views/done.sha
	@mkdir -p $(ABSTRACT_DIR)
	@rm -f $(ABSTRACT_DIR)/*.csv $(ABSTRACT_DIR)/*_resolved.sdc
	@pids=""; $(foreach entry,$(ABSTRACT_CORNERS),\
	  ( $(call abstract_run,$(call abstract_corner,$(entry)),view,$(ABSTRACT_DIR)) && \
	    $(call abstract_run,$(call abstract_corner,$(entry)),flat,$(ABSTRACT_DIR)) ) & pids="$$pids $$!";) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@$(ABSTRACT_CHECK) $(foreach entry,$(ABSTRACT_CORNERS),--corner $(word 2,$(subst :, ,$(entry))) \
	  $(word 3,$(subst :, ,$(entry))) $(ABSTRACT_DIR)/flat_$(call abstract_corner,$(entry)).csv \
	  $(ABSTRACT_DIR)/view_$(call abstract_corner,$(entry)).csv) > $(ABSTRACT_DIR)/$(TOP).log; \
	  status=$$?; cat $(ABSTRACT_DIR)/$(TOP).log; exit $$status

# TEST VIEW OF THE ABSTRACT CHECK
# The worst path through each output group of u_engine0 in both models, split
# where it enters and leaves the partition (runs, Partition abstract).
ABSTRACT_TRACE := u_engine0 res_data res_valid tbl_done tbl_ready crd_return
trace-abstract-$(TOP): $(FLAT_DIR)/$(TOP).spef $(B)/views/done.sha
	@mkdir -p $(ABSTRACT_DIR)/trace
	@$(foreach corner,slow fast,$(foreach model,view flat,\
	  $(call abstract_run,$(corner),$(model),$(ABSTRACT_DIR)/trace,TRACE='$(ABSTRACT_TRACE)');))
	@python3 scripts/abstract_parts.py --corner SS $(ABSTRACT_DIR)/trace/flat_slow.csv $(ABSTRACT_DIR)/trace/view_slow.csv \
	  --corner FF $(ABSTRACT_DIR)/trace/flat_fast.csv $(ABSTRACT_DIR)/trace/view_fast.csv | tee $(ABSTRACT_DIR)/trace/parts.txt

# The small partition's view is generated here and committed, with a copy
# whose early clock-to-output arc is 20 ps late. The timer takes the later of
# the two arcs for setup, so that copy reads setup 20 ps short on the
# partition's output, and the check must fail it.
tests/cases/abstract_view_slow.lib: tests/cases/abstract_view.tcl $(FLAT_BAD)_partition.v $(FLAT_BAD)_partition.spef
	env CELL_LIBS='$(FLAT_BAD_LIBS)' PARTITION_NETLIST=$(FLAT_BAD)_partition.v \
	  PARTITION_SPEF=$(FLAT_BAD)_partition.spef OUT=$(abspath $@) \
	  $(HIER_TIMER) -no_init -no_splash -exit tests/cases/abstract_view.tcl > $(CHECK_DIR)/abstract_view.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/abstract_view.log; exit 1; }
	sed -i '1s|^/\* generated-by: .*\*/$$|/* Generated by make $@ from tests/cases/abstract_view.tcl. */|' $@
	head -1 $@ | grep -q "^/\* Generated by make"

tests/cases/abstract_view_bad.lib: tests/cases/abstract_view_slow.lib scripts/view_margins.py
	python3 scripts/view_margins.py $< --setup 0 --hold 0 --early-output -20 --out $@

# The check must pass the small partition's own view and fail the copy with
# the 20 ps late arc, on that output's setup.
ABSTRACT_TEST_ENV = DESIGN=flat_top PARTITION=flat_partition PARTITION_CLOCKS=clk \
  TOP_NETLIST=$(FLAT_BAD)_top.v PARTITION_NETLIST=$(FLAT_BAD)_partition.v TOP_SPEF=$(FLAT_BAD)_top.spef \
  PARTITION_SPEF=$(FLAT_BAD)_partition.spef MACRO_LIBS= CORNER=slow CELL_LIBS='$(FLAT_BAD_LIBS)' \
  SDC=tests/cases/abstract.sdc

test-abstract-timing: tests/cases/abstract_view_slow.lib tests/cases/abstract_view_bad.lib
	@mkdir -p $(CHECK_DIR)/abstract
	@for view in slow bad; do \
	  env $(ABSTRACT_TEST_ENV) MODEL=view PARTITION_LIB=tests/cases/abstract_view_$$view.lib \
	    OUT=$(CHECK_DIR)/abstract/view_$$view.csv RESOLVED_SDC=$(CHECK_DIR)/abstract/$${view}_resolved.sdc \
	    $(HIER_TIMER) -no_init -no_splash -exit scripts/abstract_timing.tcl > $(CHECK_DIR)/abstract/view_$$view.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/abstract/view_$$view.log; exit 1; }; \
	  env $(ABSTRACT_TEST_ENV) MODEL=flat OUT=$(CHECK_DIR)/abstract/flat_$$view.csv \
	    RESOLVED_SDC=$(CHECK_DIR)/abstract/$${view}_resolved.sdc \
	    $(HIER_TIMER) -no_init -no_splash -exit scripts/abstract_timing.tcl > $(CHECK_DIR)/abstract/flat_$$view.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/abstract/flat_$$view.log; exit 1; }; \
	done
	@$(ABSTRACT_CHECK) --corner SS setup,hold $(CHECK_DIR)/abstract/flat_slow.csv $(CHECK_DIR)/abstract/view_slow.csv \
	  > $(CHECK_DIR)/abstract/good.log || { cat $(CHECK_DIR)/abstract/good.log; echo "compare_abstract failed the good view"; exit 1; }
	@if $(ABSTRACT_CHECK) --corner SS setup,hold $(CHECK_DIR)/abstract/flat_bad.csv $(CHECK_DIR)/abstract/view_bad.csv \
	  > $(CHECK_DIR)/abstract/bad.log; then \
	  echo "compare_abstract passed a bad view"; exit 1; \
	fi
	@grep -q "compare_abstract: FAIL SS u1 q setup: .*, -20\.[0-9] ps" $(CHECK_DIR)/abstract/bad.log \
	  || { cat $(CHECK_DIR)/abstract/bad.log; exit 1; }
	@echo "compare_abstract passes the good view and fails the bad one as it should"

# CELL ORIGINS
# The routed top's cells by origin, from the names that the layout scripts
# and the repair commands give to the cells they add.
CELL_ORIGINS := python3 scripts/cell_origins.py

cells-$(TOP): $(TOP_B)/finish/done.sha
	@mkdir -p $(CHECK_DIR)
	@$(CELL_ORIGINS) --synth $(TOP_B)/synth/$(TOP).v --final $(TOP_B)/final/$(TOP).v --blocks prs_engine \
	  > $(CHECK_DIR)/cells-$(TOP).log; status=$$?; cat $(CHECK_DIR)/cells-$(TOP).log; exit $$status

# The bad netlist holds a cell that no step of the flow names so, and must
# fail on it.
test-cell-origins:
	@mkdir -p $(CHECK_DIR)
	@if $(CELL_ORIGINS) --synth tests/cases/cell_origins_synth.v --final tests/cases/cell_origins_bad.v \
	  > $(CHECK_DIR)/cell_origins_bad.log; then \
	  echo "cell_origins passed a bad netlist"; exit 1; \
	fi
	@grep -q "1 cells of no known origin, such as stray_cell" $(CHECK_DIR)/cell_origins_bad.log
	@echo "cell_origins fails the bad netlist as it should"

# The group skew test reads the partition's abstract and timing views.
test-group-skew: $(BUILD)/prs_engine/views/done.sha

# ALL CHECKS
checks-$(DESIGN): scan-shift-$(DESIGN) xprop-$(DESIGN) cell-shares-$(DESIGN) utilization-$(DESIGN)
checks-$(TOP): scan-shift-$(TOP) xprop-$(TOP) xprop-netlist-$(TOP) cell-shares-$(TOP) channels-$(TOP) \
  scan-map-$(TOP) flat-timing-$(TOP) check-liberty-$(TOP) check-abstract-$(TOP) cells-$(TOP)
test-checks: test-scan-shift test-xprop test-cell-shares test-floorplan-targets test-scan-map \
  test-flat-timing test-group-skew test-liberty-ports test-cell-origins test-abstract-timing

.PHONY: cell-models scan-shift-$(DESIGN) scan-shift-$(TOP) test-scan-shift xprop-$(DESIGN) xprop-$(TOP) \
  xprop-netlist-$(TOP) test-xprop \
  cell-shares-$(DESIGN) cell-shares-$(TOP) test-cell-shares utilization-$(DESIGN) channels-$(TOP) \
  test-floorplan-targets scan-map-$(TOP) test-scan-map flat-timing-$(TOP) test-flat-timing check-liberty-$(TOP) test-liberty-ports check-abstract-$(TOP) test-abstract-timing cells-$(TOP) test-cell-origins \
  checks-$(DESIGN) \
  checks-$(TOP) test-checks
