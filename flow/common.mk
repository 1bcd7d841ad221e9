# Settings shared by both levels

export PLATFORM = ihp-sg13g2
export DESIGN_NICKNAME = $(DESIGN_NAME)
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# Libraries and corners, the cells' and the SRAM's timing from the copies that
# the Makefile corrects
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export SLOW_LIB_FILES = $(PROJECT_DIR)/build/kit/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PROJECT_DIR)/build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PROJECT_DIR)/build/kit/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS += $(PROJECT_DIR)/build/kit/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(PROJECT_DIR)/build/kit/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS += $(PROJECT_DIR)/build/kit/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/$(SRAM).gds
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Floorplan
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_LIB)/rows.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/keepouts.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/pdn.tcl
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export PLATFORM_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/setup.tcl
-include $(RESULTS_DIR)/outline.mk

# Placement
export POST_GLOBAL_PLACE_TCL ?= $(FLOW_LIB)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/post_resize.tcl
export SKIP_REPORT_METRICS = 1

# Wire parasitics at sign-off's capacitance scaling by corner
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl
