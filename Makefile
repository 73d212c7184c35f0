TOP := spgemm
LEAVES ?= 7
BUILD := build

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/spgemm_func.sdc
SDC_SHIFT := constraints/spgemm_shift.sdc
SDC_SHARED := constraints/spgemm_ports.tcl /opt/signoff/sdc.tcl
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml $(wildcard signoff/pending)
SIM_MODELS := $(sort $(wildcard macros/*.sv tb/cells/*.sv))
BENCH_FILES := $(DESIGN_JSON) $(shell find tb tests/cases -type f 2>/dev/null | sort)
# the patches of release 1.3 on the frozen RTL and testbench
PATCHES := eco/rtl.patch eco/tb.patch eco/tb_gating.patch
FLOW_SETTINGS := flow/settings.tcl

# GRADE=1250 builds the 1.25 GHz speed grade and DERIVATIVE=leaves8 the
# eight-leaf derivative, each in a build folder of its own
-include flow/grade.mk
-include flow/leaves8.mk

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQ_DIR := $(BUILD)/equiv
STAMPS := $(BUILD)/stamps

export DESIGN_NAME := $(TOP)
export SYNTH_NETLIST_FILES := $(SYNTH_NETLIST)
export SDC_FILE := $(SDC_FUNC)
export SHIFT_SDC_FILE := $(SDC_SHIFT)

include tools/tools.mk
export FLOW_THREADS := $(THREADS)
-include flow/flow.mk
ifndef DERIVED_SRC
-include flow/metal_eco.mk
endif
-include flow/route.mk
ifndef DERIVED_SRC
-include flow/metal_eco_checks.mk
endif
-include flow/grade_rules.mk
-include flow/gating.mk

# what the flow leaves, unless flow/flow.mk names it otherwise
PNR_DIR ?= $(BUILD)/pnr
PLACED_DEF ?= $(PNR_DIR)/placed.def
ROUTED_NETLIST ?= $(PNR_DIR)/final.v
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_GDS ?= $(PNR_DIR)/final.gds
PLACE_TARGET ?= place
ROUTE_TARGET ?= route
CHECK_FLOORPLAN_RUN ?= $(PNR_RUN) scripts/check_floorplan.tcl
export PLACED_DEF

# checks that continuous integration runs on every landing
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
# sign-off's checks of the routed layout that continuous integration runs
ROUTE_SIGNOFF_CHECKS ?= macros,grid,slack
TEST_STEPS ?= model signoff-ci xcheck thru-latency synth equiv $(PLACE_TARGET) early check-floorplan \
  $(ROUTE_TARGET) signoff-route equiv-route check-layout scan-check check-chains scan-sim chain-faults spare-faults \
  eco-route eco-equiv-route eco-signoff-ci

.PHONY: all synth equiv equiv-route sim early early-synth check-floorplan signoff signoff-run signoff-ci signoff-route model test tools-check clean FORCE
.DELETE_ON_ERROR:

all: synth

# A stamp holds the hash of a stage's inputs and changes only with their
# content, so a stage reruns on new content and never on a new date alone.
# Arguments: the input files, then words that count too (settings, versions).
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { printf '%s\n' '$(subst ','"'"',$(strip $(2)))'; sha256sum $(1) /dev/null; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL) $(SDC_FUNC) $(SDC_SHARED) $(SYNTH_SCRIPT),$(SYNTH_VERSION) LEAVES=$(LEAVES) $(LIB_FILES_SS) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(LEAVES) $(THREADS) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call synth_summary,$(SYNTH_DIR))

# equivalence of the netlists with the RTL
$(STAMPS)/reference: FORCE
	$(call content_stamp,$(RTL),$(SYNTH_VERSION) LEAVES=$(LEAVES) $(LIB_FILES_SS))

$(EQ_DIR)/reference/ref.v: $(STAMPS)/reference
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "reference of the RTL in $@"
	@$(call reference_run,$@,$(@D)/ref.found,$(RTL)) > $(@D)/ref.log 2>&1 || { tail -30 $(@D)/ref.log; exit 1; }

equiv: $(EQ_DIR)/synth/passed

$(STAMPS)/equiv-synth: $(SYNTH_NETLIST) $(EQ_DIR)/reference/ref.v FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(EQ_DIR)/reference/ref.v $(EQ_SCRIPTS),$(EQ_VERSION) $(EQ_RUN))

$(EQ_DIR)/synth/passed: $(STAMPS)/equiv-synth
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL"
	@$(EQ_RUN) work $(EQ_DIR)/synth reference $(EQ_DIR)/reference netlist $(SYNTH_NETLIST) stages $(SYNTH_DIR)/stages
	touch $@

equiv-route: $(EQ_DIR)/route/passed

$(STAMPS)/equiv-route: $(ROUTED_NETLIST) $(EQ_DIR)/reference/ref.v $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(ROUTED_NETLIST) $(EQ_DIR)/reference/ref.v $(EQ_SCRIPTS),$(EQ_VERSION) $(EQ_RUN))

$(EQ_DIR)/route/passed: $(STAMPS)/equiv-route
	@echo "equivalence of $(ROUTED_NETLIST) with the RTL"
	@$(EQ_RUN) work $(EQ_DIR)/route reference $(EQ_DIR)/reference netlist $(ROUTED_NETLIST) stages $(SYNTH_DIR)/stages
	touch $@

# testbench on the RTL
sim: $(BUILD)/sim/passed

$(STAMPS)/sim: FORCE
	$(call content_stamp,$(RTL) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_SCRIPT),$(SIM_VERSION))

$(BUILD)/sim/passed: $(STAMPS)/sim
	rm -rf $(@D)
	$(BENCH_RUN) $(DESIGN_JSON) $(@D) $(BENCH_TIMEOUT_S) $(SIM_MODELS) $(BENCH_EXTRA)
	touch $@

# sign-off's early checks of the constraints, on the placed design or the
# synthesized netlist
early: $(BUILD)/early/passed

$(STAMPS)/early: $(PLACED_DEF) FORCE
	$(call content_stamp,$(PLACED_DEF) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(SIGNOFF_FILES) $(DESIGN_JSON),$(shell signoff --version 2>&1))

$(BUILD)/early/passed: $(STAMPS)/early
	rm -rf $(@D)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(@D)
	touch $@

early-synth: $(BUILD)/early-synth/passed

$(STAMPS)/early-synth: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(SIGNOFF_FILES) $(DESIGN_JSON),$(shell signoff --version 2>&1))

$(BUILD)/early-synth/passed: $(STAMPS)/early-synth
	rm -rf $(@D)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(@D)
	touch $@

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/check-floorplan/passed

$(STAMPS)/check-floorplan: $(START_DEF) $(PLACED_DEF) FORCE
	$(call content_stamp,$(START_DEF) $(PLACED_DEF) $(wildcard scripts/check_floorplan.* flow/*.tcl),$(CHECK_FLOORPLAN_RUN))

$(BUILD)/check-floorplan/passed: $(STAMPS)/check-floorplan
	mkdir -p $(@D)
	$(CHECK_FLOORPLAN_RUN)
	touch $@

# sign-off of the whole level, then the project's own checks of the targets
# that sign-off does not measure
OWN_CHECKS ?= xcheck xcheck-synth thru-latency check-layout scan-check check-chains scan-sim chain-faults spare-faults equiv-route power decap-estimate handoff handoff-readback hold-count
# the speed grade's and the derivative's own checks add the bench on their
# patched sources, and the grade's the pins of release 1.2
DERIVATIVE_OWN_CHECKS = sim gating-faults $(OWN_CHECKS)
GRADE_OWN_CHECKS = sim gating-faults same-pins $(OWN_CHECKS)

# steps of make signoff and make test: a step grade-1250/TARGET makes TARGET
# of the 1.25 GHz speed grade, and leaves8/TARGET that of the eight-leaf
# derivative
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  case $$step in grade-1250/*) target="GRADE=1250 $${step#grade-1250/}" ;; \
    leaves8/*) target="DERIVATIVE=leaves8 $${step#leaves8/}" ;; *) target=$$step ;; esac; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Sign-offs run one at a time: this configuration's, the ECO's, the speed
# grade's and the derivative's. The project's own checks of all four run
# beside them in a make of their own, once the layouts that both read are
# built.
SIGNOFF_INPUTS ?= synth route gds eco-src eco-synth eco grade-1250/derived-src grade-1250/synth grade-1250/route grade-1250/gds \
  leaves8/derived-src leaves8/synth leaves8/route leaves8/gds
SIGNOFF_RUNS ?= released-defs signoff-run eco-signoff-run eco-paths grade-1250/signoff-run leaves8/signoff-run
SIGNOFF_CHECKS ?= $(OWN_CHECKS) $(filter-out eco-paths,$(ECO_OWN_CHECKS)) $(addprefix grade-1250/,$(GRADE_OWN_CHECKS)) \
  $(addprefix leaves8/,$(DERIVATIVE_OWN_CHECKS))
SIGNOFF_CHECKS_LOG := $(BUILD)/signoff-checks.log

# The released layouts are rebuilt byte for byte: the final DEF of release
# 1.2 (run r027), that of metal revision 0x02 on it (run r030) and that of the
# 1.25 GHz grade of release 1.4 (run r035), which the grade's own make builds
# before this check runs in make signoff.
RELEASE_12_DEF := $(FINAL_DEF) 1d781ca2e3147ff6437bba1cf1251cc8ad4c5d91b8733c88962283d3491aac86
RELEASED_DEFS := $(RELEASE_12_DEF) \
  $(ECO_DEF) 10cbe63a3bbdf237cc9ce8b44725c3120a287d404a08ab188bedb3748904fb82 \
  build/grade-1250/pnr/final.def 319b2bea1a44f20af24a01a0adb8bff5e6f957b40187ea663fe4797d9ffc2e8a

.PHONY: released-defs released-pins

# each pair of RELEASED_DEFS is a DEF and its SHA-256; a missing DEF fails
define check_defs
set -- $(1); status=0; \
while [ $$# -gt 0 ]; do \
  sum=$$(sha256sum $$1 | cut -d ' ' -f 1); \
  if [ "$$sum" = "$$2" ]; then echo "released defs: $$1 is the released layout"; \
  else echo "released defs: $$1 differs from the released layout ($$sum)"; status=1; fi; \
  shift 2; \
done; \
test $$status -eq 0
endef

# the signal pins of release 1.2, which the speed grade takes over
released-pins: $(FINAL_DEF)
	@$(call check_defs,$(RELEASE_12_DEF))
	{ echo "# generated by make released-pins from the final DEF of release 1.2 (run r027), do not edit"; \
	  sed -n '/^PINS /,/^END PINS/p' $(FINAL_DEF); } > flow/released_pins.def

released-defs: $(FINAL_DEF) $(ECO_DEF)
	@$(call check_defs,$(RELEASED_DEFS))

.PHONY: signoff-inputs signoff-runs signoff-checks

signoff:
	@$(MAKE) --no-print-directory signoff-inputs
	@$(MAKE) --no-print-directory signoff-checks > $(SIGNOFF_CHECKS_LOG) 2>&1 & echo $$! > $(BUILD)/signoff-checks.pid
	@status=0; $(MAKE) --no-print-directory signoff-runs || status=1; \
	echo "== own checks, run beside the sign-offs, log in $(SIGNOFF_CHECKS_LOG)"; \
	pid=$$(cat $(BUILD)/signoff-checks.pid); \
	while kill -0 $$pid 2>/dev/null; do sleep 10; done; \
	grep -h '^== \|^FAILED\|^signoff checks' $(SIGNOFF_CHECKS_LOG); \
	tail -n 1 $(SIGNOFF_CHECKS_LOG) | grep -q '^signoff checks: .* 0 failed$$' || status=1; \
	if [ $$status -eq 0 ]; then echo "SIGNOFF STEPS PASS"; else echo "SIGNOFF STEPS FAIL"; fi; \
	test $$status -eq 0

signoff-inputs:
	$(call run_steps,$(SIGNOFF_INPUTS),signoff inputs)

signoff-runs:
	$(call run_steps,$(SIGNOFF_RUNS),signoff runs)

signoff-checks:
	$(call run_steps,$(SIGNOFF_CHECKS),signoff checks)

# A sign-off job takes about 3 GB and the command itself 10 GB, so eight jobs
# and the own checks beside them stay within 40 GB.
SIGNOFF_JOBS ?= 8

signoff-run: $(BUILD)/signoff/passed

# a release holds the sign-off run to the release bars, with nothing open
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

$(STAMPS)/signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(RTL) $(SIM_MODELS) $(BENCH_FILES) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(SIGNOFF_FILES),$(SIGNOFF_ARGS) $(shell signoff --version 2>&1))

# The drop check's feed points lie on the routed M9 straps, so the committed
# list must be the one that this layout gives.
$(BUILD)/signoff/passed: $(STAMPS)/signoff
	@mkdir -p $(BUILD)/drop-sources
	python3 scripts/bump_sources.py $(FINAL_DEF) $(BUILD)/drop-sources/sources.toml
	@cmp -s $(BUILD)/drop-sources/sources.toml $(DROP_SOURCES) || { echo "$(DROP_SOURCES) does not match this layout: run make power-sources"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	@mkdir -p $(@D)
	touch $@

signoff-ci: $(BUILD)/signoff-ci/passed

# A failure that signoff/pending lists leaves the verdict open and passes.
signoff-route: $(BUILD)/signoff-route/passed

$(STAMPS)/signoff-route: $(FINAL_DEF) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FINAL_DEF) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED) $(SIGNOFF_FILES),$(ROUTE_SIGNOFF_CHECKS) $(shell signoff --version 2>&1))

$(BUILD)/signoff-route/passed: $(STAMPS)/signoff-route
	rm -rf $(@D)
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTE_SIGNOFF_CHECKS) --out $(@D)
	touch $@

$(STAMPS)/signoff-ci: FORCE
	$(call content_stamp,$(RTL) $(SIM_MODELS) $(BENCH_FILES) $(SIGNOFF_FILES),$(CI_SIGNOFF_CHECKS) $(shell signoff --version 2>&1))

$(BUILD)/signoff-ci/passed: $(STAMPS)/signoff-ci
	rm -rf $(@D)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(@D)
	touch $@

# reference model
model:
	python3 -m pytest -q tests

# Every step runs, so that one failure does not hide the next, and the run
# ends with a count of steps passed and failed.
# The speed grade's and the derivative's steps run beside the others, each in
# a make of its own.
TEST_BESIDE ?= grade-1250 leaves8

test:
	@mkdir -p $(BUILD)
	@for beside in $(TEST_BESIDE); do \
	  case $$beside in grade-1250) target=GRADE=1250 ;; *) target=DERIVATIVE=$$beside ;; esac; \
	  $(MAKE) --no-print-directory $$target test > $(BUILD)/$$beside-test.log 2>&1 & echo $$! > $(BUILD)/$$beside-test.pid; \
	done
	@status=0; $(MAKE) --no-print-directory test-steps || status=1; \
	for beside in $(TEST_BESIDE); do \
	  log=$(BUILD)/$$beside-test.log; \
	  echo "== $$beside, run beside the steps above, log in $$log"; \
	  pid=$$(cat $(BUILD)/$$beside-test.pid); \
	  while kill -0 $$pid 2>/dev/null; do sleep 10; done; \
	  grep -h '^== \|^FAILED\|^steps' $$log; \
	  tail -n 1 $$log | grep -q '^steps: .* 0 failed$$' || { echo "FAILED: $$beside"; status=1; }; \
	done; \
	test $$status -eq 0

.PHONY: test-steps

test-steps:
	$(call run_steps,$(TEST_STEPS),steps)

tools-check:
	@for tool in $(TOOLS) signoff tclsh python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION)"; echo "$(PNR_VERSION)"; echo "$(SIM_VERSION)"; echo "$(EQ_VERSION)"

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(BUILD)/sim $(BUILD)/xcheck $(BUILD)/xcheck-synth $(BUILD)/thru-latency $(BUILD)/early $(BUILD)/early-synth $(BUILD)/check-floorplan $(BUILD)/signoff $(BUILD)/signoff-ci $(STAMPS)

FORCE:

# four-state reset check and pass-through latency
XCHECK_BENCH ?= tb/spgemm_xcheck_tb.sv
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_TIMEOUT_S ?= 300
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

.PHONY: xcheck xcheck-synth thru-latency

# Arguments: the simulator's command line, then the line that the bench ends
# with when it passes. A run that times out, exits nonzero or ends otherwise fails.
define bench_check
	timeout $(XCHECK_TIMEOUT_S) $(1) > $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; echo "failed: $(@D)/sim.log"; exit 1; }
	@test "$$(tail -n 1 $(@D)/sim.log)" = "$(2)" || { tail -20 $(@D)/sim.log; echo "no line $(2) in $(@D)/sim.log"; exit 1; }
	@grep -h 'latency:' $(@D)/sim.log || true
	@echo "$(2)"
	touch $@
endef

xcheck: $(BUILD)/xcheck/passed

$(STAMPS)/xcheck: FORCE
	$(call content_stamp,$(RTL) $(SIM_MODELS) $(XCHECK_BENCH),$(SIM_VERSION) $(CHECK_SIM_RUN) LEAVES=$(LEAVES))

$(BUILD)/xcheck/passed: $(STAMPS)/xcheck
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call bench_check,$(CHECK_SIM_RUN) spgemm_xcheck_tb $(RTL) $(SIM_MODELS) $(XCHECK_BENCH) +check=reset +leaves=$(LEAVES),RESET PASS)

thru-latency: $(BUILD)/thru-latency/passed

$(STAMPS)/thru-latency: FORCE
	$(call content_stamp,$(RTL) $(SIM_MODELS) $(XCHECK_BENCH),$(SIM_VERSION) $(CHECK_SIM_RUN) LEAVES=$(LEAVES))

$(BUILD)/thru-latency/passed: $(STAMPS)/thru-latency
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call bench_check,$(CHECK_SIM_RUN) spgemm_xcheck_tb $(RTL) $(SIM_MODELS) $(XCHECK_BENCH) +check=latency +leaves=$(LEAVES),LATENCY PASS)

# The kit has cell models for RVT only. A copy is made under each threshold
# flavour that the netlist uses, since the flavours share their logic.
xcheck-synth: $(BUILD)/xcheck-synth/passed

$(STAMPS)/xcheck-synth: $(XCHECK_NETLIST) FORCE
	$(call content_stamp,$(XCHECK_NETLIST) $(wildcard macros/*.sv) $(KIT_CELL_MODELS) $(XCHECK_BENCH),$(SIM_VERSION) $(CHECK_NETLIST_SIM_RUN) LEAVES=$(LEAVES))

$(BUILD)/xcheck-synth/passed: $(STAMPS)/xcheck-synth
	rm -rf $(@D)
	mkdir -p $(@D)/cells
	test -n "$(KIT_CELL_MODELS)"
	for model in $(KIT_CELL_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/cells/$$flavour-$$(basename $$model); \
	  done; \
	done
	$(call bench_check,$(CHECK_NETLIST_SIM_RUN) spgemm_xcheck_tb $(XCHECK_NETLIST) $(@D)/cells/*.v $(wildcard macros/*.sv) $(XCHECK_BENCH) +check=reset +leaves=$(LEAVES),RESET PASS)

# scan shift simulation of the routed netlist
SCAN_SIM_NETLIST ?= $(ROUTED_NETLIST)
# the netlist whose chains the bench expects, the simulated one unless a
# broken copy is simulated against the chains of the whole one
SCAN_CHAINS_NETLIST ?= $(SCAN_SIM_NETLIST)
SCAN_SIM_DIR ?= $(BUILD)/scan-sim
SCAN_SIM_STAMP ?= $(STAMPS)/scan-sim
SCAN_SIM_TIMEOUT_S ?= 1800
SCAN_BENCH ?= tb/spgemm_scan_tb.sv
SCAN_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: scan-sim

scan-sim: $(SCAN_SIM_DIR)/passed

$(SCAN_SIM_STAMP): $(SCAN_SIM_NETLIST) $(SCAN_CHAINS_NETLIST) FORCE
	$(call content_stamp,$(SCAN_SIM_NETLIST) $(SCAN_CHAINS_NETLIST) $(SIM_MODELS) $(SCAN_CELL_MODELS) $(SCAN_BENCH) scripts/scan_chains.tcl scripts/cell_models.tcl,$(SIM_VERSION) $(SCAN_SIM_RUN))

# The simulator's exit, a time-out and the last line of the log all count.
$(SCAN_SIM_DIR)/passed: $(SCAN_SIM_STAMP)
	rm -rf $(@D)
	mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $(SCAN_CHAINS_NETLIST) $(@D)/chains.txt > $(@D)/chains.log
	tclsh scripts/cell_models.tcl $(@D)/cells.v "$(SIM_MODELS)" $(SCAN_CELL_MODELS)
	@status=0; \
	timeout $(SCAN_SIM_TIMEOUT_S) $(SCAN_SIM_RUN) +chains=$(@D)/chains.txt $(@D)/cells.v $(SIM_MODELS) $(SCAN_SIM_NETLIST) $(SCAN_BENCH) > $(@D)/scan_sim.log 2>&1 || status=$$?; \
	grep -h '^chain \|^scan shift' $(@D)/scan_sim.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(@D)/scan_sim.log)" != "SCAN PASS" ]; then \
	  grep -hv '^chain \|^scan shift' $(@D)/scan_sim.log | tail -n 5; \
	  echo "scan shift simulation failed, exit $$status (124 is the time-out), log in $(@D)/scan_sim.log"; \
	  exit 1; \
	fi
	@touch $@

# source points of the drop check, on the routed layout's M9 straps
DROP_SOURCES ?= signoff/$(TOP)_sources.toml

.PHONY: power-sources

power-sources: $(FINAL_DEF)
	python3 scripts/bump_sources.py $(FINAL_DEF) $(DROP_SOURCES)

# Estimate of the decap capacitance from the kit cells' gate area, beside the
# charge per cycle of the sign-off power recorded in runs/signoff.csv. The
# kit's views give decap no capacitance.
DECAP_DIR := $(BUILD)/decap
RECORD_NAME ?= $(TOP)
DECAP_FREQ_GHZ ?= 1.2
DECAP_POWER_MW = $(shell awk -F, '$$1 == "$(RECORD_NAME)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)

.PHONY: decap-estimate

decap-estimate: $(DECAP_DIR)/estimate.txt

$(DECAP_DIR)/estimate.txt: $(FINAL_DEF) scripts/decap_estimate.py runs/signoff.csv
	@mkdir -p $(@D)
	@test "$(words $(DECAP_POWER_MW))" = 1 || { echo "decap: runs/signoff.csv has no single power_mw of $(RECORD_NAME): '$(DECAP_POWER_MW)'"; exit 1; }
	$(LAYOUT_PYTHON) scripts/decap_estimate.py $(FINAL_DEF) --power-mw $(DECAP_POWER_MW) --volts 0.7 --freq-ghz $(DECAP_FREQ_GHZ) > $@.tmp
	@cat $@.tmp
	@mv $@.tmp $@

# power at full load, partial load and idle
POWER_DIR := $(BUILD)/power
POWER_NETLIST ?= $(ROUTED_NETLIST)
POWER_DEF ?= $(FINAL_DEF)
POWER_SDC ?= $(SDC_FUNC)
# parasitics are extracted at run time unless a SPEF is given
POWER_SPEF ?=
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
POWER_VCD_FULL ?= $(POWER_DIR)/full.vcd
POWER_VCD_PARTIAL ?= $(POWER_DIR)/partial.vcd
POWER_VCD_IDLE ?= $(POWER_DIR)/idle.vcd
CORE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: power

power: $(POWER_DIR)/passed

# runs of the testbench that give each load, with the seeds of design.json
power_test_full := workload
power_seed_full := 1
power_test_partial := partial
power_seed_partial := 10
power_test_idle := idle
power_seed_idle := 9
power_plusargs = +test=$(power_test_$(1)) +seed=$(power_seed_$(1)) +period_ns=$(CORE_PERIOD_NS)

# The kit models only RVT cells, so the LVT and SLVT cells are renamed copies.
# Cells that tb/cells models are left out of the copies.
POWER_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
OWN_CELL_MODELS := $(basename $(notdir $(wildcard tb/cells/*.sv)))
POWER_CELL_DIR := $(POWER_DIR)/cells

$(POWER_CELL_DIR)/done: $(POWER_KIT_MODELS) $(wildcard tb/cells/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for model in $(POWER_KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      | awk -v names="$(OWN_CELL_MODELS)" 'BEGIN { split(names, list, " "); for (i in list) own[list[i]] = 1 } /^module / { name = $$2; sub(/[ (;].*/, "", name); skip = (name in own) } !skip { print } skip && /^endmodule/ { skip = 0 }' \
	      > $(@D)/$${vt}_$$(basename $$model) || exit 1; \
	  done; \
	done
	touch $@

POWER_BENCH_DIR ?= tb
POWER_BENCH := $(addprefix $(POWER_BENCH_DIR)/,spgemm_tb_pkg.sv spgemm_tb.sv spgemm_power_tb.sv)
POWER_SOURCES = $(POWER_NETLIST) $(POWER_CELL_DIR)/*.v $(SIM_MODELS) $(POWER_BENCH)

# The first run finds the load's window in the testbench's figures, and the
# second dumps from the window's start. The dump is cut at the window's end,
# and its last time stamp is the end, so that the window's length is exact.
$(POWER_DIR)/%.vcd: $(POWER_NETLIST) $(POWER_CELL_DIR)/done $(SIM_MODELS) $(POWER_BENCH)
	@test -n "$(power_test_$*)" || { echo "FAIL no load named $*"; exit 1; }
	@echo "power: $* load from test=$(power_test_$*) on $(POWER_NETLIST)"
	@$(POWER_SIM_RUN) --top spgemm_tb $(POWER_SOURCES) $(call power_plusargs,$*) > $(@D)/$*.window.log 2>&1; \
	test "$$(tail -n 1 $(@D)/$*.window.log)" = "BENCH PASS" || { echo "FAIL $*: window run, see $(@D)/$*.window.log"; exit 1; }; \
	from=$$(sed -n 's/^FIGURE $(power_test_$*)_start_ns //p' $(@D)/$*.window.log); \
	to=$$(sed -n 's/^FIGURE $(power_test_$*)_end_ns //p' $(@D)/$*.window.log); \
	test -n "$$from" -a -n "$$to" || { echo "FAIL $*: no window in $(@D)/$*.window.log"; exit 1; }; \
	$(POWER_SIM_RUN) --top spgemm_power_tb $(POWER_SOURCES) $(call power_plusargs,$*) +power_vcd=$@.whole +power_from_ns=$$from > $(@D)/$*.log 2>&1; \
	test "$$(tail -n 1 $(@D)/$*.log)" = "BENCH PASS" || { echo "FAIL $*: dump run, see $(@D)/$*.log"; exit 1; }; \
	grep -q "^FIGURE $(power_test_$*)_end_ns $$to$$" $(@D)/$*.log || { echo "FAIL $*: the dump run moved the window"; exit 1; }; \
	awk -v end=$$((to * 1000)) '/^#/ && substr($$0, 2) + 0 >= end { print "#" end; found = 1; exit } { print } END { exit !found }' $@.whole > $@ \
	  || { echo "FAIL $*: the dump ends before $$to ns"; exit 1; }; \
	rm -f $@.whole; \
	awk -v from=$$from -v to=$$to 'BEGIN { printf "power: $* window %d to %d ns, %.0f cycles\n", from, to, (to - from) / $(CORE_PERIOD_NS) }'

$(POWER_DIR)/passed: $(POWER_VCD_FULL) $(POWER_VCD_PARTIAL) $(POWER_VCD_IDLE) $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) scripts/power_ratios.tcl
	POWER_DIR=$(POWER_DIR) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  POWER_VCD_FULL=$(POWER_VCD_FULL) POWER_VCD_PARTIAL=$(POWER_VCD_PARTIAL) POWER_VCD_IDLE=$(POWER_VCD_IDLE) \
	  $(PNR_RUN) scripts/power_ratios.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { grep -h '^FAIL\|^power' $(POWER_DIR)/power.log || tail -20 $(POWER_DIR)/power.log; exit 1; }
	@grep -h '^PASS\|^power' $(POWER_DIR)/power.log
	touch $@

# hold buffers of the routed layout by class and by the stage that inserted them
HOLD_DIR := $(BUILD)/hold-count
HOLD_DB_DIR ?= $(PNR_DIR)
HOLD_THREADS ?= 4

.PHONY: hold-count

# The count reads the stage databases as they stand and never starts the
# flow, so a missing database fails it.
hold-count: THREADS = $(HOLD_THREADS)
hold-count:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/hold_count.rpt
	FLOW_THREADS=$(HOLD_THREADS) RESULTS_DIR=$(HOLD_DB_DIR) HOLD_REPORT=$(HOLD_DIR)/hold_count.rpt \
	  $(PNR_RUN) scripts/hold_count.tcl > $(HOLD_DIR)/hold_count.log 2>&1 \
	  || { grep -h '^hold count:\|^Error' $(HOLD_DIR)/hold_count.log || tail -20 $(HOLD_DIR)/hold_count.log; \
	       echo "hold count failed, log in $(HOLD_DIR)/hold_count.log"; exit 1; }
	@grep -h '^hold count:' $(HOLD_DIR)/hold_count.log
	@cat $(HOLD_DIR)/hold_count.rpt

# the power reports of the hand-off
HANDOFF_POWER_DIR ?= $(POWER_DIR)

$(HANDOFF_DIR)/$(TOP)_power_%.rpt: $(HANDOFF_POWER_DIR)/passed
	@mkdir -p $(@D)
	cp $(HANDOFF_POWER_DIR)/$*.rpt $@
