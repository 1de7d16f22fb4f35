# Flow settings for sukhothai, read by ORFS synthesis and by our own stages

export DESIGN_NAME = sukhothai
export PLATFORM = ihp-sg13g2

# sources
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(ROOT)/rtl/sukhothai_pkg.sv $(filter-out %/sukhothai_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(ROOT)/constraints/func.sdc

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, the one that sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# floorplan
export REMOVE_ABC_BUFFERS = 1
# The outline is fixed from RTL freeze: 1.5:1 at 52% utilization of the first placed design.
# Its margins hold whole sites across (0.48 um) and whole rows up (3.78 um).
export DIE_WIDTH = 2931.36
export DIE_HEIGHT = 1954.26
export TARGET_UTILIZATION = 0.52
export OUTLINE_ASPECT = 1.5
export TREE_AND_REPAIR_GROWTH = 0.18
export DIE_MARGIN_X = 10.08
export DIE_MARGIN_Y = 11.34
export MACRO_CHANNEL = 80
export MACRO_BACK_GAP = 20
export MACRO_HALO = 4
export TIE_SEPARATION = 5

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SIGNAL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export GRID_LAYERS = Metal1 Metal5 TopMetal1 TopMetal2

# scan
export SCAN_CHAINS = 16
export SCAN_GROUPS = 4
export SCAN_BAND = 40

# placement
export PLACE_DENSITY = 0.62
export LINK_DENSITY = 0.55
export SETUP_REPAIR_MARGIN = 0.1
# ties shared by pins up to 50 um apart, at the kit's fanout limit
export TIE_SPAN = 50
export TIE_FANOUT = 8

# spare cells
# One cluster in every 300 um square that holds cells: 65 on release 1.1's layout, 1% of its
# standard-cell area. The reach is the square's diagonal.
export SPARE_PITCH = 300
export SPARE_REACH = 425
export SPARE_CELLS = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_inv_1 2 sg13g2_a21o_1 1 \
	sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1 sg13g2_tielo 3 sg13g2_tiehi 1

