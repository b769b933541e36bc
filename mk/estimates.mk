# Estimates on the placed top, ahead of its clock tree

ESTIMATE_STAGE ?= 3_place

.PHONY: top-sram-hold

# Count the SRAM inputs that miss hold at FF with ideal clocks
top-sram-hold:
	$(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" run RUN_SCRIPT=$(CURDIR)/scripts/sram_hold_estimate.tcl \
		RUN_LOG_NAME_STEM=sram_hold ESTIMATE_DB=$(TOP_RESULTS)/$(ESTIMATE_STAGE).odb \
		ESTIMATE_SDC=$(CURDIR)/constraints/sgr_top.func.sdc
