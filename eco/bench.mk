# RELEASE 1.2 BENCH
# The patched bench and the patched RTL come from the ECO tree. Each build
# pairs one bench with one RTL, and every run starts in the project's root,
# where the patched bench finds its cases under $(ECO_TREE)/tests/cases.
ECO_BENCH_DIR := $(BUILD)/eco-tb
ECO_BENCH_RUNS := $(BENCH_RUNS) test=random,seed=4 test=random,seed=5 test=workload,seed=2
ECO_SIM_RUNS := $(ECO_BENCH_RUNS)

eco_rtl_names := $(notdir $(sort $(wildcard rtl/*.v)))
eco_sram_models := sim/fakeregfile_64x64.v sim/fakeram_256x64.v
eco_bench_inputs := $(ECO_TREE)/done.sha $(BENCH_CELLS) $(eco_sram_models) $(BENCH_FILES) $(BENCH_INCLUDES) \
	$(sort $(wildcard rtl/*.v rtl/*.vh)) eco/bench.mk

# VERILATOR BUILDS
# $(1) build name, $(2) bench folder, $(3) RTL folder
define eco_bench_build
$(ECO_BENCH_DIR)/vl-$(1)/V$(BENCH_TOP): $(eco_bench_inputs)
	@mkdir -p $$(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(2) -I$(3) \
		--top-module $(BENCH_TOP) -Mdir $$(@D) -j $(BENCH_THREADS) \
		$(BENCH_CELLS) $(addprefix $(3)/,$(eco_rtl_names)) $(eco_sram_models) \
		$(2)/prs_ref.sv $(2)/prs_tb.sv > $$(@D).log 2>&1 || (tail -40 $$(@D).log; exit 1)
	@touch $$@
endef

$(eval $(call eco_bench_build,eco,$(ECO_TREE)/tb,$(ECO_TREE)/rtl))
$(eval $(call eco_bench_build,frozen-rtl,$(ECO_TREE)/tb,rtl))
$(eval $(call eco_bench_build,frozen-bench,tb,$(ECO_TREE)/rtl))

.PHONY: bench-eco bench-eco-frozen-rtl bench-frozen-eco-rtl bench-eco-sim

# PATCHED BENCH, PATCHED RTL
bench-eco: $(ECO_BENCH_DIR)/vl-eco/V$(BENCH_TOP)
	@rm -rf $(ECO_BENCH_DIR)/logs-eco
	$(call bench_loop,$<,$(ECO_BENCH_DIR)/logs-eco,$(ECO_BENCH_RUNS))

# PATCHED BENCH, FROZEN RTL
# The release 1.1 engine must fail, and only on XL stacks: on directed cases,
# which the bench names, and on the XL stacks of its random traffic. The
# directed run goes on past the usual ten errors, so that every failing case
# is named.
eco_frozen_rtl_runs := test=vectors,max_errors=1000 $(filter-out test=vectors,$(BENCH_RUNS))

bench-eco-frozen-rtl: $(ECO_BENCH_DIR)/vl-frozen-rtl/V$(BENCH_TOP)
	@rm -rf $(ECO_BENCH_DIR)/logs-frozen-rtl
	-$(call bench_loop,$<,$(ECO_BENCH_DIR)/logs-frozen-rtl,$(eco_frozen_rtl_runs))
	@python3 eco/bench_failures.py --expect-failure $(ECO_BENCH_DIR)/logs-frozen-rtl/*.log \
		> $(ECO_BENCH_DIR)/frozen-rtl.log; status=$$?; cat $(ECO_BENCH_DIR)/frozen-rtl.log; exit $$status

# FROZEN BENCH, PATCHED RTL
# The release 1.1 bench still expects label 15 to be popped like any other
# special label and the entry behind it to be looked up, so every stack whose
# parse reaches an XL can fail: its directed cases "special 15 above a hit"
# and "label 15 is special, 16 is looked up", random cases that draw 15, and
# random traffic, which draws 15 among the special labels. A failure on any
# other stack is a fault of the ECO.
bench-frozen-eco-rtl: $(ECO_BENCH_DIR)/vl-frozen-bench/V$(BENCH_TOP)
	@rm -rf $(ECO_BENCH_DIR)/logs-frozen-bench
	-$(call bench_loop,$<,$(ECO_BENCH_DIR)/logs-frozen-bench,$(BENCH_RUNS))
	@python3 eco/bench_failures.py $(ECO_BENCH_DIR)/logs-frozen-bench/*.log \
		> $(ECO_BENCH_DIR)/frozen-bench.log; status=$$?; cat $(ECO_BENCH_DIR)/frozen-bench.log; exit $$status

# FOUR-STATE SIMULATOR
$(ECO_BENCH_DIR)/bench.f: $(eco_bench_inputs)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_CELLS) $(addprefix $(ECO_TREE)/rtl/,$(eco_rtl_names)) $(eco_sram_models) \
		$(ECO_TREE)/tb/prs_ref.sv $(ECO_TREE)/tb/prs_tb.sv > $@

bench-eco-sim: $(ECO_BENCH_DIR)/bench.f
	@test -n "$(SIM_RUN)" || (echo "SIM_RUN is not set; include the tools make include"; exit 1)
	$(call bench_loop,$(SIM_RUN) -I$(ECO_TREE)/tb -I$(ECO_TREE)/rtl -f $< --top $(BENCH_TOP),$(ECO_BENCH_DIR)/logs-sim,$(ECO_SIM_RUNS))
