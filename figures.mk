# Own figures on a finished database

FIGURE_DB ?= $(BUILD_DIR)/final.odb
FIGURE_DIR ?= build/figures
FIGURE_CORNER ?= SS
FIGURE_MODE ?= func
FIGURE_THREADS ?= 2
REVISION ?= base
FIGURE_ENV = FIGURE_DB=$(FIGURE_DB) FIGURE_DIR=$(FIGURE_DIR) FIGURE_CORNER=$(FIGURE_CORNER) \
	FIGURE_MODE=$(FIGURE_MODE) FIGURE_THREADS=$(FIGURE_THREADS) REVISION=$(REVISION) $(if $(SPEF),SPEF=$(SPEF))
FIGURE_OPENROAD = $(FIGURE_ENV) openroad -threads $(FIGURE_THREADS) -exit -no_init

.PHONY: figures figure-utilization figure-slvt-share figure-clock-skew figure-idle-power

figure-utilization:
	$(FIGURE_OPENROAD) scripts/figures/utilization.tcl

figure-slvt-share:
	$(FIGURE_OPENROAD) scripts/figures/slvt_share.tcl

figure-clock-skew:
	$(FIGURE_OPENROAD) scripts/figures/clock_skew.tcl

figure-idle-power:
	$(FIGURE_ENV) python3 scripts/figures/idle_power_share.py

# Run the figures one after another and list them
# Each OpenROAD run takes two threads and the simulator build two jobs, so the figures never run in parallel.
.NOTPARALLEL: figures
figures: figure-utilization figure-slvt-share figure-clock-skew figure-idle-power
	@cat $(FIGURE_DIR)/utilization.txt $(FIGURE_DIR)/slvt_share.txt $(FIGURE_DIR)/clock_skew.txt \
	    $(FIGURE_DIR)/idle_power_share.txt
