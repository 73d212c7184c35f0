# scan stitching, clock tree, routing and the final views, after placement
ROUTE_STAGES := cts route eco final
ROUTED_DEF := $(PNR_DIR)/routed.def
FINAL_DEF := $(PNR_DIR)/final.def
ROUTED_NETLIST := $(PNR_DIR)/final.v
SCAN_CHECK_RUN = CHECK_DEF=$(FINAL_DEF) $(PNR_RUN) scripts/scan_shift.tcl
FINAL_GDS := $(PNR_DIR)/final.gds
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the layout tool's own Python, which has the klayout module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_RUN = GDS_DEF=$(FINAL_DEF) GDS_FILE=$(FINAL_GDS) GDS_CELLS="$(GDS_CELLS)" $(LAYOUT_PYTHON) flow/gds.py
LAYOUT_CHECK_DEF ?= $(FINAL_DEF)
LAYOUT_CHECK_RUN = CHECK_DEF=$(LAYOUT_CHECK_DEF) $(PNR_RUN) scripts/check_layout.tcl

.PHONY: cts route gds scan-check check-layout check-chains chain-faults

cts: $(PNR_DIR)/cts.odb
route: $(FINAL_DEF)
gds: $(FINAL_GDS)
scan-check: $(BUILD)/scan-check/passed
check-layout: $(BUILD)/check-layout/passed

$(STAMPS)/route: $(PNR_DIR)/spares.odb FORCE
	$(call content_stamp,$(PNR_DIR)/spares.odb $(SDC_FUNC) $(SDC_SHARED) $(FLOW_SETTINGS) flow/common.tcl flow/scan_stitch.tcl $(foreach stage,$(ROUTE_STAGES),flow/$(stage).tcl),$(PNR_VERSION) $(PNR_RUN) $(PNR_HOLD_REPAIR_OPTIONS) $(LIB_FILES_SS) $(LIB_FILES_FF))

$(PNR_DIR)/cts.odb: $(STAMPS)/route
$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb
$(PNR_DIR)/eco.odb: $(PNR_DIR)/route.odb

$(ROUTED_DEF): $(PNR_DIR)/eco.odb ;

$(FINAL_DEF) $(ROUTED_NETLIST) &: $(PNR_DIR)/eco.odb
	RESULTS_DIR=$(PNR_DIR) $(PNR_RUN) flow/final.tcl > $(PNR_DIR)/final.log 2>&1 || { tail -30 $(PNR_DIR)/final.log; exit 1; }
	@grep -h '^final:\|^eco: .*ahead of' $(PNR_DIR)/final.log $(PNR_DIR)/eco.log
	@! grep -q '^eco: .*ahead of.*, under' $(PNR_DIR)/eco.log || grep -q '^macro_clock_lead ' signoff/pending || \
	  { echo "a macro clock leads its registers by less than the floor at FF, and signoff/pending does not list macro_clock_lead"; exit 1; }

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(GDS_RUN) > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	@grep -h '^gds:' $(PNR_DIR)/gds.log

$(STAMPS)/scan-check: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) scripts/scan_shift.tcl,$(SCAN_CHECK_RUN))

$(BUILD)/scan-check/passed: $(STAMPS)/scan-check
	@mkdir -p $(@D)
	$(SCAN_CHECK_RUN) > $(@D)/scan_shift.log 2>&1 || { grep -h '^FAIL\|^scan shift' $(@D)/scan_shift.log; exit 1; }
	@grep -h '^FAIL\|^scan shift' $(@D)/scan_shift.log
	@touch $@

# the floorplan check again on the routed layout, its chain items included
CHAIN_CHECK_RUN = CHECK_DEF=$(FINAL_DEF) CHECK_CHAINS=1 CHECK_SPARES=1 $(PNR_RUN) scripts/check_floorplan.tcl

check-chains: $(BUILD)/check-chains/passed

$(STAMPS)/check-chains: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) scripts/check_floorplan.tcl $(FLOW_SETTINGS) flow/common.tcl,$(CHAIN_CHECK_RUN))

$(BUILD)/check-chains/passed: $(STAMPS)/check-chains
	@mkdir -p $(@D)
	$(CHAIN_CHECK_RUN) > $(@D)/check_floorplan.log 2>&1 || { grep -h '^FAIL\|^check_floorplan' $(@D)/check_floorplan.log || tail -20 $(@D)/check_floorplan.log; exit 1; }
	@grep -h '^SKIP\|^FAIL\|^PASS scan\|^PASS chains\|^PASS spares\|^check_floorplan' $(@D)/check_floorplan.log
	@grep -q '^PASS chains' $(@D)/check_floorplan.log || { echo "the chain items did not run"; exit 1; }
	@test $$(grep -c '^PASS spares' $(@D)/check_floorplan.log) -eq 2 || { echo "the spare items did not run"; exit 1; }
	@touch $@

# A broken copy of the routed layout (one SI pin of chain 3 cut) that the
# scan chain check, the floorplan check's chain items and the scan shift
# simulation must each fail on. The simulation runs the broken netlist
# against the chains of the whole one.
CHAIN_FAULT_DIR := $(BUILD)/chain-faults

chain-faults: $(CHAIN_FAULT_DIR)/passed

$(STAMPS)/chain-faults: $(FINAL_DEF) $(ROUTED_NETLIST) FORCE
	$(call content_stamp,$(FINAL_DEF) $(ROUTED_NETLIST) scripts/break_chain.tcl scripts/scan_shift.tcl scripts/check_floorplan.tcl scripts/scan_chains.tcl scripts/cell_models.tcl $(SCAN_BENCH) $(SIM_MODELS),$(PNR_VERSION) $(PNR_RUN) $(SIM_VERSION) $(SCAN_SIM_RUN))

$(CHAIN_FAULT_DIR)/passed: $(STAMPS)/chain-faults
	rm -rf $(@D)
	mkdir -p $(@D)
	CHECK_DEF=$(FINAL_DEF) BROKEN_DEF=$(@D)/broken.def BROKEN_NETLIST=$(@D)/broken.v $(PNR_RUN) scripts/break_chain.tcl > $(@D)/break.log 2>&1 || { tail -20 $(@D)/break.log; exit 1; }
	@grep -h '^break chain:' $(@D)/break.log
	@if CHECK_DEF=$(@D)/broken.def $(PNR_RUN) scripts/scan_shift.tcl > $(@D)/scan_shift.log 2>&1; then \
	  echo "chain faults: the scan chain check passes the broken chain"; exit 1; fi
	@grep -h '^FAIL chain_3 ' $(@D)/scan_shift.log || { echo "chain faults: the scan chain check failed, but not on chain 3"; tail -5 $(@D)/scan_shift.log; exit 1; }
	@if CHECK_DEF=$(@D)/broken.def CHECK_CHAINS=1 $(PNR_RUN) scripts/check_floorplan.tcl > $(@D)/check_floorplan.log 2>&1; then \
	  echo "chain faults: the floorplan check passes the broken chain"; exit 1; fi
	@grep -h '^FAIL chains .*chain 3 ' $(@D)/check_floorplan.log || { echo "chain faults: the floorplan check failed, but not on chain 3"; tail -5 $(@D)/check_floorplan.log; exit 1; }
	@if $(MAKE) --no-print-directory scan-sim SCAN_SIM_NETLIST=$(@D)/broken.v SCAN_CHAINS_NETLIST=$(ROUTED_NETLIST) \
	  SCAN_SIM_DIR=$(@D)/scan-sim SCAN_SIM_STAMP=$(@D)/scan-sim.stamp > $(@D)/scan_sim.out 2>&1; then \
	  echo "chain faults: the scan shift simulation passes the broken chain"; exit 1; fi
	@grep -h '^chain 3:' $(@D)/scan-sim/scan_sim.log | grep -v 'passed' || { echo "chain faults: the simulation did not fail on chain 3"; tail -5 $(@D)/scan_sim.out; exit 1; }
	@echo "chain faults: the scan chain check, the floorplan check and the scan shift simulation each fail on the broken chain"
	@touch $@

# A copy of the routed layout with one spare group taken out, which the
# floorplan check's reach item must fail on.
SPARE_FAULT_DIR := $(BUILD)/spare-faults

.PHONY: spare-faults

spare-faults: $(SPARE_FAULT_DIR)/passed

$(STAMPS)/spare-faults: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) scripts/break_spares.tcl scripts/check_floorplan.tcl $(FLOW_SETTINGS) flow/common.tcl,$(PNR_VERSION) $(PNR_RUN))

$(SPARE_FAULT_DIR)/passed: $(STAMPS)/spare-faults
	rm -rf $(@D)
	mkdir -p $(@D)
	CHECK_DEF=$(FINAL_DEF) BROKEN_DEF=$(@D)/broken.def $(PNR_RUN) scripts/break_spares.tcl > $(@D)/break.log 2>&1 || { tail -20 $(@D)/break.log; exit 1; }
	@grep -h '^break spares:' $(@D)/break.log
	@if CHECK_DEF=$(@D)/broken.def CHECK_CHAINS=1 CHECK_SPARES=1 $(PNR_RUN) scripts/check_floorplan.tcl > $(@D)/check_floorplan.log 2>&1; then \
	  echo "spare faults: the floorplan check passes the layout with a group taken out"; exit 1; fi
	@grep -h '^FAIL spares .* beyond ' $(@D)/check_floorplan.log || { echo "spare faults: the floorplan check failed, but not on the spares' reach"; grep '^FAIL' $(@D)/check_floorplan.log | head -5; exit 1; }
	@echo "spare faults: the floorplan check fails on the layout with a group taken out"
	@touch $@

# targets on the final layout that sign-off does not hold as limits
$(STAMPS)/check-layout: $(LAYOUT_CHECK_DEF) FORCE
	$(call content_stamp,$(LAYOUT_CHECK_DEF) scripts/check_layout.tcl $(FLOW_SETTINGS) $(wildcard constraints/*),$(LAYOUT_CHECK_RUN))

$(BUILD)/check-layout/passed: $(STAMPS)/check-layout
	@mkdir -p $(@D)
	$(LAYOUT_CHECK_RUN) > $(@D)/check_layout.log 2>&1 || { grep -h '^PASS\|^FAIL\|^NOTE\|^check_layout' $(@D)/check_layout.log || tail -20 $(@D)/check_layout.log; exit 1; }
	@grep -h '^PASS\|^FAIL\|^NOTE\|^check_layout' $(@D)/check_layout.log
	@grep -q '^check_layout: 0 failed' $(@D)/check_layout.log && ! grep -q '^FAIL' $(@D)/check_layout.log
	@touch $@

# hand-off views of the routed block, from the layout that flow/metal_eco.mk
# names when it is included ahead of this file
HANDOFF_PNR_DIR ?= $(PNR_DIR)
HANDOFF_NETLIST ?= $(ROUTED_NETLIST)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := constraints/$(TOP)_handoff.sdc
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_PINS := $(HANDOFF_DIR)/$(TOP)_pins.csv
HANDOFF_POWER := $(foreach load,idle partial full,$(HANDOFF_DIR)/$(TOP)_power_$(load).rpt)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc) $(HANDOFF_LIBS) $(HANDOFF_PINS) $(HANDOFF_POWER)
HANDOFF_RUN = RESULTS_DIR=$(HANDOFF_PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_FILE=$(HANDOFF_SDC) $(PNR_RUN) flow/handoff.tcl

.PHONY: handoff

handoff: $(HANDOFF_DIR)/checked

$(STAMPS)/handoff: $(HANDOFF_PNR_DIR)/eco.odb FORCE
	$(call content_stamp,$(HANDOFF_PNR_DIR)/eco.odb flow/handoff.tcl flow/common.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_SDC) $(SDC_SHARED),$(PNR_VERSION) $(PNR_RUN) $(LIB_FILES_SS) $(LIB_FILES_TT) $(LIB_FILES_FF))

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_func.sdc &: $(STAMPS)/handoff
	@mkdir -p $(@D)
	HANDOFF_STEP=layout $(HANDOFF_RUN) > $(HANDOFF_DIR)/layout.log 2>&1 || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(STAMPS)/handoff $(HANDOFF_DIR)/$(TOP).spef
	@mkdir -p $(@D)
	HANDOFF_STEP=shift $(HANDOFF_RUN) > $(HANDOFF_DIR)/shift.log 2>&1 || { tail -20 $(HANDOFF_DIR)/shift.log; exit 1; }

# pin order for the west and east neighbours, from the routed layout
$(STAMPS)/pin-order: $(HANDOFF_PNR_DIR)/eco.odb FORCE
	$(call content_stamp,$(HANDOFF_PNR_DIR)/eco.odb scripts/pin_order.tcl,$(PNR_VERSION) $(PNR_RUN))

$(HANDOFF_PINS): $(STAMPS)/pin-order
	@mkdir -p $(@D)
	RESULTS_DIR=$(HANDOFF_PNR_DIR) PIN_ORDER_FILE=$@ $(PNR_RUN) scripts/pin_order.tcl > $(HANDOFF_DIR)/pins.log 2>&1 || { tail -20 $(HANDOFF_DIR)/pins.log; exit 1; }
	@grep -h '^pin_order:' $(HANDOFF_DIR)/pins.log

$(HANDOFF_DIR)/$(TOP)_%.lib: $(STAMPS)/handoff $(HANDOFF_DIR)/$(TOP).spef
	@mkdir -p $(@D)
	HANDOFF_STEP=timing HANDOFF_CORNER=$* $(HANDOFF_RUN) > $(HANDOFF_DIR)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/timing_$*.log; exit 1; }

# Every view must be there and not empty, each Liberty view must read into
# the static timer alone with the block's cell in it, and the pin order must
# say how it was made and list every signal pin of the LEF.
$(HANDOFF_DIR)/checked: $(HANDOFF_VIEWS)
	@rm -f $@
	@for view in $^; do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@head -n 1 $(HANDOFF_PINS) | grep -q '^# generated by scripts/pin_order.tcl' || { echo "handoff: $(HANDOFF_PINS) does not say that it is generated"; exit 1; }
	@lef_pins=$$(grep -c 'USE SIGNAL' $(HANDOFF_DIR)/$(TOP).lef); listed=$$(tail -n +3 $(HANDOFF_PINS) | wc -l); \
	  test "$$lef_pins" -eq "$$listed" || { echo "handoff: $(HANDOFF_PINS) lists $$listed pins and the LEF has $$lef_pins"; exit 1; }
	@for lib in $(HANDOFF_LIBS); do \
	  printf '%s\n' "read_liberty $$lib" \
	    "if {[llength [get_lib_cells -quiet */$(TOP)]] != 1} { puts {handoff: no cell $(TOP) in $$lib}; exit 1 }" \
	    "puts {handoff: $$lib holds cell $(TOP)}" \
	  | sta -no_init -no_splash -exit /dev/stdin || { echo "handoff: $$lib fails the check"; exit 1; }; \
	done
	@ls -l $^
	touch $@

# Read-back of the views as the chip uses them: the LEF with the pin order in
# the router, and each Liberty view in the timer against the block's own
# extracted timing at its corner.
READBACK_DIR := $(HANDOFF_DIR)/readback
READBACK_SCRIPTS := scripts/readback_lef.tcl scripts/readback_lef.v scripts/readback_timing.tcl scripts/readback_timing.v
READBACK_INPUTS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .spef _func.sdc) $(HANDOFF_LIBS) $(HANDOFF_PINS) $(HANDOFF_PNR_DIR)/eco.odb
READBACK_LEF_RUN = READBACK_DIR=$(READBACK_DIR) READBACK_LEF=$(HANDOFF_DIR)/$(TOP).lef READBACK_PINS=$(HANDOFF_PINS) $(PNR_RUN) scripts/readback_lef.tcl
READBACK_TIMING_RUN = RESULTS_DIR=$(HANDOFF_PNR_DIR) HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(READBACK_DIR) $(PNR_RUN) scripts/readback_timing.tcl

.PHONY: handoff-readback

handoff-readback: $(HANDOFF_DIR)/readback.txt

$(STAMPS)/handoff-readback: $(HANDOFF_DIR)/checked FORCE
	$(call content_stamp,$(READBACK_INPUTS) $(READBACK_SCRIPTS),$(PNR_VERSION) $(PNR_RUN) $(TECH_LEF) $(SC_LEF) $(LIB_FILES_SS) $(LIB_FILES_TT) $(LIB_FILES_FF))

# Every step runs, so that one failure does not hide the next. A step that
# leaves no result fails with the end of its log. The table stays in the
# read-back folder and becomes readback.txt only when every step passes.
$(HANDOFF_DIR)/readback.txt: $(STAMPS)/handoff-readback
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	@status=0; table=$(READBACK_DIR)/readback.txt; \
	echo "LEF read-back in the router" > $$table; \
	$(READBACK_LEF_RUN) > $(READBACK_DIR)/lef.log 2>&1 || status=1; \
	if [ -s $(READBACK_DIR)/lef.txt ]; then cat $(READBACK_DIR)/lef.txt >> $$table; \
	else { echo "FAIL the LEF read-back ended without a result:"; tail -5 $(READBACK_DIR)/lef.log; } >> $$table; status=1; fi; \
	printf '\n%s\n%-4s %-6s %-13s %-16s %-5s %9s %9s %10s\n' "Liberty read-back in the timer against the block's own timing (ps)" "" corner interface port check model block difference >> $$table; \
	for corner in $(HANDOFF_CORNERS); do \
	  READBACK_STEP=block READBACK_CORNER=$$corner $(READBACK_TIMING_RUN) > $(READBACK_DIR)/block_$$corner.log 2>&1 \
	    && READBACK_STEP=model READBACK_CORNER=$$corner $(READBACK_TIMING_RUN) > $(READBACK_DIR)/model_$$corner.log 2>&1 || status=1; \
	  if [ -s $(READBACK_DIR)/timing_$$corner.txt ]; then grep -v '^readback_timing' $(READBACK_DIR)/timing_$$corner.txt >> $$table; \
	  else { echo "FAIL the $$corner read-back ended without a result:"; tail -5 $(READBACK_DIR)/block_$$corner.log $(READBACK_DIR)/model_$$corner.log 2>/dev/null; } >> $$table; status=1; fi; \
	done; \
	for corner in $(HANDOFF_CORNERS); do grep -h '^readback_timing' $(READBACK_DIR)/timing_$$corner.txt >> $$table 2>/dev/null; done; \
	cat $$table; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $$table; then echo "handoff-readback failed, logs in $(READBACK_DIR)"; exit 1; fi; \
	cp $$table $@
