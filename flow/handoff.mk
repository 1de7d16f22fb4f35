# hand-off views and GDS of the final design

# The views of the final database, or of another build folder's with HANDOFF=DIR
HANDOFF ?= $(BUILD)
HANDOFF_DIR = $(abspath $(HANDOFF))
VIEWS := $(HANDOFF)/views

# corners and modes of the views
# Integration also times at the typical corner, which synthesis and our stages never load, so its
# Liberty list lives here.
export VIEW_CORNERS := slow typical fast
export TYPICAL_LIB_FILES := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_MODES := func shift capture

HANDOFF_INPUTS := flow/load.tcl flow/handoff.tcl
VIEW_INPUTS := flow/timing_view.tcl
GDS_INPUTS := flow/gds_vias.py
PYTHON_EXE ?= python3

LAYOUT_VIEWS := $(addprefix $(VIEWS)/$(DESIGN_NAME),.def .v _pg.v .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))
TIMING_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(mode)_$(corner).lib))

.PHONY: views gds views-readback ir-summary pin-table
views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(VIEWS)/scan_chains.txt $(VIEWS)/spare_map.txt
gds: $(HANDOFF)/final.gds

# DEF, netlists, abstract and extracted parasitics
$(LAYOUT_VIEWS) &: $(HANDOFF)/final.odb $(BUILD)/HANDOFF.digest
	mkdir -p $(VIEWS) $(HANDOFF)/logs
	DESIGN_DB=$(HANDOFF_DIR)/final.odb VIEWS_DIR=$(HANDOFF_DIR)/views \
	  $(OPENROAD) -log $(HANDOFF)/logs/6_handoff.log flow/handoff.tcl

# mode SDCs with their port budgets resolved at the slow corner
$(VIEWS)/%.sdc: constraints/%.sdc flow/mode_sdc.tcl $(VIEWS)/$(DESIGN_NAME)_slow.spef
	DESIGN_DB=$(HANDOFF_DIR)/final.odb VIEWS_DIR=$(HANDOFF_DIR)/views VIEW_CORNER=slow MODE_SDC=$< OUT_SDC=$@ \
	  $(OPENROAD) -log $(HANDOFF)/logs/6_sdc_$*.log flow/mode_sdc.tcl

# timing model of one mode at one corner (sukhothai_func_slow.lib), a session each
.SECONDEXPANSION:
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(HANDOFF)/final.odb $(BUILD)/VIEW.digest \
		$$(VIEWS)/$$(word 1,$$(subst _, ,$$*)).sdc $$(VIEWS)/$(DESIGN_NAME)_$$(word 2,$$(subst _, ,$$*)).spef
	DESIGN_DB=$(HANDOFF_DIR)/final.odb VIEWS_DIR=$(HANDOFF_DIR)/views \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(HANDOFF)/logs/6_timing_view_$*.log flow/timing_view.tcl

# chain and clock-group map, traced through the final netlist and held to the stitching list
$(VIEWS)/scan_chains.txt: $(VIEWS)/$(DESIGN_NAME).v scripts/chain_map.tcl flow/clock_groups.tcl
	DESIGN=$(HANDOFF_DIR)/views/$(DESIGN_NAME).v STITCHED=$(BUILD_DIR)/scan_chains.txt CHAIN_MAP=$(abspath $@) \
	  $(OPENROAD) -log $(HANDOFF)/logs/6_chain_map.log scripts/chain_map.tcl

# spare clusters with their places, clocks and cells, for metal-only changes
$(VIEWS)/spare_map.txt: $(HANDOFF)/final.odb flow/spare_map.tcl flow/clock_groups.tcl
	mkdir -p $(VIEWS) $(HANDOFF)/logs
	DESIGN_DB=$(HANDOFF_DIR)/final.odb SPARE_MAP=$(abspath $@) \
	  $(OPENROAD) -log $(HANDOFF)/logs/6_spare_map.log flow/spare_map.tcl

# IR figures of both workloads for integration, after signoff -D power=func and -D power=shift
SIGNOFF_OUT ?= build/signoff
SIGNOFF_NAME ?= $(DESIGN_NAME)
ir-summary: scripts/ir_summary.py scripts/ir_points.py
	scripts/ir_summary.py --out $(VIEWS)/ir_summary.txt $(foreach power,func shift, \
	  --workload $(power) $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-$(power)/ir $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-$(power)/report.json)

# pin table of the integration notes, from the abstract
pin-table: $(VIEWS)/$(DESIGN_NAME).lef scripts/pin_table.py
	scripts/pin_table.py $<

# Every view read back by the tools that integration uses: the abstract, the spare map against the
# final database and the models, then per mode the netlist with its SDC and one corner's
# parasitics, then the GDS in KLayout. Every step runs, and the target fails at the end if any
# of them failed.
READBACK = READBACK_DIR=$(HANDOFF_DIR)/readback VIEWS_DIR=$(HANDOFF_DIR)/views VIEW_MODES="$(VIEW_MODES)" \
	$(OPENROAD) -log $(HANDOFF)/logs/6_readback_$(1).log flow/views_readback.tcl
views-readback: views $(HANDOFF)/final.gds flow/views_readback.tcl flow/views_readback.py
	mkdir -p $(HANDOFF)/readback
	failed=0; \
	READBACK=abstract $(call READBACK,abstract) || failed=1; \
	READBACK=spares DESIGN_DB=$(HANDOFF_DIR)/final.odb $(call READBACK,spares) || failed=1; \
	for mode in $(VIEW_MODES); do \
	  READBACK=models VIEW_MODE=$$mode $(call READBACK,models_$$mode) || failed=1; \
	  READBACK=netlist VIEW_MODE=$$mode $(call READBACK,netlist_$$mode) || failed=1; \
	done; \
	klayout -zz -rd gds=$(HANDOFF)/final.gds -rd design_name=$(DESIGN_NAME) -rd die="$(DIE_WIDTH) $(DIE_HEIGHT)" \
	  -r flow/views_readback.py || failed=1; \
	test $$failed -eq 0

# The SRAM layouts of the kit hold empty edge, corner and tap cells of the bit array.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# GDS: the DEF merged with the cell and SRAM layouts
# KLayout reads the LEF paths of the tech file relative to the DEF's folder, and a DEF read with
# wrong paths loses its vias with only a warning. The tech file is therefore written next to the
# DEF, and the stream must hold Via1 shapes from the DEF.
$(HANDOFF)/final.gds: $(VIEWS)/$(DESIGN_NAME).def $(BUILD)/GDS.digest
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(VIEWS)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(VIEWS) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(VIEWS)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(HANDOFF)/logs/6_gds.log
	klayout -zz -rd in_def=$< -rd gds=$@ -r flow/gds_vias.py
