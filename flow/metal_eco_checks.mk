ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EQ_DIR := $(ECO_DIR)/equiv
ECO_ROUTED_NETLIST ?= $(ECO_DIR)/pnr/final.v
# the synthesis run whose stages guide the proof of the ECO netlist
ECO_ROUTE_SYNTH_DIR ?= $(ECO_SYNTH_DIR)
# new registers of the patched RTL and the spare flops that hold them in the
# ECO netlist, as the ECO writes them
ECO_REGISTER_MAP ?= $(ECO_DIR)/pnr/registers.txt
ECO_XCHECK_BENCH := $(ECO_SRC)/tb/spgemm_xcheck_tb.sv
ECO_XCHECK_NETLIST ?= $(ECO_ROUTED_NETLIST)

.PHONY: eco-synth eco-equiv eco-equiv-route eco-xcheck eco-xcheck-netlist

# synthesis of the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(STAMPS)/eco-synth: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC_FUNC) $(SDC_SHARED) $(SYNTH_SCRIPT),$(SYNTH_VERSION) LEAVES=$(LEAVES) $(LIB_FILES_SS) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco-synth
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(LEAVES) $(THREADS) $(SDC_FUNC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(call synth_summary,$(ECO_SYNTH_DIR))

# equivalence of the synthesized and the ECO netlist with the patched RTL
$(STAMPS)/eco-reference: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL),$(SYNTH_VERSION) LEAVES=$(LEAVES) $(LIB_FILES_SS))

$(ECO_EQ_DIR)/reference/ref.v: $(STAMPS)/eco-reference
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "reference of the patched RTL in $@"
	@$(call reference_run,$@,$(@D)/ref.found,$(ECO_RTL)) > $(@D)/ref.log 2>&1 || { tail -30 $(@D)/ref.log; exit 1; }

eco-equiv: $(ECO_EQ_DIR)/synth/passed

$(STAMPS)/eco-equiv-synth: $(ECO_SYNTH_NETLIST) $(ECO_EQ_DIR)/reference/ref.v FORCE
	$(call content_stamp,$(ECO_SYNTH_NETLIST) $(ECO_EQ_DIR)/reference/ref.v $(EQ_SCRIPTS),$(EQ_VERSION) $(EQ_RUN))

$(ECO_EQ_DIR)/synth/passed: $(STAMPS)/eco-equiv-synth
	@echo "equivalence of $(ECO_SYNTH_NETLIST) with the patched RTL"
	@$(EQ_RUN) work $(ECO_EQ_DIR)/synth reference $(ECO_EQ_DIR)/reference netlist $(ECO_SYNTH_NETLIST) stages $(ECO_SYNTH_DIR)/stages
	touch $@

# The stages of the patched synthesis guide the proof, since those of the
# release start from the unpatched RTL. A register on a spare flop keeps the
# spare's name, so the proof finds it only through the ECO's register map.
eco-equiv-route: $(ECO_EQ_DIR)/route/passed

$(STAMPS)/eco-equiv-route: $(ECO_ROUTED_NETLIST) $(ECO_REGISTER_MAP) $(ECO_EQ_DIR)/reference/ref.v $(ECO_ROUTE_SYNTH_DIR)/$(TOP).v FORCE
	$(call content_stamp,$(ECO_ROUTED_NETLIST) $(ECO_REGISTER_MAP) $(ECO_EQ_DIR)/reference/ref.v $(ECO_ROUTE_SYNTH_DIR)/$(TOP).v $(EQ_SCRIPTS),$(EQ_VERSION) $(EQ_RUN) $(ECO_ROUTE_SYNTH_DIR)/stages)

$(ECO_EQ_DIR)/route/passed: $(STAMPS)/eco-equiv-route
	@echo "equivalence of $(ECO_ROUTED_NETLIST) with the patched RTL"
	@$(EQ_RUN) work $(ECO_EQ_DIR)/route reference $(ECO_EQ_DIR)/reference netlist $(ECO_ROUTED_NETLIST) stages $(ECO_ROUTE_SYNTH_DIR)/stages renamed "$$(cat $(ECO_REGISTER_MAP))"
	touch $@

# four-state reset check with the patched bench, on the patched RTL and on a
# netlist of it
eco-xcheck: $(ECO_DIR)/xcheck/passed

$(STAMPS)/eco-xcheck: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_RTL) $(SIM_MODELS) $(ECO_XCHECK_BENCH),$(SIM_VERSION) $(CHECK_SIM_RUN) LEAVES=$(LEAVES))

$(ECO_DIR)/xcheck/passed: $(STAMPS)/eco-xcheck
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call bench_check,$(CHECK_SIM_RUN) spgemm_xcheck_tb $(ECO_RTL) $(SIM_MODELS) $(ECO_XCHECK_BENCH) +check=reset +leaves=$(LEAVES),RESET PASS)

eco-xcheck-netlist: $(ECO_DIR)/xcheck-netlist/passed

$(STAMPS)/eco-xcheck-netlist: $(ECO_XCHECK_NETLIST) $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_XCHECK_NETLIST) $(wildcard macros/*.sv) $(KIT_CELL_MODELS) $(ECO_XCHECK_BENCH),$(SIM_VERSION) $(CHECK_NETLIST_SIM_RUN) LEAVES=$(LEAVES))

$(ECO_DIR)/xcheck-netlist/passed: $(STAMPS)/eco-xcheck-netlist
	rm -rf $(@D)
	mkdir -p $(@D)/cells
	test -n "$(KIT_CELL_MODELS)"
	for model in $(KIT_CELL_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/cells/$$flavour-$$(basename $$model); \
	  done; \
	done
	$(call bench_check,$(CHECK_NETLIST_SIM_RUN) spgemm_xcheck_tb $(ECO_XCHECK_NETLIST) $(@D)/cells/*.v $(wildcard macros/*.sv) $(ECO_XCHECK_BENCH) +check=reset +leaves=$(LEAVES),RESET PASS)
