# scan stitching, clock tree, routing and the final views, after placement
ROUTE_STAGES := scan_stitch cts route final
ROUTED_DEF := $(PNR_DIR)/routed.def
FINAL_DEF := $(PNR_DIR)/final.def
ROUTED_NETLIST := $(PNR_DIR)/final.v
SCAN_CHECK_RUN = CHECK_DEF=$(FINAL_DEF) $(PNR_RUN) scripts/scan_shift.tcl

.PHONY: cts route scan-check

cts: $(PNR_DIR)/cts.odb
route: $(FINAL_DEF)
scan-check: $(BUILD)/scan-check/passed

$(STAMPS)/route: $(PNR_DIR)/place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/place.odb $(SDC_FUNC) $(SDC_SHARED) flow/settings.tcl flow/common.tcl $(foreach stage,$(ROUTE_STAGES),flow/$(stage).tcl),$(PNR_VERSION) $(PNR_RUN) $(LIB_FILES_SS) $(LIB_FILES_FF))

$(PNR_DIR)/scan_stitch.odb: $(STAMPS)/route
$(PNR_DIR)/cts.odb: $(PNR_DIR)/scan_stitch.odb
$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb

$(ROUTED_DEF): $(PNR_DIR)/route.odb ;

$(FINAL_DEF) $(ROUTED_NETLIST) &: $(PNR_DIR)/route.odb
	RESULTS_DIR=$(PNR_DIR) $(PNR_RUN) flow/final.tcl > $(PNR_DIR)/final.log 2>&1 || { tail -30 $(PNR_DIR)/final.log; exit 1; }

$(STAMPS)/scan-check: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) scripts/scan_shift.tcl,$(SCAN_CHECK_RUN))

$(BUILD)/scan-check/passed: $(STAMPS)/scan-check
	@mkdir -p $(@D)
	$(SCAN_CHECK_RUN) > $(@D)/scan_shift.log 2>&1 || { grep -h '^FAIL\|^scan shift' $(@D)/scan_shift.log; exit 1; }
	@grep -h '^FAIL\|^scan shift' $(@D)/scan_shift.log
	@touch $@
