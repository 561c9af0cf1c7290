# PCC 1.0 GHz ECO revision

ECO_DIR ?= build/pcc_eco
ECO_ROUND ?= 1
ECO_THREADS ?= 2
ECO_STAGE = eco1g_r$(ECO_ROUND)
ECO_LAST = eco1g_r$(shell expr $(ECO_ROUND) - 1)
ECO_START_DB = $(if $(filter 1,$(ECO_ROUND)),$(BUILD_DIR)/final.odb,$(ECO_DIR)/$(ECO_LAST).odb)
ECO_START_SPEF = $(if $(filter 1,$(ECO_ROUND)),$(FINAL_SPEF),$(ECO_DIR)/$(ECO_LAST).spef)
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_ROUND=$(ECO_ROUND) ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF)

.PHONY: eco1g eco1g-report eco1g-placed eco1g-final eco1g-figures

# Run one round of the ECO on the base's final database or the last round's
eco1g:
	@mkdir -p $(ECO_DIR)
	@echo "eco1g: round $(ECO_ROUND) from $(ECO_START_DB), log in $(ECO_DIR)/$(ECO_STAGE).log"
	$(ECO_ENV) openroad -threads $(ECO_THREADS) -exit -no_init flow/eco1g.tcl > $(ECO_DIR)/$(ECO_STAGE).log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/$(ECO_STAGE).log; echo "eco1g: round $(ECO_ROUND) failed"; exit 1; }
	@cat $(ECO_DIR)/$(ECO_STAGE)_report.txt

# Run the round script partly: $(1) target, $(2) environment switch, $(3) log suffix
define eco_partial
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(2)=1 openroad -threads $(ECO_THREADS) -exit -no_init flow/eco1g.tcl \
	    > $(ECO_DIR)/$(ECO_STAGE)_$(3).log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/$(ECO_STAGE)_$(3).log; echo "$(1): failed"; exit 1; }
	@cat $(ECO_DIR)/$(ECO_STAGE)_report.txt
endef

# Time the start at 1.0 ns without repairing it
eco1g-report:
	$(call eco_partial,eco1g-report,ECO_REPORT_ONLY,timing)

# Run one round up to its placement and judge it on the estimate, without routing
# Routing a round needs the memory of a detailed route; this trial fits beside other runs.
eco1g-placed:
	$(call eco_partial,eco1g-placed,ECO_PLACED_ONLY,placed)

# Fill the last round and stream it out, as the base's final stage does
eco1g-final:
	BUILD_DIR=$(ECO_DIR) FINAL_SOURCE=$(ECO_STAGE) openroad -threads $(ECO_THREADS) -exit -no_init flow/final.tcl \
	    > $(ECO_DIR)/final.log 2>&1 || { tail -n 20 $(ECO_DIR)/final.log; echo "eco1g-final: failed"; exit 1; }
	BUILD_DIR=$(ECO_DIR) flow/gds.sh

# Measure the own figures on the filled ECO database at 1.0 ns
eco1g-figures:
	$(MAKE) figures REVISION=eco FIGURE_DB=$(ECO_DIR)/final.odb SPEF=$(ECO_DIR)/$(ECO_STAGE).spef \
	    FIGURE_DIR=$(ECO_DIR)/figures
	ECO_CHANGES=$(ECO_DIR)/$(ECO_STAGE)_changes.csv FIGURE_DIR=$(ECO_DIR)/figures tclsh scripts/figures/eco_change_share.tcl
