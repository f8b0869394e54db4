# A run of the router's tool on the top outside the stage rules: $(1) result
# folder, $(2) log name, $(3) script, $(4) further environment, which comes
# after the top's own and so overrides it.
define run_top_pnr
	env $(TOP_ENV) $(4) RESULT_DIR=$(abspath $(1)) REPORT_DIR=$(abspath $(1)) PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(abspath $(1))/$(2).log $(abspath $(3)) > /dev/null
endef
