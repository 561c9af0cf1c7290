# PCC implementation flow

BUILD_DIR ?= build/pcc
RTL_DIR ?= rtl
# Threads per stage, pinned to the counts that built the signed-off database, so that a rebuild repeats it
THREADS ?= 8
GRT_THREADS ?= 12
DRT_THREADS ?= 14
RCX_THREADS ?= 12

RTL_FILES = $(RTL_DIR)/pcc_pkg.sv $(filter-out $(RTL_DIR)/pcc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SETTINGS = flow/config.tcl flow/sdc/pcc.sdc
OPENROAD = openroad -threads $(THREADS) -exit -no_init
OPENROAD_AT = openroad -threads $(1) -exit -no_init
export BUILD_DIR

# Run a stage when the content of its inputs differs from its stamp.
# $(1) stage, $(2) input files and stamps, $(3) command, $(4) output that must exist
define stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$( (echo $(2); cat $(2)) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD_DIR)/$(1).stamp ] && [ -f $(4) ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, kept $(4)"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).stamp; \
	    echo "$(1): running, log in $(BUILD_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    $(3) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -n 20 $(BUILD_DIR)/$(1).log; echo "$(1): failed"; exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(BUILD_DIR)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan pdn ir scan global stitch legal place place-report cts grt drt rcx eco eco_route final gds floorplan-check flow-ci clean

synth:
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl flow/config.tcl,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,$(BUILD_DIR)/synth.v)

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/synth.v flow/floorplan.tcl $(SETTINGS),$(OPENROAD) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.odb)

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/floorplan.stamp flow/pdn.tcl $(SETTINGS),$(OPENROAD) flow/pdn.tcl,$(BUILD_DIR)/pdn.odb)

ir: pdn
	$(call stage,ir,$(BUILD_DIR)/pdn.stamp flow/ir.tcl flow/bumps.tcl $(SETTINGS),$(OPENROAD) flow/ir.tcl,$(BUILD_DIR)/ir_pdn.txt)
	@cat $(BUILD_DIR)/ir_pdn.txt

scan: pdn
	$(call stage,scan,$(BUILD_DIR)/pdn.stamp flow/scan.tcl $(SETTINGS),$(OPENROAD) flow/scan.tcl,$(BUILD_DIR)/scan.odb)

global: scan
	$(call stage,global,$(BUILD_DIR)/scan.stamp flow/global.tcl $(SETTINGS),$(OPENROAD) flow/global.tcl,$(BUILD_DIR)/global.odb)

stitch: global
	$(call stage,stitch,$(BUILD_DIR)/global.stamp flow/stitch.tcl flow/scan_procs.tcl $(SETTINGS),$(OPENROAD) flow/stitch.tcl,$(BUILD_DIR)/stitch.odb)

# Legalize the stitched placement for CI's placement gate; the flow goes on from stitch to place
legal: stitch
	$(call stage,legal,$(BUILD_DIR)/stitch.stamp flow/legal.tcl $(SETTINGS),$(OPENROAD) flow/legal.tcl,$(BUILD_DIR)/legal.odb)

place: stitch
	$(call stage,place,$(BUILD_DIR)/stitch.stamp flow/place.tcl $(SETTINGS),$(OPENROAD) flow/place.tcl,$(BUILD_DIR)/place.odb)

# Report the placement; the tree stage waits for it, and CI's placement gate does not
place-report: place
	$(call stage,place_report,$(BUILD_DIR)/place.stamp flow/place_report.tcl $(SETTINGS),$(OPENROAD) flow/place_report.tcl,$(BUILD_DIR)/place_report.txt)
	@cat $(BUILD_DIR)/place_report.txt

cts: place place-report
	$(call stage,cts,$(BUILD_DIR)/place.stamp flow/cts.tcl flow/corners.tcl flow/balance.tcl $(SETTINGS),$(OPENROAD) flow/cts.tcl,$(BUILD_DIR)/cts.odb)
	@cat $(BUILD_DIR)/cts_report.txt

grt: cts
	$(call stage,grt,$(BUILD_DIR)/cts.stamp flow/grt.tcl flow/corners.tcl $(SETTINGS),$(call OPENROAD_AT,$(GRT_THREADS)) flow/grt.tcl,$(BUILD_DIR)/grt.odb)
	@cat $(BUILD_DIR)/grt_report.txt

drt: grt
	$(call stage,drt,$(BUILD_DIR)/grt.stamp flow/drt.tcl $(SETTINGS),$(call OPENROAD_AT,$(DRT_THREADS)) flow/drt.tcl,$(BUILD_DIR)/drt.odb)

rcx: drt
	$(call stage,rcx,$(BUILD_DIR)/drt.stamp flow/rcx.tcl flow/extract.tcl flow/corners.tcl $(SETTINGS),$(call OPENROAD_AT,$(RCX_THREADS)) flow/rcx.tcl,$(BUILD_DIR)/drt.spef)
	@cat $(BUILD_DIR)/rcx_report.txt

eco: rcx
	$(call stage,eco,$(BUILD_DIR)/rcx.stamp flow/eco.tcl flow/hold_scope.tcl flow/corners.tcl $(SETTINGS),$(OPENROAD) flow/eco.tcl,$(BUILD_DIR)/eco.odb)

eco_route: eco
	$(call stage,eco_route,$(BUILD_DIR)/eco.stamp flow/eco_route.tcl flow/eco_route_procs.tcl flow/extract.tcl flow/corners.tcl $(SETTINGS),$(call OPENROAD_AT,$(DRT_THREADS)) flow/eco_route.tcl,$(BUILD_DIR)/eco_route.odb)
	@cat $(BUILD_DIR)/rcx_report.txt $(BUILD_DIR)/eco_report.txt

# Take the final database from the ECO's routing, which ends without violations since eco_r5
# FINAL_SOURCE=drt takes it from detailed routing, without the post-route repair.
FINAL_SOURCE ?= eco_route
export FINAL_SOURCE
final: $(FINAL_SOURCE)
	$(call stage,final,$(BUILD_DIR)/$(FINAL_SOURCE).stamp flow/final.tcl $(SETTINGS),$(OPENROAD) flow/final.tcl,$(BUILD_DIR)/final.odb)

gds: final
	$(call stage,gds,$(BUILD_DIR)/final.stamp flow/gds.sh,flow/gds.sh,$(BUILD_DIR)/final.gds)

# Hold the final database to the floorplan and scan targets, measuring the utilization
floorplan-check: final
	CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

flow-ci: stitch
	$(OPENROAD) flow/ci_check.tcl

clean:
	rm -rf $(BUILD_DIR)
include verify.mk
include figures.mk
include eco1g.mk
include views.mk
