# 1.25 GHz speed grade: the RTL and testbench of release 1.3 (the frozen
# sources with the patches applied) synthesized and laid out at 800 ps
ifeq ($(GRADE),1250)
FROZEN_RTL := $(RTL)
FROZEN_DESIGN_JSON := $(DESIGN_JSON)
BUILD := build/grade-1250
DERIVED_SRC := $(BUILD)/src
DERIVED_PERIOD_NS := 0.800
RTL := $(patsubst rtl/%,$(DERIVED_SRC)/rtl/%,$(FROZEN_RTL))
DESIGN_JSON := $(DERIVED_SRC)/design.json
BENCH_FILES = $(DESIGN_JSON) $(shell find $(DERIVED_SRC)/tb tests/cases -type f 2>/dev/null | sort)
XCHECK_BENCH := $(DERIVED_SRC)/tb/spgemm_xcheck_tb.sv
SCAN_BENCH := $(DERIVED_SRC)/tb/spgemm_scan_tb.sv
POWER_BENCH_DIR := $(DERIVED_SRC)/tb
PATCHED_SRC := $(DERIVED_SRC)
PATCHED_DIR := $(BUILD)
PATCHED_DESIGN_JSON := $(DESIGN_JSON)
BENCH_EXTRA = $(GATING_CHECK)

# constraints and sign-off
SDC_FUNC := constraints/$(TOP)_1250_func.sdc
SDC_SHIFT := constraints/$(TOP)_1250_shift.sdc
HANDOFF_SDC := constraints/$(TOP)_1250_handoff.sdc
# the grade's files set its period and read the 1.2 GHz ones
SDC_SHARED += constraints/$(TOP)_1250_clock.tcl constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc constraints/$(TOP)_handoff.sdc
SIGNOFF_CONFIG := signoff/$(TOP)_1250.toml
DROP_SOURCES := signoff/$(TOP)_1250_sources.toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/$(TOP)_1250.limits.toml $(DROP_SOURCES) $(wildcard signoff/pending)
RECORD_NAME := $(TOP)_1250
DECAP_FREQ_GHZ := 1.25

# layout settings of the grade, read over flow/settings.tcl
export GRADE_SETTINGS := flow/settings_1250.tcl
FLOW_SETTINGS += $(GRADE_SETTINGS) flow/released_pins.def

# The grade's own steps. Its continuous integration runs the flow through
# detailed routing, with the equivalence proofs.
SIGNOFF_INPUTS := derived-src synth route gds
SIGNOFF_RUNS := signoff-run
SIGNOFF_CHECKS = $(GRADE_OWN_CHECKS)
TEST_STEPS := derived-src sim gating-faults synth equiv place early check-floorplan route same-pins signoff-route equiv-route check-layout
TEST_BESIDE :=
endif
