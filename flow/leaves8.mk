# Eight-leaf derivative: the RTL and testbench of release 1.3 (the frozen
# sources with the patches applied) synthesized and laid out at LEAVES = 8,
# with the 1.2 GHz constraints, on an outline of its own
ifeq ($(DERIVATIVE),leaves8)
FROZEN_RTL := $(RTL)
FROZEN_DESIGN_JSON := $(DESIGN_JSON)
LEAVES := 8
BUILD := build/leaves8
DERIVED_SRC := $(BUILD)/src
DERIVED_PERIOD_NS := 0.833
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

# sign-off; the constraints are the 1.2 GHz ones
SIGNOFF_CONFIG := signoff/$(TOP)_leaves8.toml
DROP_SOURCES := signoff/$(TOP)_leaves8_sources.toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/$(TOP)_leaves8.limits.toml $(DROP_SOURCES) $(wildcard signoff/pending)
RECORD_NAME := $(TOP)_leaves8

# layout settings of the derivative, read over flow/settings.tcl
export GRADE_SETTINGS := flow/settings_leaves8.tcl
FLOW_SETTINGS += $(GRADE_SETTINGS)

# The derivative's own steps. Its continuous integration runs the flow
# through detailed routing, with the equivalence proofs.
SIGNOFF_INPUTS := derived-src synth route gds
SIGNOFF_RUNS := signoff-run
SIGNOFF_CHECKS = $(DERIVATIVE_OWN_CHECKS)
TEST_STEPS := derived-src synth equiv place early check-floorplan route signoff-route equiv-route check-layout
TEST_BESIDE :=
endif
