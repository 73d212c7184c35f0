# The request arbiter's gating check (eco/tb_gating.patch) reads RTL signals,
# so it stays out of design.json: sign-off's bench may not reach inside the
# design, and its mutant and netlist runs have no such signals. The patched
# testbench runs with it bound in, and here with the gate enable held at 1 by
# each of three terms, on which every run must fail with its message.
GATING_CHECK = $(PATCHED_SRC)/tb/spgemm_gating_check.sv
GATING_FAULTS := "rst | (|req_valid)" "(|buffer_valid)" "rst | (|req_valid) | (|buffer_valid) | (|req_credit)"
GATING_DIR = $(PATCHED_DIR)/gating-faults

.PHONY: gating-faults

gating-faults: $(GATING_DIR)/passed

$(STAMPS)/gating-faults: $(PATCHED_SRC)/applied FORCE
	$(call content_stamp,$(shell find $(PATCHED_SRC) -type f -name '*.sv' | sort) $(SIM_MODELS) $(PATCHED_DESIGN_JSON) $(BENCH_SCRIPT),$(SIM_VERSION) $(GATING_FAULTS))

$(GATING_DIR)/passed: $(STAMPS)/gating-faults
	rm -rf $(@D)
	mkdir -p $(@D)
	@runs=$$(grep -c '"+test=' $(PATCHED_DESIGN_JSON)); number=0; \
	for term in $(GATING_FAULTS); do \
	  number=$$((number + 1)); fault=$(@D)/fault$$number; \
	  mkdir -p $$fault; cp -r $(PATCHED_SRC)/rtl $(PATCHED_SRC)/tb $$fault/; \
	  sed -i "/control_gate (/,/);/s/$$term/1'b1/" $$fault/rtl/spgemm_request.sv; \
	  if cmp -s $(PATCHED_SRC)/rtl/spgemm_request.sv $$fault/rtl/spgemm_request.sv; then \
	    echo "gating faults: '$$term' is not in the control gate's enable"; exit 1; fi; \
	  sed 's|"$(PATCHED_SRC)/|"'$$fault'/|g' $(PATCHED_DESIGN_JSON) > $$fault/design.json; \
	  if $(BENCH_RUN) $$fault/design.json $$fault/sim $(BENCH_TIMEOUT_S) $(SIM_MODELS) $$fault/tb/spgemm_gating_check.sv > $$fault/bench.log 2>&1; then \
	    echo "gating faults: the testbench passes with '$$term' held at 1"; exit 1; fi; \
	  caught=$$(grep -l 'request arbiter: control clock edge at' $$fault/sim/*.log | wc -l); \
	  sed -n '/control_gate (/,/);/s/^ *\.enable */gating faults: enable /p' $$fault/rtl/spgemm_request.sv; \
	  grep -h -m 1 'request arbiter: control clock edge' $$fault/sim/*.log | head -1; \
	  echo "gating faults: $$caught of $$runs runs fail on the gating check"; \
	  test $$caught -eq $$runs || exit 1; \
	done
	@touch $@
