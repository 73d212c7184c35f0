ifeq ($(GRADE),1250)
.PHONY: grade-src

grade-src: $(GRADE_SRC)/applied

$(STAMPS)/grade-src: FORCE
	$(call content_stamp,$(FROZEN_RTL) $(FROZEN_DESIGN_JSON) $(shell find tb -type f | sort) $(PATCHES) flow/grade_rules.mk,GRADE_PERIOD_NS=$(GRADE_PERIOD_NS) $(SDC_FUNC))

# The copy keeps the repository's layout, so the patches apply with -p1. The
# copied design.json names the copies and the grade's clock period.
$(GRADE_SRC)/applied: $(STAMPS)/grade-src
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(FROZEN_DESIGN_JSON) $(@D)/
	for patch in $(PATCHES); do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(GRADE_SRC)/rtl/|g' -e 's|"tb/|"$(GRADE_SRC)/tb/|g' \
	  -e 's|"period_ns": 0.833, "target_ns": 0.833|"period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)|' \
	  -e 's|"sdc": \["constraints/$(TOP)_func.sdc"\]|"sdc": ["$(SDC_FUNC)"]|' $(DESIGN_JSON)
	@grep -q '"port": "clk", "period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)' $(DESIGN_JSON) \
	  || { echo "grade: no clk period of $(GRADE_PERIOD_NS) ns in $(DESIGN_JSON)"; exit 1; }
	@grep -q '"sdc": \["$(SDC_FUNC)"\]' $(DESIGN_JSON) || { echo "grade: $(DESIGN_JSON) does not name $(SDC_FUNC)"; exit 1; }
	touch $@

# every stage that reads the sources reads the patched copies
$(STAMPS)/synth $(STAMPS)/reference $(STAMPS)/sim $(STAMPS)/xcheck $(STAMPS)/thru-latency $(STAMPS)/signoff \
  $(STAMPS)/signoff-ci $(STAMPS)/early-synth $(STAMPS)/xcheck-synth $(STAMPS)/scan-sim: $(GRADE_SRC)/applied
# every pin where release 1.2 has it
.PHONY: same-pins

same-pins: $(BUILD)/same-pins/passed

$(BUILD)/same-pins/passed: $(FINAL_DEF) flow/released_pins.def scripts/compare_pins.py
	@mkdir -p $(@D)
	python3 scripts/compare_pins.py $(FINAL_DEF) flow/released_pins.def
	@touch $@
endif
