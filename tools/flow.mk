# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= high
SYNTH_SCRIPT := tools/synth.tcl

define run_synth
	env $(FLOW_ENV) OUT_DIR=$(abspath $(1)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  RTL_FILES='$(abspath $(RTL_FILES))' \
	  RTL_INCLUDE=$(abspath rtl) SYNTH_LIBS='$(SYNTH_LIBS)' \
	  $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) > $(abspath $(1))/synth.log 2>&1 && \
	! grep -H "SDC-00[0-9]" $(1)/synth.log
endef

# LAYOUT
PNR_TOOL := laypnr
PNR_HOOKS := $(abspath $(wildcard tools/pnr_hooks.tcl))

# TIMING ACROSS THE HIERARCHY
# Flat timing and the check of the partition's abstract read the partition's
# SPEF under each instance (read_spef -path) and the top's SPEF over it. sta
# 3.1.0 then keeps, for each net that crosses a partition's edge, the wires of
# one side only: report_parasitic_annotation finds 3,380 partially
# unannotated drivers in the flat top, and the top's clock leaves and every
# partition output lose their top wires. The router's timer joins the two
# and finds every driver annotated, so these checks run in it.
HIER_TIMER := $(PNR_TOOL)

define run_pnr
	env $(FLOW_ENV) $(4) RESULT_DIR=$(abspath $(1)) REPORT_DIR=$(abspath $(1)) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(abspath $(1))/$(2).log \
	  $(abspath $(3)) > /dev/null
endef

# The timer prints these where a constraint names nothing: a port, pin,
# cell, net or clock that is not found, or an exception left empty.
PNR_UNMATCHED := STA-0349|STA-0363|STA-0366|STA-0471|STA-0473|not found|does nothing
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

# EQUIVALENCE
EQ_TOOL := eqcheck
EQ_BUDGET_S ?= 900

# The job runs in the real build folder, since the checker refuses a path
# through a link, with its inputs one folder below. Scan is held off: the
# enable is tied low and the scan outputs leave both designs.
define run_eq
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) -I rtl -D PRS_NUM_CONTEXTS=$(NUM_CONTEXTS) \
	  $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	sed -e '/^ *$(SCAN_OUT_PORT),$$/d' -e 's/^ *output \(.*\) $(SCAN_OUT_PORT);/ wire \1 $(SCAN_OUT_PORT);/' \
	  -e '/^ *TAPCELL_/d' $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {$(SCAN_ENABLE_PORT): 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eq.log" > $(1)/job.yaml
	cd $(1) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; exit $$status
endef
comma := ,
space := $(subst ,, )

# SIMULATION
# Compile-and-run command of the four-state simulator, used by the bench's
# make fragment.
SIM_RUN := poppy sim
