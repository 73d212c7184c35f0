# the patched sources of a derived configuration: the speed grade
# (flow/grade.mk) or the eight-leaf derivative (flow/leaves8.mk)
ifdef DERIVED_SRC
.PHONY: derived-src

derived-src: $(DERIVED_SRC)/applied

$(STAMPS)/derived-src: FORCE
	$(call content_stamp,$(FROZEN_RTL) $(FROZEN_DESIGN_JSON) $(shell find tb -type f | sort) $(PATCHES) flow/grade_rules.mk,DERIVED_PERIOD_NS=$(DERIVED_PERIOD_NS) LEAVES=$(LEAVES) $(SDC_FUNC))

# The copy keeps the repository's layout, so the patches apply with -p1. The
# copied design.json names the copies, the clock period and the constraints.
# The top's LEAVES takes the configuration's count in the copy, since
# sign-off's bench, mutants and netlist comparison elaborate the top with no
# parameter override.
$(DERIVED_SRC)/applied: $(STAMPS)/derived-src
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(FROZEN_DESIGN_JSON) $(@D)/
	for patch in $(PATCHES); do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(DERIVED_SRC)/rtl/|g' -e 's|"tb/|"$(DERIVED_SRC)/tb/|g' \
	  -e 's|"period_ns": 0.833, "target_ns": 0.833|"period_ns": $(DERIVED_PERIOD_NS), "target_ns": $(DERIVED_PERIOD_NS)|' \
	  -e 's|"sdc": \["constraints/$(TOP)_func.sdc"\]|"sdc": ["$(SDC_FUNC)"]|' $(DESIGN_JSON)
	sed -i -E 's/^(  parameter int LEAVES = )[0-9]+$$/\1$(LEAVES)/' $(@D)/rtl/$(TOP).sv
	@grep -q '"port": "clk", "period_ns": $(DERIVED_PERIOD_NS), "target_ns": $(DERIVED_PERIOD_NS)' $(DESIGN_JSON) \
	  || { echo "derived sources: no clk period of $(DERIVED_PERIOD_NS) ns in $(DESIGN_JSON)"; exit 1; }
	@grep -q '"sdc": \["$(SDC_FUNC)"\]' $(DESIGN_JSON) || { echo "derived sources: $(DESIGN_JSON) does not name $(SDC_FUNC)"; exit 1; }
	@test "$$(grep -c '^  parameter int LEAVES = $(LEAVES)$$' $(@D)/rtl/$(TOP).sv)" = 1 \
	  || { echo "derived sources: $(@D)/rtl/$(TOP).sv does not set LEAVES = $(LEAVES)"; exit 1; }
	touch $@

# every stage that reads the sources reads the patched copies
$(STAMPS)/synth $(STAMPS)/reference $(STAMPS)/sim $(STAMPS)/xcheck $(STAMPS)/thru-latency $(STAMPS)/signoff \
  $(STAMPS)/signoff-ci $(STAMPS)/early-synth $(STAMPS)/xcheck-synth $(STAMPS)/scan-sim: $(DERIVED_SRC)/applied
endif

ifeq ($(GRADE),1250)
# every pin where release 1.2 has it
.PHONY: same-pins

same-pins: $(BUILD)/same-pins/passed

$(BUILD)/same-pins/passed: $(FINAL_DEF) flow/released_pins.def scripts/compare_pins.py
	@mkdir -p $(@D)
	python3 scripts/compare_pins.py $(FINAL_DEF) flow/released_pins.def
	@touch $@
endif
