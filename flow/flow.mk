# layout stages, each reading the database of the one before
PNR_DIR := $(BUILD)/pnr
PNR_STAGES := floorplan scan_swap macros pins pdn place spares
START_DEF := $(PNR_DIR)/pdn.def
PLACED_DEF := $(PNR_DIR)/placed.def
LAYOUT_PICTURE := $(PNR_DIR)/placed.png
ROUTED_PICTURE := $(PNR_DIR)/routed.png
# drawn at 1600 pixels, where cells still show, then reduced for the README
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# the check runs on the design before placement, for the starting
# utilization, and again on the placed design
CHECK_FLOORPLAN_RUN = CHECK_DEF=$(START_DEF) $(PNR_RUN) scripts/check_floorplan.tcl \
  && CHECK_DEF=$(PLACED_DEF) CHECK_SPARES=1 $(PNR_RUN) scripts/check_floorplan.tcl

.PHONY: floorplan place picture routed-picture

floorplan: $(START_DEF)
place: $(PLACED_DEF)
picture: $(LAYOUT_PICTURE)
routed-picture: $(ROUTED_PICTURE)

$(STAMPS)/pnr: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(SDC_FUNC) $(SDC_SHARED) $(FLOW_SETTINGS) flow/common.tcl $(foreach stage,$(PNR_STAGES),flow/$(stage).tcl),$(PNR_VERSION) $(PNR_RUN) $(LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

$(PNR_DIR)/floorplan.odb: $(STAMPS)/pnr
$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/macros.odb: $(PNR_DIR)/scan_swap.odb
$(PNR_DIR)/pins.odb: $(PNR_DIR)/macros.odb
$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pins.odb
$(PNR_DIR)/place.odb: $(PNR_DIR)/pdn.odb
$(PNR_DIR)/spares.odb: $(PNR_DIR)/place.odb

$(PNR_DIR)/%.odb:
	@mkdir -p $(@D)
	RESULTS_DIR=$(PNR_DIR) $(PNR_RUN) flow/$*.tcl > $(PNR_DIR)/$*.log 2>&1 || { tail -30 $(PNR_DIR)/$*.log; exit 1; }
	@grep -h '^floorplan:\|^scan swap:\|^macros: [0-9]\|^pins:\|^place:\|^spares:' $(PNR_DIR)/$*.log || true

$(START_DEF): $(PNR_DIR)/pdn.odb ;
$(PLACED_DEF): $(PNR_DIR)/spares.odb ;

$(LAYOUT_PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	convert $@ -resize 800x -strip -colors 64 $@

# where the spare groups stand on the routed layout
SPARE_PICTURE := $(PNR_DIR)/spares.png

.PHONY: spare-map

spare-map: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FINAL_DEF) scripts/spare_map.py
	python3 scripts/spare_map.py $(FINAL_DEF) "$(ADDITIONAL_LEFS)" $(PNR_DIR)/spares.ppm
	convert $(PNR_DIR)/spares.ppm -resize 800x -strip -colors 64 $@

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1 || { tail -20 $(PNR_DIR)/routed_picture.log; exit 1; }
	convert $@ -resize 800x -strip -colors 64 $@
