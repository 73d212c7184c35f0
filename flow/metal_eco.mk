# metal revision 0x02: the change of eco/ applied to a copy of the sources,
# and the ECO on the routed release 1.2 database
ECO_DIR := $(BUILD)/metal-eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(PATCHES)
ECO_DESIGN_JSON := $(ECO_SRC)/design.json
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco-src eco-sim

eco-src: $(ECO_SRC)/applied

$(STAMPS)/eco-src: FORCE
	$(call content_stamp,$(RTL) $(DESIGN_JSON) $(shell find tb -type f | sort) $(wildcard $(ECO_PATCHES)),)

# The copy keeps the repository's layout, so the patches apply with -p1, and
# the copied design.json then names the copies.
$(ECO_SRC)/applied: $(STAMPS)/eco-src
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(DESIGN_JSON) $(@D)/
	for patch in $(wildcard $(ECO_PATCHES)); do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"tb/|"$(ECO_SRC)/tb/|g' $(ECO_DESIGN_JSON)
	touch $@

# testbench of the patched design on the patched RTL, with the request
# arbiter's gating check bound in (flow/gating.mk)
PATCHED_SRC := $(ECO_SRC)
PATCHED_DIR := $(ECO_DIR)
PATCHED_DESIGN_JSON := $(ECO_DESIGN_JSON)

eco-sim: $(ECO_DIR)/sim/passed

$(STAMPS)/eco-sim: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(SIM_MODELS) $(shell find $(ECO_SRC)/tb -type f 2>/dev/null | sort) $(ECO_DESIGN_JSON) $(BENCH_SCRIPT),$(SIM_VERSION))

$(ECO_DIR)/sim/passed: $(STAMPS)/eco-sim
	rm -rf $(@D)
	$(BENCH_RUN) $(ECO_DESIGN_JSON) $(@D) $(BENCH_TIMEOUT_S) $(SIM_MODELS) $(GATING_CHECK)
	touch $@

# the ECO on the routed release 1.2 database, whose results keep the names of
# the release's own, so that the hand-off views come from the ECO layout
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SCRIPT := eco/metal_eco.tcl
ECO_DEF := $(ECO_PNR_DIR)/final.def
ECO_NETLIST := $(ECO_PNR_DIR)/final.v
ECO_GDS := $(ECO_PNR_DIR)/final.gds
HANDOFF_PNR_DIR := $(ECO_PNR_DIR)
HANDOFF_NETLIST := $(ECO_NETLIST)
HANDOFF_GDS := $(ECO_GDS)
HANDOFF_POWER_DIR := $(ECO_DIR)/power
ECO_RUN = RESULTS_DIR=$(PNR_DIR) ECO_RESULTS_DIR=$(ECO_PNR_DIR) $(PNR_RUN) $(ECO_SCRIPT)

.PHONY: eco

eco: $(ECO_DEF) $(ECO_GDS)

$(STAMPS)/metal-eco: $(PNR_DIR)/eco.odb FORCE
	$(call content_stamp,$(PNR_DIR)/eco.odb $(ECO_SCRIPT) $(ECO_TOOL_HOOKS) flow/settings.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHARED),$(PNR_VERSION) $(ECO_RUN) $(LIB_FILES_SS) $(LIB_FILES_FF))

$(ECO_DEF) $(ECO_NETLIST) $(ECO_PNR_DIR)/eco.odb $(ECO_PNR_DIR)/registers.txt $(ECO_PNR_DIR)/paths.txt &: $(STAMPS)/metal-eco
	@mkdir -p $(ECO_PNR_DIR)
	$(ECO_RUN) > $(ECO_PNR_DIR)/metal_eco.log 2>&1 || { tail -30 $(ECO_PNR_DIR)/metal_eco.log; exit 1; }
	@grep -h '^eco:' $(ECO_PNR_DIR)/metal_eco.log

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	GDS_DEF=$(ECO_DEF) GDS_FILE=$(ECO_GDS) GDS_CELLS="$(GDS_CELLS)" $(LAYOUT_PYTHON) flow/gds.py > $(ECO_PNR_DIR)/gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/gds.log; exit 1; }
	@grep -h '^gds:' $(ECO_PNR_DIR)/gds.log

# scan on the ECO layout: the chains, the floorplan check's chain items and
# the shift simulation, and a broken copy with the ECO's flop left off its
# chain that the first two and the simulation must each fail on
ECO_SCAN_CHECK_RUN = CHECK_DEF=$(ECO_DEF) $(PNR_RUN) scripts/scan_shift.tcl
ECO_CHAIN_CHECK_RUN = CHECK_DEF=$(ECO_DEF) CHECK_CHAINS=1 $(PNR_RUN) scripts/check_floorplan.tcl

.PHONY: eco-scan-check eco-check-chains eco-scan-sim eco-chain-faults

eco-scan-check: $(ECO_DIR)/scan-check/passed
eco-check-chains: $(ECO_DIR)/check-chains/passed
eco-chain-faults: $(ECO_DIR)/chain-faults/passed

$(STAMPS)/eco-scan-check: $(ECO_DEF) FORCE
	$(call content_stamp,$(ECO_DEF) scripts/scan_shift.tcl,$(ECO_SCAN_CHECK_RUN))

$(ECO_DIR)/scan-check/passed: $(STAMPS)/eco-scan-check
	@mkdir -p $(@D)
	$(ECO_SCAN_CHECK_RUN) > $(@D)/scan_shift.log 2>&1 || { grep -h '^FAIL\|^scan shift' $(@D)/scan_shift.log; exit 1; }
	@grep -h '^FAIL\|^PASS flops\|^scan shift' $(@D)/scan_shift.log
	@touch $@

$(STAMPS)/eco-check-chains: $(ECO_DEF) FORCE
	$(call content_stamp,$(ECO_DEF) scripts/check_floorplan.tcl flow/settings.tcl flow/common.tcl,$(ECO_CHAIN_CHECK_RUN))

$(ECO_DIR)/check-chains/passed: $(STAMPS)/eco-check-chains
	@mkdir -p $(@D)
	$(ECO_CHAIN_CHECK_RUN) > $(@D)/check_floorplan.log 2>&1 || { grep -h '^FAIL\|^check_floorplan' $(@D)/check_floorplan.log || tail -20 $(@D)/check_floorplan.log; exit 1; }
	@grep -h '^SKIP\|^FAIL\|^PASS scan\|^PASS chains\|^check_floorplan' $(@D)/check_floorplan.log
	@grep -q '^PASS chains' $(@D)/check_floorplan.log || { echo "the chain items did not run"; exit 1; }
	@touch $@

eco-scan-sim: $(ECO_NETLIST)
	@$(MAKE) --no-print-directory scan-sim SCAN_SIM_NETLIST=$(ECO_NETLIST) SCAN_SIM_DIR=$(ECO_DIR)/scan-sim SCAN_SIM_STAMP=$(STAMPS)/eco-scan-sim

$(STAMPS)/eco-chain-faults: $(ECO_DEF) $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_DEF) $(ECO_NETLIST) scripts/break_eco_chain.tcl scripts/scan_shift.tcl scripts/check_floorplan.tcl scripts/scan_chains.tcl scripts/cell_models.tcl $(SCAN_BENCH) $(SIM_MODELS),$(PNR_VERSION) $(PNR_RUN) $(SIM_VERSION) $(SCAN_SIM_RUN))

$(ECO_DIR)/chain-faults/passed: $(STAMPS)/eco-chain-faults
	rm -rf $(@D)
	mkdir -p $(@D)
	CHECK_DEF=$(ECO_DEF) BROKEN_DEF=$(@D)/broken.def BROKEN_NETLIST=$(@D)/broken.v $(PNR_RUN) scripts/break_eco_chain.tcl > $(@D)/break.log 2>&1 || { tail -20 $(@D)/break.log; exit 1; }
	@grep -h '^break eco chain:' $(@D)/break.log
	@if CHECK_DEF=$(@D)/broken.def $(PNR_RUN) scripts/scan_shift.tcl > $(@D)/scan_shift.log 2>&1; then \
	  echo "eco chain faults: the scan chain check passes the flop left off"; exit 1; fi
	@grep -h '^FAIL flops ' $(@D)/scan_shift.log || { echo "eco chain faults: the scan chain check failed, but not on the flops"; grep '^FAIL' $(@D)/scan_shift.log | head -5; exit 1; }
	@if CHECK_DEF=$(@D)/broken.def CHECK_CHAINS=1 $(PNR_RUN) scripts/check_floorplan.tcl > $(@D)/check_floorplan.log 2>&1; then \
	  echo "eco chain faults: the floorplan check passes the flop left off"; exit 1; fi
	@grep -h '^FAIL chains ' $(@D)/check_floorplan.log || { echo "eco chain faults: the floorplan check failed, but not on the chains"; grep '^FAIL' $(@D)/check_floorplan.log | head -5; exit 1; }
	@if $(MAKE) --no-print-directory scan-sim SCAN_SIM_NETLIST=$(@D)/broken.v SCAN_CHAINS_NETLIST=$(ECO_NETLIST) \
	  SCAN_SIM_DIR=$(@D)/scan-sim SCAN_SIM_STAMP=$(@D)/scan-sim.stamp > $(@D)/scan_sim.out 2>&1; then \
	  echo "eco chain faults: the scan shift simulation passes the flop left off"; exit 1; fi
	@grep -h '^chain [0-9]*:' $(@D)/scan-sim/scan_sim.log | grep -v 'passed' || { echo "eco chain faults: the simulation failed on no chain"; tail -5 $(@D)/scan_sim.out; exit 1; }
	@echo "eco chain faults: the scan chain check, the floorplan check and the scan shift simulation each fail with the ECO's flop left off its chain"
	@touch $@

# spares used, groups left whole and the reach that they leave
eco-spares: $(ECO_DIR)/spares.txt

$(STAMPS)/eco-spares: $(ECO_DEF) FORCE
	$(call content_stamp,$(ECO_DEF) scripts/spare_use.tcl flow/settings.tcl flow/common.tcl,$(PNR_VERSION) $(PNR_RUN))

$(ECO_DIR)/spares.txt: $(STAMPS)/eco-spares
	CHECK_DEF=$(ECO_DEF) SPARE_REPORT=$@.tmp $(PNR_RUN) scripts/spare_use.tcl > $(ECO_DIR)/spares.log 2>&1 || { tail -20 $(ECO_DIR)/spares.log; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# power of the ECO layout at the three loads, with the patched testbench
ECO_POWER_DIR := $(ECO_DIR)/power

.PHONY: eco-spares eco-power

eco-power: $(ECO_POWER_DIR)/passed

ifneq ($(POWER_DIR),$(ECO_POWER_DIR))
$(ECO_POWER_DIR)/passed: $(ECO_NETLIST) $(ECO_DEF) $(ECO_SRC)/applied FORCE
	@$(MAKE) --no-print-directory power POWER_DIR=$(ECO_POWER_DIR) POWER_NETLIST=$(ECO_NETLIST) POWER_DEF=$(ECO_DEF) POWER_BENCH_DIR=$(ECO_SRC)/tb
endif

# sign-off of the ECO under its own configuration
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_SIGNOFF_FILES := $(ECO_SIGNOFF_CONFIG) signoff/$(TOP).limits.toml signoff/$(TOP)_sources.toml $(wildcard signoff/pending)

.PHONY: eco-signoff-run

eco-signoff-run: $(ECO_DIR)/signoff/passed

$(STAMPS)/eco-signoff: $(ECO_SYNTH_NETLIST) $(ECO_DEF) $(ECO_GDS) $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_SYNTH_NETLIST) $(ECO_DEF) $(ECO_GDS) $(FINAL_DEF) $(ECO_RTL) $(SIM_MODELS) $(shell find $(ECO_SRC)/tb -type f 2>/dev/null | sort) $(ECO_DESIGN_JSON) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(ECO_SIGNOFF_FILES),$(SIGNOFF_ARGS) $(shell signoff --version 2>&1))

$(ECO_DIR)/signoff/passed: $(STAMPS)/eco-signoff
	@mkdir -p $(ECO_DIR)/drop-sources
	python3 scripts/bump_sources.py $(ECO_DEF) $(ECO_DIR)/drop-sources/sources.toml
	@tail -n +2 $(ECO_DIR)/drop-sources/sources.toml > $(ECO_DIR)/drop-sources/points.toml
	@tail -n +2 $(DROP_SOURCES) | cmp -s - $(ECO_DIR)/drop-sources/points.toml || { echo "$(DROP_SOURCES) does not match the ECO layout"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	@mkdir -p $(@D)
	touch $@

# sign-off's checks that continuous integration runs on the ECO: the frozen
# check on its layout, and the patched testbench on the patched RTL
ECO_CI_CHECKS ?= frozen,bench

.PHONY: eco-route eco-signoff-ci

eco-route: $(ECO_DEF)

eco-signoff-ci: $(ECO_DIR)/signoff-ci/passed

$(STAMPS)/eco-signoff-ci: $(ECO_DEF) $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_DEF) $(FINAL_DEF) $(ECO_RTL) $(SIM_MODELS) $(shell find $(ECO_SRC)/tb -type f 2>/dev/null | sort) $(ECO_DESIGN_JSON) $(ECO_SIGNOFF_FILES),$(ECO_CI_CHECKS) $(shell signoff --version 2>&1))

$(ECO_DIR)/signoff-ci/passed: $(STAMPS)/eco-signoff-ci
	rm -rf $(@D)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS) --out $(@D)
	touch $@

# the project's own checks of the ECO that sign-off does not make
ECO_OWN_CHECKS ?= eco-sim gating-faults eco-xcheck eco-xcheck-netlist eco-equiv eco-equiv-route eco-scan-check eco-check-chains \
  eco-scan-sim eco-chain-faults eco-spares eco-check-layout eco-power eco-paths

# where the used spares stand: the whole layout, and the register block's
# corner (x 190 to 260 um, y 0 to 50 um) at three times the scale
ECO_SPARE_PICTURE := $(ECO_DIR)/spares.png
ECO_SPARE_CORNER := $(ECO_DIR)/spares_registers.png

.PHONY: eco-spare-map

eco-spare-map: $(ECO_SPARE_PICTURE) $(ECO_SPARE_CORNER)

$(ECO_SPARE_PICTURE) $(ECO_SPARE_CORNER) &: $(ECO_DEF) scripts/spare_map.py
	python3 scripts/spare_map.py $(ECO_DEF) "$(ADDITIONAL_LEFS)" $(ECO_DIR)/spares.ppm
	convert $(ECO_DIR)/spares.ppm -resize 800x -strip -colors 64 $(ECO_SPARE_PICTURE)
	convert $(ECO_DIR)/spares.ppm -crop 280x200+760+616 +repage -scale 300% -strip -colors 64 $(ECO_SPARE_CORNER)

# the layout targets that sign-off does not hold as limits, on the ECO layout
ECO_LAYOUT_CHECK_RUN = CHECK_DEF=$(ECO_DEF) $(PNR_RUN) scripts/check_layout.tcl

.PHONY: eco-check-layout

eco-check-layout: $(ECO_DIR)/check-layout/passed

$(STAMPS)/eco-check-layout: $(ECO_DEF) FORCE
	$(call content_stamp,$(ECO_DEF) scripts/check_layout.tcl flow/settings.tcl $(wildcard constraints/*),$(ECO_LAYOUT_CHECK_RUN))

$(ECO_DIR)/check-layout/passed: $(STAMPS)/eco-check-layout
	@mkdir -p $(@D)
	$(ECO_LAYOUT_CHECK_RUN) > $(@D)/check_layout.log 2>&1 || { grep -h '^PASS\|^FAIL\|^NOTE\|^check_layout' $(@D)/check_layout.log || tail -20 $(@D)/check_layout.log; exit 1; }
	@grep -h '^PASS\|^FAIL\|^NOTE\|^check_layout' $(@D)/check_layout.log
	@grep -q '^check_layout: 0 failed' $(@D)/check_layout.log && ! grep -q '^FAIL' $(@D)/check_layout.log
	@touch $@

# the new paths' slack on the parasitics of the ECO's sign-off run: setup at
# SS and hold at FF, in the functional and the shift mode, a session each
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco
ECO_PATHS_RUN = PATHS_NETLIST=$(ECO_NETLIST) PATHS_LIST=$(ECO_PNR_DIR)/paths.txt $(PNR_RUN) scripts/eco_paths.tcl

.PHONY: eco-paths

eco-paths: $(ECO_DIR)/paths/paths.txt

$(STAMPS)/eco-paths: $(ECO_DIR)/signoff/passed FORCE
	$(call content_stamp,$(ECO_NETLIST) $(ECO_PNR_DIR)/paths.txt $(ECO_SIGNOFF_DIR)/parasitics/SS.spef $(ECO_SIGNOFF_DIR)/parasitics/FF.spef $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) scripts/eco_paths.tcl,$(PNR_VERSION) $(ECO_PATHS_RUN))

$(ECO_DIR)/paths/paths.txt: $(STAMPS)/eco-paths
	rm -rf $(@D)
	mkdir -p $(@D)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  sdc=$$([ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT)); \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=$$sdc PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef \
	    $(ECO_PATHS_RUN) > $(@D)/$${mode}_$$corner.log 2>&1 || { tail -5 $(@D)/$${mode}_$$corner.log; status=1; }; \
	done; done; test $$status -eq 0
	grep -h '^eco path:' $(@D)/*.log | sort -k3 > $@.tmp
	@test -s $@.tmp || { echo "eco paths: no path reported"; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# the released layout read at the 1.25 GHz grade's constraints: setup
# endpoints under a bound by class, on the parasitics of the ECO's sign-off
GRADE_READ_DIR := $(ECO_DIR)/grade-read
GRADE_READ_BOUND_PS ?= 60
GRADE_READ_RUN = PATHS_NETLIST=$(ECO_NETLIST) PATHS_SLACK_PS=$(GRADE_READ_BOUND_PS) $(PNR_RUN) scripts/grade_paths.tcl

.PHONY: grade-read

grade-read: $(GRADE_READ_DIR)/summary.txt

$(GRADE_READ_DIR)/summary.txt: $(ECO_DIR)/signoff/passed scripts/grade_paths.tcl constraints/$(TOP)_1250_func.sdc constraints/$(TOP)_1250_shift.sdc constraints/$(TOP)_1250_clock.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
	  PATHS_CORNER=$$corner PATHS_SDC=constraints/$(TOP)_1250_$$mode.sdc PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef \
	    PATHS_DETAIL=$(@D)/$${mode}_$$corner.txt PATHS_SUMMARY=$(@D)/$${mode}_$${corner}_summary.txt PATHS_REPORTS=$(@D)/$${mode}_$$corner.rpt \
	    $(GRADE_READ_RUN) > $(@D)/$${mode}_$$corner.log 2>&1 || { tail -5 $(@D)/$${mode}_$$corner.log; status=1; }; \
	done; done; test $$status -eq 0
	@for mode in func shift; do for corner in SS TT FF; do \
	  echo "$$mode $$corner: $$(grep -h '^grade paths:' $(@D)/$${mode}_$$corner.log), worst $$(sort -n $(@D)/$${mode}_$$corner.txt | head -n 1 | cut -f1) ps"; \
	  cat $(@D)/$${mode}_$${corner}_summary.txt; \
	done; done > $@.tmp
	@cat $@.tmp
	@mv $@.tmp $@
