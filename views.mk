# PCC hand-off views of a final database

VIEW_THREADS ?= 2
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SOURCE = $(if $(filter eco,$(REVISION)),$(ECO_DIR),$(BUILD_DIR))
VIEW_DIR ?= $(VIEW_SOURCE)/views
VIEW_ENV = VIEW_DB=$(VIEW_SOURCE)/final.odb VIEW_DIR=$(VIEW_DIR) REVISION=$(REVISION)
VIEW_OPENROAD = openroad -threads $(VIEW_THREADS) -exit -no_init

.PHONY: views views-pair views-check views-faults views-flat

# Write every view, one session a step and a corner, then read each back
# ASAP7 has one set of extraction rules, so the TT and FF SPEF files are copies of the one extraction.
views:
	@mkdir -p $(VIEW_DIR)
	@test -s $(VIEW_SOURCE)/final.odb && test -s $(VIEW_SOURCE)/final.gds \
	    || { echo "views: $(VIEW_SOURCE) lacks final.odb or final.gds"; exit 1; }
	cp $(VIEW_SOURCE)/final.gds $(VIEW_DIR)/pcc.gds
	for step in abstract spef; do \
	    $(VIEW_ENV) VIEW_STEP=$$step $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/$$step.log 2>&1 \
	        || { tail -n 20 $(VIEW_DIR)/$$step.log; echo "views: $$step failed"; exit 1; }; \
	done
	cp $(VIEW_DIR)/pcc_SS.spef $(VIEW_DIR)/pcc_TT.spef
	cp $(VIEW_DIR)/pcc_SS.spef $(VIEW_DIR)/pcc_FF.spef
	for mode in $(VIEW_MODES); do \
	    $(VIEW_ENV) VIEW_STEP=sdc VIEW_MODE=$$mode $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/sdc_$$mode.log 2>&1 \
	        || { tail -n 20 $(VIEW_DIR)/sdc_$$mode.log; echo "views: $$mode constraints failed"; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	    $(VIEW_ENV) VIEW_STEP=model VIEW_CORNER=$$corner $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/model_$$corner.log 2>&1 \
	        || { tail -n 20 $(VIEW_DIR)/model_$$corner.log; echo "views: $$corner model failed"; exit 1; }; \
	done
	$(MAKE) views-pair
	$(MAKE) views-check
	@echo "views: written to $(VIEW_DIR)"

# Write each corner's early and late model with the block's derates, from the tool's model and flat timing
# One OpenROAD session a corner, each about 5 GB and eight minutes.
views-pair:
	@mkdir -p $(VIEW_DIR)/pair
	for corner in $(VIEW_CORNERS); do \
	    echo "views-pair: measuring $$corner, log in $(VIEW_DIR)/pair/measure_$$corner.log"; \
	    $(VIEW_ENV) VIEW_CORNER=$$corner PAIR_DIR=$(VIEW_DIR)/pair $(VIEW_OPENROAD) scripts/views/measure_pair.tcl \
	        > $(VIEW_DIR)/pair/measure_$$corner.log 2>&1 \
	        || { tail -n 20 $(VIEW_DIR)/pair/measure_$$corner.log; echo "views-pair: $$corner failed"; exit 1; }; \
	    python3 scripts/views/write_pair.py $$corner $(VIEW_DIR) || exit 1; \
	done

# Read each view back in the tool that consumes it
views-check:
	VIEW_DIR=$(VIEW_DIR) $(VIEW_OPENROAD) scripts/views/check_lef.tcl
	for corner in $(VIEW_CORNERS); do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner sta -no_splash -exit scripts/views/check_lib.tcl || exit 1; \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner sta -no_splash -exit scripts/views/check_pair.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$$mode sta -no_splash -exit scripts/views/check_netlist.tcl || exit 1; \
	done

# Break a copy of each view in turn and check that its read-back fails
views-faults:
	VIEW_DIR=$(VIEW_DIR) FAULT_DIR=$(VIEW_SOURCE)/view_faults VIEW_THREADS=$(VIEW_THREADS) bash scripts/views/faults.sh

# Compare each corner's timing models with flat timing of the final database, port by port
# The tool's model and flat timing both time the data ports with the neutral budgets of
# scripts/views/slack_common.tcl. The tool's model must match flat timing without derates within the
# tolerance, since write_timing_model leaves the derates out; the gap to flat timing with the block's
# derates is printed, not judged. The pair, read as a top reads it, must match flat timing with the
# derates at other budgets and at loads between the points where it was measured. One OpenROAD session a
# corner, each about 5 GB and seven minutes.
VIEW_FLAT_TOLERANCE_PS ?= 2
VIEW_PAIR_LOADS = 2 4 8 16 32 64
VIEW_SLACK_ENV = VIEW_DIR=$(VIEW_DIR) REVISION=$(REVISION) SLACK_DIR=$(VIEW_DIR)/slack PAIR_LOADS="$(VIEW_PAIR_LOADS)"
views-flat:
	@mkdir -p $(VIEW_DIR)/slack
	for corner in $(VIEW_CORNERS); do \
	    echo "views-flat: flat timing at $$corner, log in $(VIEW_DIR)/slack/flat_$$corner.log"; \
	    $(VIEW_ENV) $(VIEW_SLACK_ENV) VIEW_CORNER=$$corner $(VIEW_OPENROAD) scripts/views/flat_slack.tcl \
	        > $(VIEW_DIR)/slack/flat_$$corner.log 2>&1 || { tail -n 20 $(VIEW_DIR)/slack/flat_$$corner.log; exit 1; }; \
	    $(VIEW_SLACK_ENV) VIEW_CORNER=$$corner sta -no_splash -exit scripts/views/model_slack.tcl || exit 1; \
	    $(VIEW_SLACK_ENV) VIEW_CORNER=$$corner sta -no_splash -exit scripts/views/pair_slack.tcl || exit 1; \
	done
	status=0; slack=$(VIEW_DIR)/slack; for corner in $(VIEW_CORNERS); do \
	    echo "views-flat: $$corner model against flat timing without derates"; \
	    python3 scripts/views/compare_slack.py $$slack/flat_$$corner.txt $$slack/model_$$corner.txt \
	        $(VIEW_FLAT_TOLERANCE_PS) || status=1; \
	    echo "views-flat: $$corner model against flat timing with the block's derates"; \
	    python3 scripts/views/compare_slack.py $$slack/flat_derated_$$corner.txt $$slack/model_$$corner.txt \
	        report || status=1; \
	    for load in $(VIEW_PAIR_LOADS); do \
	        echo "views-flat: $$corner pair against flat timing with the block's derates, $$load fF"; \
	        python3 scripts/views/compare_slack.py $$slack/flat_pair_$${corner}_$$load.txt \
	            $$slack/pair_$${corner}_$$load.txt $(VIEW_FLAT_TOLERANCE_PS) || status=1; \
	    done; \
	    echo "views-flat: $$corner pair under the top's derates with the instance at 1.0, against no derate"; \
	    python3 scripts/views/compare_slack.py $$slack/pair_no_derate_$$corner.txt \
	        $$slack/pair_$${corner}_$(firstword $(VIEW_PAIR_LOADS)).txt 0.01 || status=1; \
	    echo "views-flat: $$corner pair under the top's derates alone, against no derate"; \
	    python3 scripts/views/compare_slack.py $$slack/pair_no_derate_$$corner.txt \
	        $$slack/pair_top_derate_$$corner.txt report || status=1; \
	done; exit $$status
