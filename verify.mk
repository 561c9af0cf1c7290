# Verification targets

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
UNITS = regen softmap accum replica solver infra

.PHONY: hold-margin model cases-check unit fourstate random-start bench-ci early-ci floorplan-ci picture picture-routed own-checks power-sources power-sources-check outline pin-order signoff signoff-base ci

# Run the model self-tests
model:
	@for unit in regen softmap accum replica solver; do \
	    echo "model: $$unit"; \
	    python3 model/$$unit.py > $(BUILD_DIR)/model_$$unit.log 2>&1 || { tail -n 20 $(BUILD_DIR)/model_$$unit.log; echo "model: $$unit FAILED"; exit 1; }; \
	done
	@echo "model: all self-tests passed"

# Check that the committed bench vectors come from the committed model
# Both generators write into one fresh folder, so that a case that no generator writes also differs.
cases-check:
	@mkdir -p $(BUILD_DIR)
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen.py --out $(BUILD_DIR)/cases
	python3 tests/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r -q tests/cases $(BUILD_DIR)/cases
	@echo "cases-check: tests/cases matches model/gen.py and tests/gen_cases.py"

# Run every unit bench
unit:
	@for unit in $(UNITS); do \
	    echo "unit: $$unit"; \
	    bash tests/unit/$$unit/run.sh > $(BUILD_DIR)/unit_$$unit.log 2>&1 || { tail -n 30 $(BUILD_DIR)/unit_$$unit.log; echo "unit: $$unit FAILED"; exit 1; }; \
	done
	@echo "unit: all unit benches passed"

# Check that no control output is unknown after reset
fourstate:
	bash tests/fourstate/run.sh

# Run every bench run on the RTL from random starts (about 30 minutes to build)
random-start:
	bash scripts/random_start/run.sh

# Run the bench, coverage and mutants through sign-off
bench-ci:
	signoff run signoff/pcc.toml --only $(SIGNOFF_CI_CHECKS) $(if $(SIGNOFF_CI_JOBS),-j $(SIGNOFF_CI_JOBS)) --out build/signoff/ci_bench

# Judge the constraints and taps on the stitched database, beside the placement gate
early-ci: stitch
	signoff run signoff/pcc.toml --early $(BUILD_DIR)/stitch.odb -j $(THREADS) --out build/signoff/ci_early

# Run the CI checks side by side
# The bench, coverage and mutants (about 19 minutes at four jobs, most of it the mutants) run beside the
# flow to global placement, and once the scan chains are stitched the placement gate, the stitched
# database's gate and the early sign-off run share that database. Output is kept per target. At six jobs
# the mutants ended in 15 minutes but slowed synthesis and global placement by about 170 s (run ci_r14),
# so four stay.
CI_JOBS ?= 5
CI_THREADS ?= 8
CI_SIGNOFF_JOBS ?= 4
ci:
	@mkdir -p $(BUILD_DIR)
	$(MAKE) -j $(CI_JOBS) --output-sync=target THREADS=$(CI_THREADS) SIGNOFF_CI_JOBS=$(CI_SIGNOFF_JOBS) \
	    model cases-check fourstate bench-ci flow-ci early-ci floorplan-ci
	@echo "ci: passed"

# Hold the legalized global placement to the floorplan and scan targets, projecting the growth to routing
floorplan-ci: legal
	CHECK_DB=$(BUILD_DIR)/legal.odb CHECK_STAGE=stitched $(OPENROAD) scripts/check_floorplan.tcl

# Draw the placed design, registers coloured by unit
picture: place
	LAYOUT_DB=$(BUILD_DIR)/place.odb LAYOUT_CSV=$(BUILD_DIR)/layout_boxes.csv $(OPENROAD) scripts/layout_boxes.tcl
	LAYOUT_CSV=$(BUILD_DIR)/layout_boxes.csv LAYOUT_PNG=runs/placed.png $(PYTHON_EXE) scripts/layout_png.py

# Draw the routed block
picture-routed: drt
	LAYOUT_DB=$(BUILD_DIR)/drt.odb LAYOUT_CSV=$(BUILD_DIR)/layout_boxes_drt.csv $(OPENROAD) scripts/layout_boxes.tcl
	LAYOUT_CSV=$(BUILD_DIR)/layout_boxes_drt.csv LAYOUT_PNG=runs/routed.png $(PYTHON_EXE) scripts/layout_png.py

# Write the bump feed points of each rail from the power grid
power-sources: pdn
	SOURCES_OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Check that the committed feed points are those of the built grid
power-sources-check: pdn
	SOURCES_OUT=$(BUILD_DIR)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	diff -q signoff/power_sources.toml $(BUILD_DIR)/power_sources.toml
	@echo "power-sources-check: signoff/power_sources.toml matches the grid"

# Write the outline and pin positions of the final database, and the pin order table from them
outline: final
	OUTLINE_OUT=doc/outline.csv $(OPENROAD) scripts/outline.tcl
	$(MAKE) pin-order

pin-order:
	python3 scripts/pin_order.py --outline doc/outline.csv --out doc/pin_order.inc

# Compare hold slack at global routing with the extraction of the routed database
hold-margin: grt rcx
	HOLD_DB=$(BUILD_DIR)/grt.odb HOLD_OUT=$(BUILD_DIR)/hold_grt.txt $(OPENROAD) scripts/hold_margin/endpoints.tcl
	HOLD_DB=$(BUILD_DIR)/drt.odb HOLD_SPEF=$(BUILD_DIR)/drt.spef HOLD_OUT=$(BUILD_DIR)/hold_drt.txt \
	    $(OPENROAD) scripts/hold_margin/endpoints.tcl
	python3 scripts/hold_margin/compare.py $(BUILD_DIR)/hold_grt.txt $(BUILD_DIR)/hold_drt.txt

# Run the project's own checks on the final database
# The figures read the extraction of the routed database that the final one fills, whose wires it keeps.
FINAL_SPEF = $(BUILD_DIR)/$(if $(filter drt,$(FINAL_SOURCE)),drt,eco).spef
own-checks: gds rcx
	$(MAKE) fourstate
	SCAN_DB=$(BUILD_DIR)/final.odb bash scripts/scan_shift/run.sh
	$(MAKE) figures FIGURE_DB=$(BUILD_DIR)/final.odb SPEF=$(FINAL_SPEF)

# Rebuild the block to GDS and run the whole sign-off and the own checks, then the same for the 1.0 GHz revision
# The own checks and the revision run whatever the base's verdict, and the target then fails if either failed.
signoff: gds power-sources-check
	status=0; signoff run signoff/pcc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# Sign off the base alone
signoff-base: gds power-sources-check
	status=0; signoff run signoff/pcc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status
