# hand-off views and GDS of the final design

VIEWS := $(BUILD)/views
HANDOFF_INPUTS := flow/load.tcl flow/handoff.tcl
VIEW_INPUTS := flow/timing_view.tcl $(SDC_FILE)
GDS_INPUTS := flow/gds_vias.py
PYTHON_EXE ?= python3

.PHONY: views gds
views: $(addprefix $(VIEWS)/$(DESIGN_NAME),.def .v _pg.v .lef $(foreach corner,$(CORNERS),_$(corner).spef _$(corner).lib)) \
	$(patsubst constraints/%,$(VIEWS)/%,$(wildcard constraints/*.sdc)) $(VIEWS)/scan_chains.txt

# chain and clock-group map, as stitched
$(VIEWS)/scan_chains.txt: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(BUILD)/scan_chains.txt $@
gds: $(BUILD)/final.gds

# DEF, netlists, abstract and extracted parasitics
$(addprefix $(VIEWS)/$(DESIGN_NAME),.def .v _pg.v .lef $(foreach corner,$(CORNERS),_$(corner).spef)) &: \
		$(BUILD)/final.odb $(BUILD)/HANDOFF.digest
	mkdir -p $(VIEWS) $(BUILD)/logs
	DESIGN_DB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(BUILD_DIR)/views \
	  $(OPENROAD) -log $(BUILD)/logs/6_handoff.log flow/handoff.tcl

# timing model, one corner per run
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.spef $(BUILD)/final.odb $(BUILD)/VIEW.digest
	DESIGN_DB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(BUILD_DIR)/views VIEW_CORNER=$* \
	  $(OPENROAD) -log $(BUILD)/logs/6_timing_view_$*.log flow/timing_view.tcl

# mode SDCs with their port budgets resolved at the slow corner
$(VIEWS)/%.sdc: constraints/%.sdc flow/mode_sdc.tcl $(VIEWS)/$(DESIGN_NAME)_slow.spef
	DESIGN_DB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(BUILD_DIR)/views VIEW_CORNER=slow MODE_SDC=$< OUT_SDC=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/6_sdc_$*.log flow/mode_sdc.tcl

# The SRAM layouts of the kit hold empty edge, corner and tap cells of the bit array.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# GDS: the DEF merged with the cell and SRAM layouts
# KLayout reads the LEF paths of the tech file relative to the DEF's folder, and a DEF read with
# wrong paths loses its vias with only a warning. The tech file is therefore written next to the
# DEF, and the stream must hold Via1 shapes from the DEF.
$(BUILD)/final.gds: $(VIEWS)/$(DESIGN_NAME).def $(BUILD)/GDS.digest
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(VIEWS)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(VIEWS) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(VIEWS)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log
	klayout -zz -rd in_def=$< -rd gds=$@ -r flow/gds_vias.py
